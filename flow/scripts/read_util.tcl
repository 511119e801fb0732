# Reading with warnings kept, and the block's abstract among the libraries

# Warning and error lines that a command prints
proc warnings_of {args} {
    utl::teeStringBegin
    uplevel 1 $args
    return [lsearch -all -inline -regexp [split [utl::teeStringEnd] "\n"] {\[(WARNING|ERROR) }]
}

proc block_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster $name] ne "NULL"} {
            return [$lib findMaster $name]
        }
    }
    return NULL
}

# Generated tables in the documents, shared by plan_tables.tcl and port_tables.tcl

proc list_table {header rows} {
    set text ".. list-table::\n   :header-rows: 1\n\n"
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
            set first 0
        }
    }
    return $text
}

# Replaces what stands between the section's two marker comments. The
# document is left as it was when a marker is missing or doubled.
proc write_section {path name text} {
    set file [open $path]
    set lines [split [read -nonewline $file] "\n"]
    close $file

    set begin [lsearch -all -exact $lines ".. begin generated: $name"]
    set end [lsearch -all -exact $lines ".. end generated: $name"]
    if {[llength $begin] != 1 || [llength $end] != 1 || $end <= $begin} {
        error "[file tail $path]: no single pair of markers for '$name'"
    }

    set kept [concat [lrange $lines 0 $begin] [list "" [string trimright $text "\n"] ""] [lrange $lines $end end]]
    set file [open $path.tmp w]
    puts $file [join $kept "\n"]
    close $file
    file rename -force $path.tmp $path
    puts "[file tail $path]: section '$name' written"
}

# Generated sentences are wrapped like the hand-written text
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    return "[join $lines "\n"]\n"
}

proc microns {value} {
    return [format "%.3f" $value]
}

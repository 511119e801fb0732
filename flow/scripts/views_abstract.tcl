# Abstract LEF and netlist of the block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# The netlist filter asks which masters have Liberty, so one corner is read
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Supply pins
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "views: the database has no $net pin"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    puts "views: $net pin shapes on [lsort -unique $layers]"
    if {[llength [lsearch -all -inline -regexp $layers {^M[89]$}]] == 0} {
        error "views: $net has no pin shape on M8 or M9"
    }
}

# Abstract
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef.tmp
file rename -force $lef.tmp $lef

# Netlist without fill, tap and decap cells
set physical [find_physical_only_masters]
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr dropped
    }
}
puts "views: [llength [$block getInsts]] instances, $dropped physical-only left out of the netlist"
puts "views: physical-only masters: [lsort $physical]"
set netlist $::env(VIEWS_NETLIST)
write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist

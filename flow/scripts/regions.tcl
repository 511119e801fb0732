# Floorplan regions from west to east, shared by the macro, pin and check scripts

# Group: two bank columns with a channel for the western column's pins.
# Centre: the fragment-mask macro with room for clk and rst_n beside it.
set ::fms_macro_width 8.36
set ::fms_channel 8.0
set ::fms_centre_gap 12.0

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
        [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

# The width left beside the macros goes 24% to the west strip, 34% to each
# lane region and 8% to the east strip.
proc fms_regions {} {
    lassign [core_box] left bottom right top
    set group [expr {2 * $::fms_macro_width + $::fms_channel}]
    set centre [expr {$::fms_macro_width + 2 * $::fms_centre_gap}]
    set rest [expr {$right - $left - 4 * $group - $centre}]
    set widths [list west [expr {0.24 * $rest}] banks01 $group lanes03 [expr {0.34 * $rest}] \
        banks23 $group centre $centre banks45 $group lanes47 [expr {0.34 * $rest}] \
        banks67 $group east [expr {0.08 * $rest}]]
    set regions {}
    set x $left
    foreach {name width} $widths {
        dict set regions $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $regions
}

# Bank b sits in the group named after its pair, the lower bank to the west
proc bank_column {bank} {
    set pair [expr {$bank / 2 * 2}]
    lassign [dict get [fms_regions] banks$pair[expr {$pair + 1}]] x0 x1
    if {$bank % 2 == 0} {
        return $x0
    }
    return [expr {$x1 - $::fms_macro_width}]
}

# Banks west of their lanes face east (MY), those east of them face west (R0)
proc bank_orientation {bank} {
    if {$bank % 4 < 2} {
        return MY
    }
    return R0
}

# Floorplan regions from west to east, shared by the macro, pin and check scripts

# Group: two banks in one row, each a pair of macros whose pins face a shared
# channel, the pairs back to back. Centre: the fragment-mask macro with room
# for clk and rst_n beside it.
set ::fms_macro_width 8.36
set ::fms_channel 10.0
set ::fms_back_gap 2.16
set ::fms_centre_gap 8.0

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

proc pair_width {} {
    return [expr {2 * $::fms_macro_width + $::fms_channel}]
}

# The width left beside the macros goes 28% to the west strip, 29% to each
# lane region and 14% to the east strip. Wider lane regions move the bank
# groups away from the middle of the lane logic, where most wires cross.
proc fms_regions {} {
    lassign [core_box] left bottom right top
    set group [expr {2 * [pair_width] + $::fms_back_gap}]
    set centre [expr {$::fms_macro_width + 2 * $::fms_centre_gap}]
    set rest [expr {$right - $left - 4 * $group - $centre}]
    set widths [list west [expr {0.28 * $rest}] banks01 $group lanes03 [expr {0.29 * $rest}] \
        banks23 $group centre $centre banks45 $group lanes47 [expr {0.29 * $rest}] \
        banks67 $group east [expr {0.14 * $rest}]]
    set regions {}
    set x $left
    foreach {name width} $widths {
        dict set regions $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $regions
}

# Bank b sits in the group named after its pair, the lower bank to the west.
# Its low half is the western macro of the pair.
proc bank_macro_x {bank half} {
    set pair [expr {$bank / 2 * 2}]
    lassign [dict get [fms_regions] banks$pair[expr {$pair + 1}]] x0 x1
    if {$bank % 2 == 1} {
        set x0 [expr {$x1 - [pair_width]}]
    }
    if {$half eq "hi"} {
        set x0 [expr {$x0 + $::fms_macro_width + $::fms_channel}]
    }
    return $x0
}

# The pins are on the macro's west edge in R0: the low half is mirrored so
# that both face the channel.
proc bank_orientation {half} {
    if {$half eq "lo"} {
        return MY
    }
    return R0
}

# Pin placement: each interface on the edge that faces its neighbour

source $::env(PROJECT_DIR)/flow/scripts/regions.tcl
lassign [core_box] left bottom right top
set regions [fms_regions]

# Tracks from the platform's make_tracks: offset, pitch and wire width.
# North and south pins use the vertical layers, west and east the horizontal.
set ::fms_tracks [dict create M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} \
    M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}]

proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads the ports evenly from one end to the other, in the order given,
# alternating between the two layers and snapping each pin to its track.
proc spread {ports edge layers from to} {
    lassign [die_box] die_left die_bottom die_right die_top
    set pin_length 0.4
    set count [llength $ports]
    set step [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $::fms_tracks $layer] offset pitch width
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $along $die_top]; set size [list $width $pin_length] }
            south { set location [list $along $die_bottom]; set size [list $width $pin_length] }
            west { set location [list $die_left $along]; set size [list $pin_length $width] }
            east { set location [list $die_right $along]; set size [list $pin_length $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# North edge: depth unit at the north-west, west of the survival macro
set depth [concat depth_valid depth_ready [bus depth_tile 0 11] [bus depth_mask 0 31]]
lassign [dict get $regions west] x0 x1
spread $depth north {M5 M7} [expr {$x0 + 1.0}] [expr {$x1 - $::fms_macro_width - 6.0}]

# North edge: clock and reset in the gaps beside the fragment-mask macro
lassign [dict get $regions centre] x0 x1
spread clk north M7 $x0 [expr {$x0 + $::fms_centre_gap}]
spread rst_n north M5 [expr {$x1 - $::fms_centre_gap}] $x1

# South edge: blend done at the south-west, then the blend unit pixel by pixel
set south [concat done_valid [bus done_tile 0 11] blend_valid blend_ready]
for {set x 0} {$x < 8} {incr x} {
    lappend south {*}[bus blend_values [expr {128 * $x}] [expr {128 * $x + 127}]]
    lappend south {*}[bus blend_fmask [expr {8 * $x}] [expr {8 * $x + 7}]]
}
spread $south south {M5 M7} [expr {$left + 0.5}] [expr {$right - 0.5}]

# West edge: shader export pixel by pixel from north to south
set west [list shade_valid shade_ready]
for {set x 0} {$x < 8} {incr x} {
    lappend west {*}[bus shade_color [expr {32 * $x}] [expr {32 * $x + 31}]]
    lappend west {*}[bus shade_coverage [expr {4 * $x}] [expr {4 * $x + 3}]]
}
spread $west west {M4 M6} [expr {$top - 0.5}] [expr {$bottom + 0.5}]

# East edge: APB from the north, then scan and test
set east [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] \
    [bus apb_pwdata 0 31] [bus apb_prdata 0 31] apb_pready apb_pslverr \
    scan_en test_mode [bus scan_in 0 7] [bus scan_out 0 7]]
spread $east east {M4 M6} [expr {$top - 0.5}] [expr {$bottom + 0.5}]

# Every port must have been placed above
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 130 "port [$bterm getName] has no place in the pin plan"
    }
}

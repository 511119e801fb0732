# Holds a placed database and the flow settings to the floorplan and scan targets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/wrappers.tcl
source $::env(PROJECT_DIR)/flow/scripts/regions.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_ODB)"}]
read_db $database
read_sdc $::env(PROJECT_DIR)/flow/sdc/cottonwood_fms.sdc
set block [ord::get_db_block]
set failures 0
set figures {}

proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

proc figure {name value} {
    lappend ::figures $name $value
    puts "$name $value"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# True when two boxes share area, not only an edge
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc read_pairs {path} {
    set pairs {}
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {![string match "#*" $line] && [llength $line] == 2} {
            dict set pairs {*}$line
        }
    }
    close $file
    return $pairs
}

# Outline and utilization
lassign [core_box] left bottom right top
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set outline [read_pairs $::env(REPORTS_DIR)/outline.txt]
set planned [expr {([dict get $outline scan_cell_area_um2] + [dict get $outline macro_area_um2]) / ($width * $height)}]
figure core_um [format "%.2f x %.2f" $width $height]
figure aspect [format "%.3f" [expr {$width / $height}]]
figure floorplan_utilization [format "%.3f" $planned]
if {abs($width / $height - 4.0) > 0.02 * 4.0} {
    fail "core aspect [format %.3f [expr {$width / $height}]] is not 4:1"
}
if {abs($planned - 0.52) > 0.01} {
    fail "the outline gives [format %.3f $planned] utilization of the synthesized cells, not 0.52"
}
if {abs($width - [dict get $outline core_width_um]) > 0.06 || abs($height - [dict get $outline core_height_um]) > 0.3} {
    fail "core $width x $height differs from the computed outline"
}
set cell_area 0.0
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
        if {![string match TAPCELL* [$master getName]]} {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set placed [expr {($cell_area + $macro_area) / ($width * $height)}]
figure placed_utilization [format "%.3f" $placed]
figure slvt_share [format "%.3f" [expr {double($slvt) / $cells}]]
if {$placed > 0.75} {
    fail "placed utilization [format %.3f $placed] above 0.75"
}
if {$slvt > 0.25 * $cells} {
    fail "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells"
}

# Macros: one row against the north edge, each bank a pair facing its channel
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set regions [fms_regions]
set lowest $top
set columns {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set lowest [expr {min($lowest, $y0)}]

    # The pins are on the left edge of the macro, so their side shows the
    # orientation.
    set pin [[[$inst findITerm "rdata_out\[0\]"] getBBox] xMin]
    set facing [expr {[um $pin] < ($x0 + $x1) / 2 ? "west" : "east"}]

    if {[regexp {g_bank\[(\d)\]\.u_ram_(lo|hi)\.u_macro$} $name -> bank half]} {
        set expected [expr {$half eq "lo" ? "east" : "west"}]
        dict set columns $bank $half $x0
        lassign [dict get $regions banks[expr {$bank / 2 * 2}][expr {$bank / 2 * 2 + 1}]] g0 g1
        if {$x0 < $g0 - 0.1 || $x1 > $g1 + 0.1} {
            fail "$name lies outside its bank group"
        }
    } elseif {[regexp {u_fmask_ram\.u_macro$} $name]} {
        set expected west
        lassign [dict get $regions centre] g0 g1
        if {$x0 < $g0 || $x1 > $g1} {
            fail "$name is not in the centre"
        }
    } elseif {[regexp {u_survival_ram\.u_macro$} $name]} {
        set expected west
        lassign [dict get $regions west] g0 g1
        if {$x1 > $g1} {
            fail "$name is not in the west strip"
        }
    } else {
        fail "$name is not a planned macro"
        continue
    }
    if {$facing ne $expected} {
        fail "$name ([$inst getOrient]) has its pins facing $facing, not $expected"
    }
    if {$top - $y1 > 0.3} {
        fail "$name is [format %.2f [expr {$top - $y1}]] um below the north edge"
    }

    # Keep-out: no row within the halo
    set keep [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach row [$block getRows] {
        if {[overlap [box_um [$row getBBox]] $keep]} {
            fail "row [$row getName] enters the keep-out of $name"
            break
        }
    }
}
if {[llength $macros] != 18} {
    fail "[llength $macros] macros, expected 18"
}
dict for {bank pair} $columns {
    if {![dict exists $pair lo] || ![dict exists $pair hi]} {
        fail "bank $bank is not a pair of macros"
    } elseif {abs([dict get $pair hi] - [dict get $pair lo] - $::fms_macro_width - $::fms_channel) > 0.06} {
        fail "bank $bank does not have its halves either side of one channel"
    }
}
for {set bank 0} {$bank < 7} {incr bank} {
    if {[dict get $columns $bank lo] >= [dict get $columns [expr {$bank + 1}] lo]} {
        fail "bank $bank is not west of bank [expr {$bank + 1}]"
    }
}
figure south_band_um [format "%.2f" [expr {$lowest - $bottom}]]
if {$lowest - $bottom < 40.0} {
    fail "the band under the macros is [format %.2f [expr {$lowest - $bottom}]] um"
}

# Lane gaps: a placement blockage over the macro row
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box_um [$blockage getBBox]]
}
foreach name {lanes03 lanes47} {
    lassign [dict get $regions $name] g0 g1
    set covered 0
    foreach box $blockages {
        lassign $box b0 b1 b2 b3
        if {$b0 <= $g0 + 0.01 && $b2 >= $g1 - 0.01 && $b1 <= $lowest + 0.01 && $b3 >= $top - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "the lane gap $name has no placement blockage over the macro row"
    }
}

# Once the cells are legal, none may lie in a keep-out either
if {[string match 3_5* [file tail $database]] || [string match 3_place* [file tail $database]]} {
    set keeps {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend keeps [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
    lappend keeps {*}$blockages
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [box_um [$inst getBBox]]
        foreach keep $keeps {
            if {[overlap $box $keep]} {
                fail "[plain_name $inst] lies in a macro keep-out"
            }
        }
    }
}

# Pins: side, layer and order
lassign [die_box] die_left die_bottom die_right die_top
set sides {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set south_pins 0
set blend_x {}
set done_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        fail "port $name is not placed"
        continue
    }
    set shape [lindex [$bpin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    if {abs($y - $die_top) < 0.5} {
        set side north
    } elseif {abs($y - $die_bottom) < 0.5} {
        set side south
    } elseif {abs($x - $die_left) < 0.5} {
        set side west
    } else {
        set side east
    }
    switch -glob $name {
        depth_* { set expected north }
        clk - rst_n { set expected north }
        shade_* { set expected west }
        blend_* - done_* { set expected south }
        default { set expected east }
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not $expected"
    }
    if {$layer ni [dict get $sides $side]} {
        fail "port $name is on $layer"
    }
    if {[string match depth_* $name] && $x > [lindex [dict get $regions west] 1]} {
        fail "port $name is not at the north-west"
    }
    if {$name in {clk rst_n}} {
        lassign [dict get $regions centre] c0 c1
        if {$x < $c0 || $x > $c1} {
            fail "port $name is not beside the fragment-mask macro"
        }
    }
    if {$side eq "south"} {
        incr south_pins
    }
    if {[regexp {^blend_values\[(\d+)\]$} $name -> bit]} {
        dict lappend blend_x [expr {$bit / 128}] $x
    } elseif {[regexp {^blend_fmask\[(\d+)\]$} $name -> bit]} {
        dict lappend blend_x [expr {$bit / 8}] $x
    } elseif {[string match done_* $name]} {
        lappend done_x $x
    }
}
figure south_pins_per_um [format "%.2f" [expr {$south_pins / ($die_right - $die_left)}]]
set previous [tcl::mathfunc::max {*}$done_x]
for {set pixel 0} {$pixel < 8} {incr pixel} {
    set xs [dict get $blend_x $pixel]
    if {[tcl::mathfunc::min {*}$xs] < $previous} {
        fail "blend pins of pixel $pixel are not east of those before them"
    }
    set previous [tcl::mathfunc::max {*}$xs]
}
if {[tcl::mathfunc::max {*}[dict get $blend_x 7]] - [tcl::mathfunc::min {*}[dict get $blend_x 0]] < 0.9 * $width} {
    fail "blend pins do not span the south edge"
}

# Scan chains
# The driver of a net behind any buffers and inverters (or the net itself
# when a port drives it), with the number of inversions on the way
set source_cache {}
proc source_through_buffers {net} {
    set start [$net getName]
    if {[dict exists $::source_cache $start]} {
        return [dict get $::source_cache $start]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq ""} {
        set result [list $net 0]
    } else {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lassign [source_through_buffers [[[$driver getInst] findITerm A] getNet]] from inversions
            set result [list $from [expr {$inversions + [string match INV* $master]}]]
        } else {
            set result [list $driver 0]
        }
    }
    dict set ::source_cache $start $result
    return $result
}

set wrappers [read_wrappers $::env(RESULTS_DIR)/wrappers.txt]
set clock_of {}
foreach clock {clk pclk} {
    foreach register [all_registers -clock $clock] {
        dict set clock_of [[sta::sta_to_db_inst $register] getName] $clock
    }
}
set chains {}
set chained {}
# After the tree the chains are stitched again by leaf (scan_restitch.tcl),
# and the placed database is checked against the listing of its own order
set listing_path $::env(RESULTS_DIR)/scan_chains_place.txt
if {![file exists $listing_path]} {
    set listing_path $::env(RESULTS_DIR)/scan_chains.txt
}
set listing [open $listing_path r]
while {[gets $listing line] >= 0} {
    if {![string match "#*" $line]} {
        lassign $line chain position clock name
        dict lappend chains $chain [list $clock $name]
        dict set chained [string map {"\[" "\\\[" "\]" "\\\]"} $name] 1
    }
}
close $listing
set scan_en [[$block findBTerm scan_en] getNet]
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
    fail "chains [dict keys $chains], expected 0 to 7"
}
set max_mean_step 6.0
dict for {chain flops} $chains {
    set expected_clock [expr {$chain == 7 ? "pclk" : "clk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inversions 0
    set previous_inst ""
    set steps 0.0
    foreach entry $flops {
        lassign $entry clock name
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
        if {$inst eq "NULL"} {
            fail "chain $chain: $name not found"
            break
        }
        if {![dict exists $clock_of [$inst getName]] || [dict get $clock_of [$inst getName]] ne $expected_clock} {
            fail "chain $chain: $name is not on $expected_clock"
        }
        if {[is_synchronizer $inst $wrappers]} {
            fail "chain $chain: $name is a synchronizer flop"
        }
        if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
            fail "chain $chain: $name does not follow its predecessor, its SI or SE is open"
            break
        }
        lassign [source_through_buffers [[$inst findITerm SI] getNet]] from inversions
        if {[string match *dbNet* $from] && [$from getName] ne [$previous getName]} {
            fail "chain $chain: $name does not follow its predecessor"
            break
        } elseif {[string match *dbITerm* $from] && [$from getNet] ne $previous} {
            fail "chain $chain: $name is fed by [[$from getInst] getName]"
            break
        }
        if {$inversions % 2} {
            fail "chain $chain: inverted link into $name"
        }
        lassign [source_through_buffers [[$inst findITerm SE] getNet]] enable
        if {![string match *dbNet* $enable] || [$enable getName] ne [$scan_en getName]} {
            fail "chain $chain: $name/SE is not on scan_en"
            break
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous_inst ne ""} {
            lassign [box_um [$previous_inst getBBox]] ax0 ay0 ax1 ay1
            lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
            set steps [expr {$steps + abs($ax0 + $ax1 - $bx0 - $bx1) / 2.0 + abs($ay0 + $ay1 - $by0 - $by1) / 2.0}]
        }
        set previous_inst $inst
    }
    # Chains follow the placement: neighbours in a chain sit side by side,
    # so the mean step between them stays a few microns (a chain that runs
    # back and forth across the block averages over 10 um)
    if {[llength $flops] > 1} {
        set mean_step [expr {$steps / ([llength $flops] - 1)}]
        figure chain_${chain}_mean_step_um [format %.2f $mean_step]
        if {$mean_step > $max_mean_step} {
            fail "chain $chain: the mean step between neighbours is [format %.1f $mean_step] um, more than $max_mean_step"
        }
    }
    lassign [source_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] end
    if {[string match *dbITerm* $end] && [$end getNet] ne $previous} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    figure chain_${chain}_length [llength $flops]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_register [$inst getMaster]]} {
        continue
    }
    if {[is_synchronizer $inst $wrappers]} {
        if {[string match SDF* $master]} {
            fail "synchronizer flop [plain_name $inst] is a scan flop"
        }
    } elseif {![string match SDF* $master]} {
        fail "flop [plain_name $inst] ($master) is not a scan flop"
    } elseif {![dict exists $chained [$inst getName]]} {
        fail "scan flop [plain_name $inst] is on no chain"
    }
}

# Routing layers and supply straps
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                # The via stacks from M5 up to M8 leave short M6 pads
                set layer [[$wire getTechLayer] getName]
                if {$layer ni {M4 M6} || max([um [$wire getDX]], [um [$wire getDY]]) < 2.0} {
                    continue
                }
                set inside 0
                foreach inst $macros {
                    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                    lassign [box_um $wire] wx0 wy0 wx1 wy1
                    if {$wx0 >= $x0 - 2 && $wy0 >= $y0 - 2 && $wx1 <= $x1 + 2 && $wy1 <= $y1 + 2} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    fail "[$net getName] has a strap on $layer outside the macro groups"
                    break
                }
            }
        }
    }
}

set report [open $::env(REPORTS_DIR)/check_floorplan_[file rootname [file tail $database]].txt w]
puts $report "# Generated by scripts/check_floorplan.tcl on [file tail $database]"
foreach {name value} $figures {
    puts $report "$name $value"
}
puts $report "failures $failures"
close $report
if {$failures} {
    utl::error FLW 160 "floorplan check: $failures failures on [file tail $database]"
}
puts "floorplan check passed on [file tail $database]"

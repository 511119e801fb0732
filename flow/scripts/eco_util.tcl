# Procedures of the repair stage (route_eco.tcl, route_eco_drt.tcl)

source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl

# A database of the stage with the flow's constraints, read from the built
# tree, and the extraction corner
proc eco_load {odb sdc} {
    load_design $odb $sdc
    set ::clock_tree_built 1
    read_sdc $::env(FMS_FLOW_SDC)
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
}

# Master, location and orientation of a cell
proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The pins of a net, cell pins and block pins, as a sorted list
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A SPEF of the stage, read for both corners
proc eco_read_spef {name} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# Extraction, read for both corners. It rewrites the stored wires: write
# the database first.
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    eco_read_spef $name
}

proc eco_slack_report {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
}

# The copies of a split clock gate (cts_pre.tcl) differ once routed: on
# route_6 the packer's output gate's copies spread over 88 ps at SS, and
# copy 3, 44 ps before the port registers' mean, broke the port rule,
# while the tree stage's estimate had put it in the middle. Each copy
# whose registers arrive more than 20 ps before the mean of its gate's
# registers gets BUFx2 cells at its output, one for each 25 ps, at most
# three. Returns the number of cells added.
proc eco_balance_gate_copies {} {
    set block [ord::get_db_block]
    set families [dict create]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend families [regsub {_part[0-9]+$} [$inst getName] {}] $inst
        }
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set added 0
    dict for {family gates} $families {
        if {[llength $gates] < 2} {
            continue
        }
        set copies {}
        set total 0
        set weighted 0.0
        foreach gate $gates {
            set net [[$gate findITerm GCLK] getNet]
            if {$net eq "NULL"} {
                continue
            }
            lassign [fms_mean_arrival [fms_clock_sinks $net]] count mean
            if {$count == 0} {
                continue
            }
            lappend copies [list $gate $net $mean]
            incr total $count
            set weighted [expr {$weighted + $count * $mean}]
        }
        if {$total == 0} {
            continue
        }
        set family_mean [expr {$weighted / $total}]
        foreach copy $copies {
            lassign $copy gate net mean
            set early [expr {$family_mean - $mean}]
            if {$early <= 20.0} {
                continue
            }
            set cells [expr {min(3, int(round($early / 25.0)))}]
            lassign [$gate getLocation] x y
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]
            for {set index 0} {$index < $cells} {incr index} {
                set net [fms_clock_buffer $master $net $loads "[$gate getName]_delay_$index" $x $y]
                incr added
            }
            utl::info FLW 186 [format "%s: registers %.1f ps before the gate's mean of %.1f ps, delay cells: %d" \
                [$gate getName] $early $family_mean $cells]
        }
    }
    return $added
}

# Late arrival at SS of a cell pin, in ps
proc eco_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 220 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 221 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
}

# The clock input of a clock gate or a buffer
proc eco_clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# The clk registers (register files aside) grouped by where their clock
# enters its last stretch: the clock gate above them, or for an ungated
# register the buffer that drives its clock pin. Returns a dict from that
# cell's name to the list {cell min_ps max_ps count}.
proc eco_register_groups {} {
    set block [ord::get_db_block]
    set entries [dict create]
    set groups [dict create]
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 222 "[get_full_name $pin] has no clock net"
        }
        set net_name [$net getName]
        if {![dict exists $entries $net_name]} {
            set leaf [eco_driver $net]
            set entry $leaf
            set walk $net
            while {1} {
                set driver [eco_driver $walk]
                if {$driver eq ""} {
                    break
                }
                if {[string match ICG* [[$driver getMaster] getName]]} {
                    set entry $driver
                    break
                }
                set walk [[eco_clock_input $driver] getNet]
                if {$walk eq "NULL"} {
                    break
                }
            }
            if {$entry eq ""} {
                utl::error FLW 223 "[get_full_name $pin] has no clock driver"
            }
            dict set entries $net_name $entry
        }
        set entry [dict get $entries $net_name]
        set value [get_property $pin arrival_max_rise]
        set name [$entry getName]
        if {[dict exists $groups $name]} {
            lassign [dict get $groups $name] cell low high count
            dict set groups $name [list $cell [expr {min($low, $value)}] [expr {max($high, $value)}] [incr count]]
        } else {
            dict set groups $name [list $entry $value $value 1]
        }
    }
    return $groups
}

# The cell that drives a net, or ""
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Spread of the clk register arrivals at SS, as {min max}
proc eco_register_range {groups} {
    set low 1e9
    set high -1e9
    dict for {name group} $groups {
        lassign $group cell group_low group_high
        set low [expr {min($low, $group_low)}]
        set high [expr {max($high, $group_high)}]
    }
    return [list $low $high]
}

# The clk registers' clock arrivals at SS, on extracted parasitics, brought
# into a window, in one pass decided on the arrivals before any edit. A
# group above the ceiling has its clock input moved one level up the tree,
# to the input of the buffer that drives it, when that leaves the group
# above the floor; a buffer left without loads goes. A group below the
# floor gets BUFx2 cells ahead of its clock input, one for each 10 ps
# short, as far as its latest register stays below the ceiling at 12 ps a
# cell. A BUFx2 at a gate's output added 6 to 12 ps once routed in release
# 1.2 (eco_balance_gate_copies); ahead of a clock input it added about
# 20 ps in release 1.3. The edited nets lose their extracted parasitics at
# the moved or new pins, so the arrivals are timed again only after the
# stage's route and extraction, and the stage's hold repair sees a moved
# clock input without its new wire: 14 ps early at bank 1's data gate in
# release 1.3 (runs/release_1_3.rst). Returns {moved added}.
proc eco_register_window {floor ceiling} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set groups [eco_register_groups]
    lassign [eco_register_range $groups] low high
    utl::info FLW 224 [format "clk registers at SS before the window: %.1f to %.1f ps, window %.1f to %.1f ps" \
        $low $high $floor $ceiling]
    set moves {}
    set delays {}
    dict for {name group} $groups {
        lassign $group cell group_low group_high count
        set input [eco_clock_input $cell]
        if {$group_high > $ceiling} {
            set driver [eco_driver [$input getNet]]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                utl::warn FLW 225 [format "%s: %d registers up to %.1f ps, and no buffer ahead of it" \
                    $name $count $group_high]
                continue
            }
            set gain [expr {[eco_arrival $input] - [eco_arrival [$driver findITerm A]]}]
            if {$group_low - $gain < $floor} {
                utl::warn FLW 226 [format "%s: %d registers at %.1f to %.1f ps, %.1f ps earlier one level up, below the floor" \
                    $name $count $group_low $group_high $gain]
                continue
            }
            lappend moves [list $name $input $driver $group_low $group_high $count $gain]
        } elseif {$group_low < $floor} {
            set cells [expr {int(ceil(($floor - $group_low) / 10.0))}]
            while {$cells > 0 && $group_high + $cells * 12.0 > $ceiling} {
                incr cells -1
            }
            if {$cells > 0} {
                lappend delays [list $name $cell $input $group_low $group_high $count $cells]
            }
        }
    }
    set added 0
    foreach move $moves {
        lassign $move name input driver group_low group_high count gain
        set net [$input getNet]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        utl::info FLW 227 [format "%s: %d registers at %.1f to %.1f ps, clock input moved ahead of %s (%.1f ps)" \
            $name $count $group_low $group_high [$driver getName] $gain]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    foreach delay $delays {
        lassign $delay name cell input group_low group_high count cells
        set net [$input getNet]
        lassign [$cell getLocation] x y
        for {set index 0} {$index < $cells} {incr index} {
            set net [fms_clock_buffer $master $net [list $input] "[$cell getName]_window_$index" $x $y]
            incr added
        }
        utl::info FLW 228 [format "%s: %d registers at %.1f to %.1f ps, delay cells ahead of it: %d" \
            $name $count $group_low $group_high $cells]
    }
    return [list [llength $moves] $added]
}

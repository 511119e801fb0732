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

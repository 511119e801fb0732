# Repair on the routed database with extracted parasitics, then route again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# The flow's constraints again, read from the built tree. Databases routed
# before the reset bypass arcs were disabled still hold the resets by case
# analysis.
catch {unset_case_analysis [get_ports {rst_n presetn}]}
set ::clock_tree_built 1
read_sdc $::env(FMS_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc slack_report {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(PROJECT_DIR)/flow/scripts/reset_place.tcl
foreach name $::fms_reset_moved {
    dict unset masters $name
}
# The moved cells' wires go now, so that the extraction below leaves those
# few nets without parasitics rather than with wires to the old places.
foreach name $::fms_reset_moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

extract 5_4_eco_before
slack_report "before repair"

# Repair: slew and capacitance, setup, then hold with the flow's margin.
# New cells take their parasitics from placement until the next extraction.
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
slack_report "after repair, before routing"

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
utl::info FLW 180 "ECO: $added cells added or moved"

# Every signal wire goes, and global and detailed route run again with the
# flow's settings. Keeping the routed nets and routing only the touched ones
# left route_3's router with 3.7 million violations and a crash.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
source $::env(PROJECT_DIR)/flow/scripts/grt_pre.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(PROJECT_DIR)/flow/scripts/drt_pre.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 5_4_eco_after
slack_report "after repair and routing"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

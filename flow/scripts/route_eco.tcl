# Timing and slew repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Extraction, read for each corner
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
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay min -group_path_count 5 -format end
}

# Each net's pins, cells and places, to find the nets that repair touched
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

extract 5_4_eco_before
slack_report "before repair"

# Global route in the flow's settings. An incremental route straight on the
# routes read from the database stops with GRT-0228 (an edge usage of
# 65,535), so a full global route comes first.
source $::env(PROJECT_DIR)/flow/scripts/fastroute.tcl
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock M4-M7
global_route -congestion_iterations 2 -allow_congestion
global_route -start_incremental -allow_congestion

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# Slew first, then setup, then hold with the flow's margin
repair_design_helper
repair_timing_helper -setup -max_buffer_percent 10
repair_timing_helper -hold -max_buffer_percent 10 -max_passes 800

# Only new and resized cells move, so that few routed nets change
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

# Every net whose pins changed or moved loses its wires, and the detailed
# router routes it again from new guides
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
set changed 0
dict for {name signature} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 180 "ECO: $added cells added, $changed nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations 2

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 8 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 5_4_eco_after
slack_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Repair on the routed database, second session: detailed route of the nets
# that route_eco.tcl took the wires off, as the flow's own detailed route
# does it in a session of its own, then fill and the timing on extracted
# parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_util.tcl
eco_load 5_4_eco_grt.odb 5_4_eco_grt.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/drt_pre.tcl

proc eco_route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair did not touch, whose old wire then blocks the access. That
# net's wires go too, and the route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
    if {![catch eco_route message]} {
        break
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set cleared 0
    foreach word [regexp -all -inline {[^\s(){}]+} $message] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr cleared
        }
    }
    utl::warn FLW 183 "detailed route stopped on a pin without access, $cleared nets cleared, route again"
    if {$cleared == 0} {
        error $message
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 5_4_eco_after
eco_slack_report "after repair and routing"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Repair on the routed database, second session: detailed route from the
# global routes of the first session, as the flow's own detailed route does
# it in a session of its own, then fill and the timing on extracted
# parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_util.tcl
eco_load 5_4_eco_grt.odb 5_4_eco_grt.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/drt_pre.tcl

# The router does not take a routed block with some nets' wires removed:
# on route_5 it reported broken connectivity on 4,372 kept nets and stopped
# with a segmentation fault in its first round. Every signal wire goes, and
# the router follows the global routes that the first session kept and
# completed, as the flow's own detailed route does.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 184 "wires of $cleared nets removed, their global routes kept"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extraction: extract_parasitics rewrites
# every wire of the block in place, and on route_5's routed database it cut
# the wire encoding from 8.7 to 3.8 million entries and the DEF's patch rectangles
# from 125,376 to 1,551. Written after it, route_4 and route_5's repair
# stage broke the deck's M2, M3 and V1 rules across the block.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
eco_extract 5_4_eco_after
eco_slack_report "after repair and routing"

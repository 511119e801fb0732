# Repair on the routed database, routing session: detailed route of the
# nets that the repair session left without wires, around the kept wires of
# every other net, then fill and the timing on extracted parasitics.
#
# With FMS_ECO_FULL_ROUTE=1 every signal wire goes first and the router
# follows the global routes of all nets, as the flow's own detailed route
# does. The stage falls back to that when the incremental route still fails
# after its retries (flow/flow.mk). route_5's first attempt at an incremental route, on a
# database written after extraction had rewritten its wires, reported
# broken connectivity on 4,372 kept nets and stopped with a segmentation
# fault; the repair session no longer extracts (route_eco_rcx.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_util.tcl
eco_load 5_4_eco_grt.odb 5_4_eco_grt.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/drt_pre.tcl

# An incremental route can stop with DRT-1231 (a pin without access point)
# on a net whose wire was kept. The stage then runs again with the cell of
# that pin listed in 5_4_eco_clear.txt (flow/flow.mk), and the wires of
# every net of the listed cells and of the cells within 2 um of them go too.
set cleared_nets [dict create]
set clear_file $::env(RESULTS_DIR)/5_4_eco_clear.txt
if {[file exists $clear_file]} {
    set margin [ord::microns_to_dbu 2.0]
    set channel [open $clear_file]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 213 "5_4_eco_clear.txt names $name, which is not a cell of the block"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
                || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set cleared_nets [$net getName] 1
                }
            }
        }
    }
    utl::info FLW 189 "[llength $listed] cells without pin access in an earlier attempt: wires of their nets and their neighbours' go"
}

# In trials on route_6's and route_7's repair stages every DRT-1231 of the
# incremental route named a scan flop's SE or SI pin (SE three times, in
# cells far apart, within 4 min of routing; SI once, in the third round).
# Hold repair puts most of its buffers on the shift paths, so the scan
# nets beside them are the kept nets that the router rips up most. The
# scan enable and scan input nets therefore lose their wires in every
# attempt and are routed again from their global routes.
set scan_nets 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && ![dict exists $cleared_nets [$net getName]]} {
            dict set cleared_nets [$net getName] 1
            incr scan_nets
        }
    }
}
utl::info FLW 210 "$scan_nets scan enable and scan input nets routed again"

set kept 0
set cleared 0
set full [expr {[info exists ::env(FMS_ECO_FULL_ROUTE)] && $::env(FMS_ECO_FULL_ROUTE) == 1}]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {$full || [dict exists $cleared_nets [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    } else {
        incr kept
    }
}
if {$full} {
    utl::info FLW 184 "wires of $cleared nets removed, their global routes kept"
} else {
    utl::info FLW 188 "wires of $kept nets kept, $cleared more removed, the others routed from their global routes"
}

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

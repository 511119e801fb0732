# Repair on the routed database with extracted parasitics, repair session:
# repair, placement of the new and resized cells, and an incremental global
# route of the nets that changed. route_eco_drt.tcl routes them in detail.
# The parasitics come from route_eco_rcx.tcl, so that the wires of the nets
# that repair leaves alone stay as the router left them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_util.tcl
eco_load 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# What each cell and net was before repair
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [eco_cell_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [eco_net_pins $net]
    }
}

eco_read_spef 5_4_eco_before
eco_slack_report "before repair"

# The global route's settings, and its routes kept from here on, so that
# only the nets that repair and placement change are routed again
source $::env(PROJECT_DIR)/flow/scripts/grt_pre.tcl
global_route -start_incremental

# Copies of a split clock gate evened out on extracted parasitics, before
# hold is repaired against the new arrivals
utl::info FLW 187 "[eco_balance_gate_copies] delay cells at early clock gate copies"

# The clk registers' clock arrivals at SS into a window of 330 to 400 ps,
# also before hold is repaired. Release 1.2's registers spread from 316.0
# to 421.7 ps at SS, a few groups at either end: the latest behind a
# buffer that the tree builder or the leaf split (clock_balance.tcl) had
# put ahead of their clock gate, the earliest on the tree's short branches
# (runs/release_1_3.rst). The window is 70 ps wide, which leaves room for
# the second route and extraction below the 91.9 ps that the figures check
# holds the spread to (scripts/checks.mk).
lassign [eco_register_window 330.0 400.0] moved added
utl::info FLW 229 "register window: $moved clock inputs moved up the tree, $added delay cells"

# Slew and capacitance, setup, then hold. The nets of new cells have no
# parasitics until the next extraction (EST-0027 in the stage's log: wire
# load models). grt_pre.tcl limits
# repair_timing_helper to setup; hold goes through the stock helper.
# Hold repair may use the kit's hold buffers (HB*), whose delay per cell
# is larger than a plain buffer's at the fast corner.
# The second route moves the slack again: on route_5 the repaired database,
# at +0.9 ps setup and +10.0 ps hold here, timed at -14.5 and -3.1 ps once
# routed and extracted, so the stage repairs to 20 ps of setup. The hold
# margin is the largest gap measured between this stage's estimate and
# sign-off, and 4 ps more. Release 1.0 repaired to 15 ps, read +10.8 ps
# in route_8's sign-off and +9.3 ps in its own (gaps of 4.2 and 5.7 ps),
# and put 4,052 cells on 3,592 endpoints. With 10 ps, commit 4eda7a3's
# clean run read 0.0 ps at u_crossbar.fmask_back_q[38], whose capture
# clock passes two delay cells that eco_balance_gate_copies had placed,
# so the gap is 10 ps and the margin 14 ps (runs/release_1_1.rst).
# Release 1.3 read +2.2 ps, a gap of 11.8 ps, at a register whose clock
# input eco_register_window had moved (runs/release_1_3.rst).
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 14
repair_design_helper
repair_timing_helper
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
fms_repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
eco_slack_report "after repair, before routing"

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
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

# Wires go from every net whose pins changed, or one of whose cells is new,
# resized or moved, and global route completes those nets around the kept
# ones. route_eco_drt.tcl routes those nets in detail around the kept
# wires.
set changed_cells [dict create]
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
        dict set changed_cells $name 1
    } elseif {[dict get $before_cells $name] ne [eco_cell_state $inst]} {
        dict set changed_cells $name 1
    }
}
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net]}]
    if {!$dirty} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty} {
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
utl::info FLW 180 "ECO: $added cells added, [dict size $changed_cells] added, resized or moved, $touched nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc

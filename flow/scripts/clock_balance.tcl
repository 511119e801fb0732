# After the tree, before scan is stitched again and timing repaired: the
# clock edits that the tree builder does not make. Sign-off holds the port
# registers of each clock to 50 ps of their mean arrival and every register
# clock pin to 60 ps of slew at the typical corner. route_5's sign-off
# (runs/route_5.rst) missed both at three places, each fixed here at its
# cause. Sourced from cts_post.tcl.

source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_pin_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 200 "clock_balance: no instance $name"
    }
    return [$inst findITerm CLK]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A new buffer between a clock net and some of its sinks, at x y in um
proc clock_buffer {master_name net sinks name x y} {
    return [fms_clock_buffer [[ord::get_db] findMaster $master_name] $net $sinks $name \
        [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# 1. The core reset synchronizer sits at rst_n's pin beside the clock root
# (reset_place.tcl), where the path from the port has 43 to 61 ps to spare,
# and its leaf there is the earliest of the register tree: route_5 clocked
# its second stage 62 ps before the port registers' mean at SS. Two small
# buffers delay its clock pins by about 36 ps at SS and 20 at FF (tree
# stage, placement parasitics). The flow times its reset paths with
# -ignore_clock_latency, and the paths that it launches had 730 ps to spare
# in route_5, so the later edge costs nothing there.
set sinks {}
foreach name {u_core_reset.first_q$_DFF_PN0_ u_core_reset.second_q$_DFF_PN0_} {
    lappend sinks [clock_pin_of $name]
}
lassign [location_um [[lindex $sinks 1] getInst]] x y
set net [[lindex $sinks 0] getNet]
foreach stage {0 1} {
    set net [clock_buffer BUFx2_ASAP7_75t_L $net $sinks fms_reset_clock_delay_$stage $x $y]
}
utl::info FLW 201 "core reset synchronizer clocked through two delay buffers"

# 2. The done_tile and done_valid registers sit in the south-west corner on
# the last leaf of a level-2 net that feeds 14 leaf buffers across the west
# half. The long, loaded wire to that leaf made them the latest port
# registers: 100 ps after the mean at the tree stage, 51 ps at FF in
# route_5. Their leaf buffer gets a level-2 buffer of its own beside the
# shared one, which then drives only the wire to it. At the tree stage that
# brought them from 420 to 372 ps at SS (capture clock delay) and their
# clock slew from 36 to 26 ps. route_6 also moved the leaf buffer halfway
# towards its driver (353 ps), which left 14 flops at the end of a 50 um
# leaf wire: 101.7 ps of clock slew at TT in sign-off. The leaf buffer now
# stays beside its flops.
set leaf_net [[clock_pin_of {u_scoreboard.done_valid_q$_SDFF_PN0_}] getNet]
set leaf_driver [driver_iterm $leaf_net]
set leaf_inst [$leaf_driver getInst]
set leaf_input [$leaf_inst findITerm A]
set parent_net [$leaf_input getNet]
set parent_inst [[driver_iterm $parent_net] getInst]
lassign [location_um $parent_inst] px py
clock_buffer BUFx24_ASAP7_75t_L $parent_net [list $leaf_input] fms_done_clock_branch [expr {$px + 1.5}] [expr {$py + 2.0}]
utl::info FLW 202 [format "done registers' leaf %s fed from a branch of its own at %.1f %.1f" \
    [$leaf_net getName] $px $py]

# 3. A leaf buffer whose sinks lie far apart gives the far ones a slow edge:
# u_core_alive's two flops, moved to rst_n's pin with the reset
# synchronizers, sat 120 um from their pclk leaf buffer and saw 71.7 ps of
# slew at TT in route_5 (112 ps at SS at the tree stage). Sinks more than
# 60 um from their leaf driver get a buffer of their own beside them, one
# for each group within 20 um of each other; at the tree stage that gave
# those two flops 17 ps at SS.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
        continue
    }
    lassign [location_um [$driver getInst]] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
            continue
        }
        lassign [location_um [$iterm getInst]] sx sy
        if {abs($sx - $dx) + abs($sy - $dy) > 60.0} {
            lappend far [list $iterm $sx $sy]
        }
    }
    while {[llength $far] > 0} {
        lassign [lindex $far 0] first fx fy
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink iterm sx sy
            if {abs($sx - $fx) + abs($sy - $fy) <= 20.0} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set count [llength $group]
        clock_buffer BUFx4_ASAP7_75t_L $net [lmap sink $group {lindex $sink 0}] fms_clock_split_$split \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        utl::info FLW 203 [format "%s: %d sinks %.0f um from its driver on a buffer of their own" \
            [$net getName] $count [expr {abs($fx - $dx) + abs($fy - $dy)}]]
        incr split
        set far $rest
    }
}
utl::info FLW 204 "$split clock leaf splits"
detailed_placement

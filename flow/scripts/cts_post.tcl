# After the tree: macro clock buffers on the register tree, then port
# budgets from the built tree and timing repair

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net above the tree's buffers: the clock port's net, or a gate's output
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the register tree's net into an early clock gate nearby. That level of the
# tree is well ahead of the registers, so the write data meets the macros'
# 50 ps hold, and the read data, 200 ps from clock to output, still arrives
# after the bank read register's hold.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set enable [sta::find_pin "[$inst getName]/ENA"]
    if {$net eq "NULL" || $enable eq "NULL"} {
        continue
    }
    set ends [find_timing_paths -to $enable -path_delay max]
    if {[llength $ends] == 0} {
        continue
    }
    lappend gates [list $inst $net [tree_root $net] [[lindex $ends 0] target_clk_delay]]
}
utl::info FLW 177 "[llength $gates] clock gates timed"

# Macros in name order: the handles' own order follows memory addresses
set index 0
set macro_names [lsort -unique [lmap entry $::fms_macro_clocks {[lindex $entry 0] getName}]]
foreach inst [lmap name $macro_names {$block findInst $name}] {
    set pins {}
    foreach entry $::fms_macro_clocks {
        lassign $entry macro pin root
        if {$macro eq $inst} {
            lappend pins $pin
        }
    }
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The earliest gate input nearby, at 0.5 ps a um of distance
    set source ""
    set best_cost 1e12
    foreach gate $gates {
        lassign $gate gate_inst net gate_root latency
        if {$gate_root ne $root} {
            continue
        }
        lassign [$gate_inst getLocation] gx gy
        set d [expr {double(abs($gx - $x) + abs($gy - $y)) / [$block getDbUnitsPerMicron]}]
        set cost [expr {$latency * 1e12 + 0.5 * $d}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set source $net
            set distance $d
            set source_latency $latency
        }
    }
    if {$source eq ""} {
        utl::error FLW 171 "no clock gate of the macro clock's tree near [$inst getName]"
    }

    set buffer [odb::dbInst_create $block $buffer_master fms_macro_clock_buffer_$index]
    set net [odb::dbNet_create $block fms_macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }

    # Beside the pins, in the channel that the pins face
    set offset [expr {[string match *MY* [$inst getOrient]] ? 1000 : -2000}]
    $buffer setLocation [expr {$x + $offset}] [expr {$y - 600}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    utl::info FLW 175 [format "%s: %s fed from %s, %.0f um away, at %.0f ps" [$inst getName] $pins \
        [$source getName] $distance [expr {$source_latency * 1e12}]]
    incr index
}
utl::info FLW 172 "$index macro clock buffers on the register tree"

# Port register arrivals and far leaf sinks (clock_balance.tcl), then scan
# chains ordered by leaf, before hold is repaired
source $::env(PROJECT_DIR)/flow/scripts/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_restitch.tcl

set ::clock_tree_built 1
read_sdc $::env(FMS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The copies of the clock gates load their enable nets anew, so slew and
# capacitance are repaired ahead of timing. Scan shift paths between
# branches of the gated tree need more hold buffers than the default cap of
# 20% of the instances allows. Hold repair may use the kit's delay cells
# (HB*), which the platform's dont-use list bars: on release 1.0's tree
# BUFx2 strings took 7,806 cells where the delay cells took 3,746
# (runs/release_1_1.rst).
repair_design_helper
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold -max_buffer_percent 35
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_connect

# Global routing capacity

# M6 is the only east-west layer over the macro row, and neither M6 nor M7
# carries a cell pin, so they keep more of their tracks than the layers
# below. The placer still saw the stock derating, which keeps it from
# packing cells against these figures.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05

# Clock nets stay on M4 to M7, whose resistance the tree was built for
set_routing_layers -clock M4-M7

# Each round of overflow removal takes about three minutes here. What is
# left after ten rounds is a few hundredths of a percent of the demand,
# which the detailed router clears.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose"

# The tree's root nets come with a double-spacing rule. Where they pass the
# crowded bank groups, FastRoute drops it one net at a time and starts its
# overflow rounds again for each, so the rule is taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Repair follows on global-route parasitics, since route_1 without it left
# a register's output at 432 ps of slew. The incremental routes after each
# repair take the stock 50 overflow rounds and stop on overflow, which here
# took over 25 minutes, so they get two rounds and may leave overflow for
# the detailed router too.
if {[info procs fms_global_route] eq ""} {
    rename global_route fms_global_route
    proc global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            lappend args -allow_congestion -congestion_iterations 2
        }
        fms_global_route {*}$args
    }
}

# Hold repair on global-route parasitics stopped gaining after about 2,000
# passes (TNS -3.9 ns at 2.5% more area) and went on without end, and
# neither -max_passes nor -max_iterations bounded it. Only setup is repaired
# here, and hold stands as the tree left it.
if {[info procs fms_repair_timing_helper] eq ""} {
    rename repair_timing_helper fms_repair_timing_helper
    proc repair_timing_helper {args} {
        fms_repair_timing_helper -setup {*}$args
    }
}

# The kit has no antenna rules, and the repair's own reroute drops the
# global routes when overflow is left.
set ::env(SKIP_ANTENNA_REPAIR) 1

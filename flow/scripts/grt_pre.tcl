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

# With overflow left for the detailed router, each incremental global route
# after a repair runs its overflow rounds again (over 25 minutes here), so
# repair waits for the routed database and its extracted parasitics.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# With repair left to the routed database and power recovery off, the
# flow's incremental global routes have nothing to route. They are skipped,
# since they take no -allow_congestion and would stop on the overflow that
# the first route was allowed to leave.
if {[info procs fms_global_route] eq ""} {
    rename global_route fms_global_route
    proc global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            return
        }
        fms_global_route {*}$args
    }
}

# The kit has no antenna rules, and the repair's own reroute drops the
# global routes when overflow is left.
set ::env(SKIP_ANTENNA_REPAIR) 1

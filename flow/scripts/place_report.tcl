# Timing of a database at the slow corner, from the flow's own SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# From the clock tree on, the SDC propagates the clocks and takes the port
# budgets from the built tree
if {![string match 3_* $::env(CHECK_ODB)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/flow/sdc/cottonwood_fms.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end -digits 1

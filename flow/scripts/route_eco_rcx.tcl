# Repair on the routed database, extraction session: the routed database's
# parasitics for route_eco.tcl, in a session of its own. extract_parasitics
# rewrites every stored wire of the block in place and drops the router's
# patches (runs/route_5.rst), so the session that repairs and writes the
# database must not extract: it reads this SPEF instead and keeps the
# untouched nets' wires as the router left them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_util.tcl
eco_load 5_3_fillcell.odb 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# ============================================================================
# route_global.tcl : global route of the built tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
utl::info FLW 924 "route_global: [trunk_rule_release] trunk nets routed without their rule"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# ------------------------------------------------------------ estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

utl::info FLW 925 "route_global: trunk rule back on [trunk_rule_restore] nets"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

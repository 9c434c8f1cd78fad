# ============================================================================
# global_route_congested.tcl  --  global route that keeps its overflow
# ============================================================================

# The flow's own step stops on any overflow, before repair and antenna repair.
# This one keeps the overflow, so that a diagnostic detailed route and the
# whole sign-off can show every class of violation. It repairs nothing, since
# the flow's incremental routes after repair stop on the same overflow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(DDE_ROOT_DIR)/flow/scripts/pre_global_route.tcl

pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

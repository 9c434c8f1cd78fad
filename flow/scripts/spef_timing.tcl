# ============================================================================
# spef_timing.tcl  --  slack of a routed database at both corners
# ============================================================================

define_corners slow fast
foreach library $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(TIMING_ODB)

# Parasitics first, so that the constraints take the reference register of
# the port budgets from the extracted clock arrivals, as the sign-off does.
read_spef -corner slow $::env(TIMING_SPEF_SLOW)
read_spef -corner fast $::env(TIMING_SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

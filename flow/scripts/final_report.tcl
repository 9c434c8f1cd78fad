# ============================================================================
# final_report.tcl  --  final database, DEF and netlist of the L
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Routing obstructions
# ----------------------------------------------------------------------------
# The stock step deletes every obstruction before writing the DEF and stops
# with ODB-1111 on the L, because OpenROAD reserves obstructions over the
# notch itself. Only the flow's own obstructions are deleted here.
set block [ord::get_db_block]
set deleted 0
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    incr reserved
    continue
  }
  odb::dbObstruction_destroy $obstruction
  incr deleted
}
utl::info FLW 40 "deleted $deleted routing obstructions, kept $reserved reserved over the notch"

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

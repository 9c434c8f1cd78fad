# ============================================================================
# global_route_congested.tcl  --  global route, repair on its parasitics
# ============================================================================

# The flow's own step stops on any overflow in its incremental routes after
# repair. This one keeps the overflow for the detailed router. With
# DDE_GRT_REPAIR set it repairs the clock-pin slew, the electrical limits,
# setup and hold on the global route's parasitics, before any detailed wire
# exists, so the ECO stage on the routed database is left with what the
# detailed route changes. Antennas are repaired when DDE_REPAIR_ANTENNAS is
# set, and the diagnostic route of a badly congested placement leaves both.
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

proc env_flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name)}]
}

proc env_value {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Pins over the slew limit and over capacitance at the slow corner, as the
# sign-off counts them at ss.
proc electrical_counts {} {
  sta::with_output_to_variable report \
    [list report_check_types -max_slew -max_capacitance -violators -corner slow]
  set slew 0
  set cap 0
  set section ""
  foreach line [split $report "\n"] {
    if {[string match "max slew*" $line]} { set section slew }
    if {[string match "max capacitance*" $line]} { set section cap }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$section eq "slew"} {
        incr slew
      } elseif {$section eq "cap"} {
        incr cap
      } else {
        utl::error FLW 71 "violation outside a known section: $line"
      }
    }
  }
  return [list $slew $cap]
}

proc report_state {label} {
  lassign [electrical_counts] slew cap
  utl::info FLW 70 [format "%s: setup %.3f ns (TNS %.2f), hold %.3f ns, %d slew and %d capacitance violations at slow" \
                      $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
                      [sta::worst_slack -min] $slew $cap]
}

# Detailed placement of what a repair added, and a global route of the nets
# that it changed. A full search follows, since report_slews read the slews
# of before an insert_buffer until the next search of the whole graph.
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  sta::with_output_to_variable text report_worst_slack -max
}

if {[env_flag DDE_GRT_REPAIR]} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  report_state "global route"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The repairs below see the diodes' load. On run P36 a two-input gate drove
# 23 diodes, and a clock gate's enable reached 4.89 ns at ss.
if {[env_flag DDE_REPAIR_ANTENNAS]} {
  source $::env(DDE_ROOT_DIR)/flow/scripts/post_global_route.tcl
}

if {[env_flag DDE_GRT_REPAIR]} {
  # The diodes enter the database outside the resizer's incremental window,
  # and repair_design then stopped with EST-0104 (inconsistent parasitics
  # state) whatever was routed or estimated again from the global route. A
  # placement estimate clears that state.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_state "antenna repair"

  # --------------------------------------------------------------------------
  # Clock-pin slew
  # --------------------------------------------------------------------------
  # The specification limits the slew at every clock pin at typical (150 ps).
  # This stage has the slow and fast corners only. On run P36's sign-off
  # database the slow slew of a clock pin was 1.50 to 1.73 times its typical
  # slew (median 1.61, 7,029 pins), so 150 ps at typical is about 0.25 ns at
  # slow. Pins over DDE_CLOCK_SLEW_SLOW (0.22 ns, about 135 ps at typical,
  # a margin for the detailed wires) go behind buffers of their own, one per
  # cluster of DDE_CLOCK_CLUSTER_UM (100 um half-perimeter).
  source $::env(DDE_ROOT_DIR)/flow/scripts/clock_pin_split.tcl
  set clock_limit [env_value DDE_CLOCK_SLEW_SLOW 0.22]
  set cluster_um  [env_value DDE_CLOCK_CLUSTER_UM 100]
  set over [dde_clock_split::pins_over $clock_limit slow]

  # A buffer before a single load is legalized by the detailed placer, whose
  # grid must exist: without it insert_buffer crashed in the placer.
  detailed_placement
  set split [dde_clock_split::split $over sky130_fd_sc_hd__clkbuf_8 $cluster_um grt]
  legalize_and_reroute
  set left [dde_clock_split::pins_over $clock_limit slow]
  utl::info FLW 73 [format "%d clock nets split behind %d buffers; clock pins over %.3f ns at slow: %d before, %d after" \
                      [dict size $over] $split $clock_limit [llength [concat {*}[dict values $over]]] \
                      [llength [concat {*}[dict values $left]]]]
  report_state "clock-pin split"

  # --------------------------------------------------------------------------
  # Slew, capacitance and fanout
  # --------------------------------------------------------------------------
  # Nothing repaired the electrical limits after the tree, and the sign-off
  # found 4,166 pins over the slew limit at ss on run P36's final database.
  repair_design -slew_margin 10 -cap_margin 10
  legalize_and_reroute
  report_state "electrical repair"

  # --------------------------------------------------------------------------
  # Setup and hold
  # --------------------------------------------------------------------------
  # The setup margin covers part of the detailed route's detours. Every move
  # is allowed here, since no net has a detailed wire yet; on the routed
  # database rebuffering stopped with RSZ-0074.
  repair_timing -setup -repair_tns 100 -setup_margin [env_value DDE_GRT_SETUP_MARGIN 0.2] -verbose
  legalize_and_reroute
  report_state "setup repair"
  repair_timing -hold -hold_margin [env_value DDE_GRT_HOLD_MARGIN 0.05] -verbose
  legalize_and_reroute
  report_state "hold repair"

  # --------------------------------------------------------------------------
  # Antennas of the repaired nets
  # --------------------------------------------------------------------------
  if {[env_flag DDE_REPAIR_ANTENNAS]} {
    repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion
    check_placement -verbose
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    report_state "final antenna repair"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

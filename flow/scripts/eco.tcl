# ============================================================================
# eco.tcl  --  timing repair round on the routed database
# ============================================================================

set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set_thread_count $threads

set stem   [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "7_eco"}]
set output $::env(ECO_OUT)/$stem

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------
# The typical corner serves the clock-pin slew limit, which the
# specification sets at typical.
define_corners slow fast typ
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
foreach library $::env(ECO_TYP_LIBS) {
  read_liberty -corner typ $library
}

# Hold repair must use buffers, since the restricted views withdraw every
# delay cell. A delay cell in the libraries means the wrong views were given.
set delay_cells [get_lib_cells -quiet {*/*__dlygate* */*__dlymetal* */*__clkdlybuf*}]
if {[llength $delay_cells]} {
  utl::error FLW 60 "[llength $delay_cells] delay cells in the libraries, restricted views expected"
}

read_db $::env(ECO_ODB)
remove_fillers
source $::env(ECO_RC_TCL)
if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_spef -corner typ  $::env(ECO_SPEF_TYP)

# The routers of this session read none of the flow's settings, so the
# flow's layer range and adjustments are set again: signals and clocks stay
# on met1 to met4 as the requirements ask. Without the adjustments the
# detailed route of the changed nets stalled near 550 violations, most of
# them met1 shorts in the read band (run E4).
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
source $::env(ECO_GRT_TCL)

puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set block [ord::get_db_block]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------
# The global router's repair judges its own guides, and the detailed route
# left nets over the rule that the guides had kept under it (117 nets on
# run P34's route, 47 of them into SRAM inputs). Repairing them here, on the
# detailed wires and ahead of the timing changes, puts their diodes into the
# same detailed route as the rest of the ECO; a round after that route cost
# a second one that ended with 385 violations after eleven iterations (run
# P35). The margin keeps the rerouted nets under the rule.
set antenna_margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 20}]
set diode [expr {[info exists ::env(ECO_DIODE)] ? $::env(ECO_DIODE) : "sky130_fd_sc_hd__diode_2"}]
if {[check_antennas]} {
  repair_antennas $diode -ratio_margin $antenna_margin
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock-pin slew at typical
# ----------------------------------------------------------------------------
# The specification limits the slew at every clock pin at typical. The
# leaves over it hang on gated branches whose few sinks lie far apart, each
# already driven by the largest clock buffer of the list. Those sinks get a
# buffer of their own at their centre, on the same clock layers.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.140}]
set clock_buffer [expr {[info exists ::env(ECO_CLOCK_BUFFER)] ? $::env(ECO_CLOCK_BUFFER) : "sky130_fd_sc_hd__clkbuf_8"}]

proc typical_slew {pin} {
  sta::with_output_to_variable report [list report_slews -corner typ $pin]
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $report]
  if {![llength $values]} {
    utl::error FLW 67 "no slew read for [get_full_name $pin]: $report"
  }
  set worst 0.0
  foreach {whole value} $values {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc clock_pins_over {limit} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [typical_slew $pin]
    if {$slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend over [get_full_name $net] $pin
  }
  return $over
}

set split_clocks [expr {[info exists ::env(ECO_CLOCK_SPLIT)] ? $::env(ECO_CLOCK_SPLIT) : 1}]
set over [expr {$split_clocks ? [clock_pins_over $clock_slew_limit] : [dict create]}]
set clock_buffers 0
dict for {net pins} $over {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cx [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $dbu}]
  set cy [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $dbu}]
  incr clock_buffers
  insert_buffer -buffer_cell $clock_buffer -net [get_nets $net] -load_pins $pins \
    -location [list $cx $cy] -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
  set slews [lmap pin $pins { typical_slew $pin }]
  utl::info FLW 65 "[llength $pins] clock pins of $net behind eco_clkbuf_$clock_buffers, typical slew now at most [format %.3f [tcl::mathfunc::max {*}$slews]] ns"
}
if {$split_clocks} {
  set left [clock_pins_over $clock_slew_limit]
  utl::info FLW 66 "[dict size $over] clock nets split; clock pins over [format %.3f $clock_slew_limit] ns at typical: [llength [concat {*}[dict values $over]]] before, [llength [concat {*}[dict values $left]]] after (estimated)"
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout; then timing
# ----------------------------------------------------------------------------
# Nothing repaired the electrical limits after the tree: the route's diodes
# and detours left 4,193 pins over the slew limit at ss (run P34). The
# resizer estimates the new nets from their placement (EST-0027).
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design
}

# Unbuffering and rebuffering rebuild a net from the routed database's own
# guides, which stopped repair with RSZ-0074 or a crash in the global router,
# so setup repair sizes cells and swaps pins only.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05}]
set setup_moves [expr {[info exists ::env(ECO_SETUP_MOVES)] ? $::env(ECO_SETUP_MOVES) : "sizeup,swap"}]

# On run P37 the sizing and the reroute of its nets through the read band
# cost 1.45 ns of setup (probe E8 ran without it).
if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -sequence $setup_moves
}
repair_timing -hold -hold_margin $hold_margin

puts "ECO repaired, estimated"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $output.electrical.rpt

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every untouched cell is locked, so that only the new and resized ones move
# and the routing of the rest stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [inst_state $inst]} {
    dict set moved $name 1
  }
}

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 61 "[dict size $moved] cells new, resized or moved; wires of $changed nets removed"

global_route -end_incremental -allow_congestion
write_db $output.placed.odb

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
# The router's iterations are capped, so that a patch that does not
# converge ends the stage with its count in the log and the sign-off judges
# what is left.
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 40}]

proc route_changes {output} {
  global route_iterations
  detailed_route -output_drc $output.drc.rpt -verbose 1 -droute_end_iter $route_iterations \
    -drc_report_iter_step 5
  set report [open $output.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  utl::info FLW 62 "detailed route: $markers DRC markers"
  return $markers
}

set markers [route_changes $output]

# Nets that the route made longer than their guides can break the rule
# again; each round repairs them on the detailed wires and routes again.
# No round runs by default: after the ECO's route, the diodes' global route
# left guides that the detailed router refused (DRT-0352, runs E6 and P36),
# and the stage ended without a database.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $diode -ratio_margin $antenna_margin
  set markers [route_changes $output]
}
check_antennas -report_file $output.antenna.rpt
if {![design_is_routed]} {
  utl::error FLW 64 "nets left unrouted after the ECO route"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The netlist leaves out the cells that the flow's final netlist leaves out:
# taps, fill, diodes, and any cell without signal pins or a Liberty view.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    set no_logic [expr {!$signal_pins && ![llength [get_lib_cells -quiet */[$master getName]]]}]
    if {[string match {CORE_[SWA]*} [$master getType]] || [$master isFiller] || $no_logic} {
      lappend physical_only [$master getName]
    }
  }
}

write_db $output.odb
write_def $output.def
write_verilog -remove_cells $physical_only $output.v

# Markers left by the capped route are not fatal here: the sign-off's own
# routing, DRC and LVS checks judge the database that was written.
if {$markers} {
  utl::warn FLW 63 "$markers DRC markers left after the ECO route"
}

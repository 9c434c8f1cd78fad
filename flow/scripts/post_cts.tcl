# ============================================================================
# post_cts.tcl  --  SRAM clocks onto register leaves, retime, repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buffer at each clock port
# ----------------------------------------------------------------------------
# The port's driving cell (buf_2) drove the wire to the tree's root, about
# 0.22 pF, and took 1.16 ns with a 1.6 ns slew at ss. A clkbuf_8 beside the
# pin takes that wire over.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach port_name {pix_clk apb_pclk} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]

  set buffer [odb::dbInst_create $block $port_buffer clkbuf_port_$port_name]
  set tree_net [odb::dbNet_create $block clknet_port_$port_name]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 36 [format "%s buffered at (%.1f, %.1f) um" $port_name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Ungated register leaves of each clock
# ----------------------------------------------------------------------------
proc leaf_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match {sky130_fd_sc_hd__clkbuf_*} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers} continue
  if {![string match {sky130_fd_sc_hd__clkbuf_*} [[$driver getMaster] getName]]} continue
  set source [leaf_source $net]
  if {$source eq ""} continue
  lappend leaves [list $source $net {*}[$driver getLocation]]
}

# ----------------------------------------------------------------------------
# Retime against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, which only exists now.
set ::clock_tree_built 1
read_sdc $::env(DDE_SDC)
estimate_parasitics -placement
report_worst_slack -max

proc latest_clock_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

proc capture_registers {inst} {
  set registers {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend registers $load_inst
      } elseif {[$load_inst findITerm X] ne "NULL" && [[$load_inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$load_inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

# ----------------------------------------------------------------------------
# Early leaves delayed
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cts_balance.tcl]

# ----------------------------------------------------------------------------
# SRAM clock pins onto register leaves
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a clkbuf_8 of its own beside an ungated leaf
# buffer, fed from the same net, and the leaf is the one whose pin arrival
# comes nearest to the latest arrival at the SRAM's capture registers. Its
# read word then stays valid past their capture edge, and the SRAM's input
# pins see a register's insertion delay. The two pins sit at opposite
# corners of the macro, up to 570 um from the nearest leaf, so each is
# chosen for on its own and none loads a register leaf. One leaf for both
# pins drove up to 1 mm of wire and was 0.35 ns slower than its neighbours.
# Runs over 250 um get a second buffer at the pin, since a clkbuf_8 at the
# end of 700 um of wire left a 0.3 ns slew at tt. The pin's arrival is
# estimated from the leaf's input, with 0.25 ns a buffer and 0.7 ps a
# micron of wire at ss, and among equal estimates the nearer leaf wins, at
# 0.25 ps a micron.
set leaf_reach       700.0
set repeat_distance  250.0
set buffer_delay     0.25
set wire_delay       0.0007
set leaf_wire_weight 0.00025
set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set macros [dict create]
foreach entry $::dde_sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name [list $pin_name $net_name]
}

set sram_buffers 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]

  set target ""
  foreach register [capture_registers $inst] {
    set arrival [latest_clock_arrival [get_pins [$register getName]/CLK]]
    if {$arrival ne "" && ($target eq "" || $arrival > $target)} { set target $arrival }
  }
  if {$target eq ""} {
    utl::error FLW 33 "no clocked capture register found for $inst_name"
  }

  foreach pin $pins {
    lassign $pin pin_name source
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_source net x y
      if {$leaf_source ne $source} continue
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $leaf_reach} continue
      set driver ""
      foreach leaf_iterm [$net getITerms] {
        if {[$leaf_iterm isOutputSignal]} { set driver [$leaf_iterm getInst] }
      }
      set arrival [latest_clock_arrival [get_pins [$driver getName]/A]]
      if {$arrival eq ""} continue
      set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
      if {$distance > $repeat_distance} { set estimate [expr {$estimate + $buffer_delay}] }
      set score [expr {abs($estimate - $target) + $leaf_wire_weight * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $driver $distance $estimate]
      }
    }
    if {$best eq ""} {
      utl::error FLW 31 "no ungated leaf of $source within $leaf_reach um of $inst_name/$pin_name"
    }

    lassign $best score driver distance estimate
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_buffers]
    set sram_net [odb::dbNet_create $block clknet_sram_$sram_buffers]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $sram_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # A second buffer outside the macro edge at the pin, on long runs
    if {$distance > $repeat_distance} {
      set repeater [odb::dbInst_create $block $sram_buffer clkbuf_sram_${sram_buffers}_pin]
      set pin_net [odb::dbNet_create $block clknet_sram_${sram_buffers}_pin]
      $pin_net setSigType CLOCK
      [$repeater findITerm A] connect $sram_net
      [$repeater findITerm X] connect $pin_net
      set sram_net $pin_net
      set box [$inst getBBox]
      set width [$sram_buffer getWidth]
      set height [$sram_buffer getHeight]
      set x $pin_x
      set y $pin_y
      if {abs($pin_x - [$box xMin]) < $dbu} { set x [expr {[$box xMin] - $width - $dbu}] }
      if {abs($pin_x - [$box xMax]) < $dbu} { set x [expr {[$box xMax] + $dbu}] }
      if {abs($pin_y - [$box yMin]) < $dbu} { set y [expr {[$box yMin] - $height - $dbu}] }
      if {abs($pin_y - [$box yMax]) < $dbu} { set y [expr {[$box yMax] + $dbu}] }
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      }
    $iterm connect $sram_net
    incr sram_buffers
    utl::info FLW 32 [format "%s/%s clocks beside %s, %.1f um away, estimated at %.2f ns against capture at %.2f ns" \
      $inst_name $pin_name [$driver getName] $distance $estimate $target]
  }
}

# Measured arrivals at the SRAM clock pins
estimate_parasitics -placement
report_worst_slack -max
foreach entry $::dde_sram_clock_pins {
  lassign $entry inst_name pin_name
  utl::info FLW 37 [format "%s/%s arrives at %.2f ns" $inst_name $pin_name \
    [latest_clock_arrival [get_pins $inst_name/$pin_name]]]
}

write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup repair is bounded in iterations, because an endpoint that sizing and
# buffering cannot reach held the unbounded repair for over ten minutes in
# one run. Hold is repaired after it, at the flow's margin.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 800 \
  -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

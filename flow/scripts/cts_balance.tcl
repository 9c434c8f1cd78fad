# ============================================================================
# cts_balance.tcl  --  delay early clock branches toward the latest
# ============================================================================

# The tree builder balances the gated branches against the root tree only
# coarsely, and its H-tree around the macros leaves some leaves 0.9 ns
# ahead of others. Each round walks every clock tree from its port and
# puts one clkbuf_2 ahead of the highest tree cell (buffer or clock gate)
# whose registers all arrive more than the window ahead of the target, so
# a whole early branch is delayed by one buffer and not leaf by leaf.
# Timing is updated between rounds, so the measured arrival decides. The
# target is each clock's 97th percentile, so a few slow leaves do not set
# it. Sourced from post_cts.tcl once the tree is propagated.

set balance_window    0.20
set balance_quantile  0.97
set balance_rounds    14
set balance_master    [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Latest register arrival below each tree cell, by depth-first walk
proc branch_latest {net} {
  global branch_arrival register_times register_arrival
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set time   ""
    if {[$master isBlock]} continue
    if {[$master findMTerm SCD] ne "NULL"} {
      set time [latest_clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$time ne ""} {
        lappend register_times $time
        dict set register_arrival $iterm $time
      }
    } elseif {[string match {sky130_fd_sc_hd__clkbuf_*} [$master getName]] ||
              [$master findMTerm GCLK] ne "NULL"} {
      set output [tree_output $inst]
      if {$output eq "NULL"} continue
      set time [branch_latest $output]
      if {$time ne ""} { dict set branch_arrival [$inst getName] [list $iterm $time] }
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  return $latest
}

# Highest early tree cells below a net. Registers that hang on a net
# beside tree cells are delayed as one group behind a buffer of their own.
proc early_branches {net limit} {
  global branch_arrival register_arrival
  set early {}
  set registers {}
  set registers_latest ""
  set cells 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $register_arrival $iterm]} {
      set time [dict get $register_arrival $iterm]
      lappend registers $iterm
      if {$registers_latest eq "" || $time > $registers_latest} { set registers_latest $time }
      continue
    }
    if {![dict exists $branch_arrival $name]} continue
    incr cells
    lassign [dict get $branch_arrival $name] input time
    if {$time < $limit} {
      lappend early [list $input]
    } else {
      lappend early {*}[early_branches [tree_output $inst] $limit]
    }
  }
  if {$cells && [llength $registers] && $registers_latest < $limit} {
    lappend early $registers
  }
  return $early
}

set block [ord::get_db_block]
set padding 0

for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max

  set inserted 0
  set summary {}
  foreach port_name {pix_clk apb_pclk} {
    set root [[$block findBTerm $port_name] getNet]
    set ::branch_arrival [dict create]
    set ::register_times {}
    set ::register_arrival [dict create]
    branch_latest $root
    set sorted [lsort -real $::register_times]
    set target [lindex $sorted [expr {int($balance_quantile * ([llength $sorted] - 1))}]]
    lappend summary [format "%s %.2f to %.2f ns, target %.2f" $port_name [lindex $sorted 0] \
      [lindex $sorted end] $target]

    foreach loads [early_branches $root [expr {$target - $balance_window}]] {
      set first [lindex $loads 0]
      set upstream [$first getNet]
      set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$padding]
      set net [odb::dbNet_create $block clknet_balance_$padding]
      incr padding
      incr inserted
      $net setSigType CLOCK
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $net
      lassign [[$first getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 38 "balance round $round: [join $summary {, }], $inserted buffers added"
  if {!$inserted} break
}
utl::info FLW 39 "$padding balance buffers in all"

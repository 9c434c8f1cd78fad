# ============================================================================
# clock_pin_split.tcl  --  clusters of far clock pins behind buffers of their own
# ============================================================================

# The specification limits the slew at every clock pin at typical (150 ps).
# On run P36 the pins over it hung on gated leaves whose few sinks lie far
# apart (up to 465 um), each already driven by the largest clock buffer of
# the list. A buffer at the centre of all of a leaf's pins leaves its wires
# as long as before, so the pins over the limit are grouped into clusters
# no wider than a half-perimeter of DDE_CLOCK_CLUSTER_UM, and each cluster
# gets a buffer at its centre.
#
# Procedures only; the caller gives the corner, the limit and the buffer.

namespace eval dde_clock_split {}

proc dde_clock_split::pin_slew {pin corner} {
  sta::with_output_to_variable text [list report_slews -corner $corner $pin]
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
  if {![llength $values]} {
    utl::error FLW 72 "no slew read for [get_full_name $pin]: $text"
  }
  set worst 0.0
  foreach {whole value} $values { set worst [expr {max($worst, $value)}] }
  return $worst
}

# Register clock pins over the limit, by net.
proc dde_clock_split::pins_over {limit corner} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[pin_slew $pin $corner] <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend over [get_full_name $net] $pin
  }
  return $over
}

proc dde_clock_split::pin_point {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Agglomerative clusters: the two clusters whose merged box is smallest are
# merged while that box's half-perimeter stays within the limit (in DBU).
proc dde_clock_split::clusters {pins limit} {
  set groups {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend groups [list [list $pin] $x $y $x $y]
  }
  while {[llength $groups] > 1} {
    set best -1
    set best_size 0
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $groups $i] pa ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $groups $j] pb bx0 by0 bx1 by1
        set size [expr {max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)}]
        if {$size > $limit} continue
        if {$best < 0 || $size < $best_size} {
          set best [list $i $j]
          set best_size $size
        }
      }
    }
    if {$best < 0} break
    lassign $best i j
    lassign [lindex $groups $i] pa ax0 ay0 ax1 ay1
    lassign [lindex $groups $j] pb bx0 by0 bx1 by1
    set merged [list [concat $pa $pb] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                  [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  return [lmap group $groups { lindex $group 0 }]
}

# Puts each cluster of the pins over the limit behind a buffer at its centre
# and returns the number of buffers.
proc dde_clock_split::split {over buffer cluster_um prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {net pins} $over {
    foreach group [clusters $pins [expr {round($cluster_um * $dbu)}]] {
      set xs {}
      set ys {}
      foreach pin $group {
        lassign [pin_point $pin] x y
        lappend xs $x
        lappend ys $y
      }
      set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      incr count
      insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $group \
        -location [list $cx $cy] -buffer_name ${prefix}_clkbuf_$count -net_name ${prefix}_clknet_$count
    }
  }
  return $count
}

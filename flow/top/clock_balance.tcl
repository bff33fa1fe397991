# =============================================================================
# clock_balance.tcl
# Balance of the clk_core groups against the partitions
# =============================================================================

# Each partition reaches its own clk_core registers some 70 ps after its pin
# (its views' clock tree paths), so the top's registers and SRAMs must be
# clocked that much after the partition pins. Every group is brought to the
# latest one at SS by buffers in series at its root until all are within the
# tolerance, since one BUFx4 moves a group by about 24 ps. A stage that must
# route the new buffers defines balance_edit_begin and balance_edit_end.

set balance_roots  {output clk_core_output_root bar clk_core_bar_root arm clk_core_arm_root}
set balance_buffer BUFx4_ASAP7_75t_L

# Mean rising arrival over pins, for each scene: {scene ps}
proc mean_arrival {pins} {
  set sums {}
  foreach pin $pins {
    dict for {scene time} [rising_arrival $pin] {
      dict lappend sums $scene $time
    }
  }
  set result {}
  dict for {scene times} $sums {
    dict set result $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $result
}

# Register clock pins below each group root, through the tree's buffers:
# {instance group}
proc balance_membership {} {
  set block [ord::get_db_block]
  set found {}
  dict for {group root} $::balance_roots {
    set nets [list [[[$block findInst $root] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {![$master isBlock]} {
          dict set found [$inst getName] $group
        }
      }
    }
  }
  return $found
}

# The SS arrival of each group at its registers: {root ps}
proc balance_arrivals {parasitics} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics $parasitics
  }
  sta::worst_slack_cmd max
  set found {}
  set lanes [mean_arrival $::balance_lane_pins]
  dict set found clk_core_lanes_root [expr {[dict get $lanes slow] + [dict get $::balance_internal slow]}]
  lassign [::clock_arrival::measure clk_core] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $::balance_group_of [$inst getName]]} continue
    dict lappend sums [dict get $::balance_group_of [$inst getName]] [sta::time_sta_ui [dict get $corners slow]]
  }
  dict for {group times} $sums {
    dict set found [dict get $::balance_roots $group] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  utl::info FLW 846 "clk_core registers at SS: [join [lmap {root time} $found { format {%s %.1f} $root $time }] {, }] ps"
  return $found
}

# Removes one buffer by hand. remove_buffers with a name that matches nothing
# strips every buffer, the clock tree too.
proc balance_take_back {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Brings every group within tolerance ps of the latest. Buffer names carry
# the tag, so that two stages don't clash. Returns the spread in ps.
proc balance_setup {} {
  set ::balance_lane_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "egret_lane"} {
      lappend ::balance_lane_pins [get_pins [$inst getName]/clk_core]
    }
  }
  set ::balance_internal [partition_insertion clk_core]
  set ::balance_group_of [balance_membership]
  set_propagated_clock [all_clocks]
}

# Spread of the groups at SS in ps, without changing anything. "extracted"
# keeps the parasitics that the timer holds.
proc balance_spread {parasitics} {
  balance_setup
  set arrivals [balance_arrivals $parasitics]
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

proc balance_clk_core {parasitics tolerance tag} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  balance_setup

  set settled {}
  set last_buffer {}
  set arrivals [balance_arrivals $parasitics]
  for {set round 0} {$round < 10} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early {}
    dict for {root time} $arrivals {
      if {$latest - $time > $tolerance && $root ni $settled} {
        lappend early $root
      }
    }
    if {![llength $early]} break

    # A group far behind gets several buffers in one round, one for each
    # 30 ps of its gap, so that a short branch catches up in a few rounds
    balance_edit_begin
    foreach root $early {
      set count [expr {max(1, int(($latest - [dict get $arrivals $root]) / 30.0))}]
      lassign [[$block findInst $root] getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        set input [get_pins $root/A]
        insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects $input] -load_pins $input \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name ${root}_${tag}_${round}_$step -net_name ${root}_${tag}_net_${round}_$step
      }
      # The tool appends a number to the name it is given, so the buffer is
      # found as the driver of the root's input
      foreach iterm [[[[$block findInst $root] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set last_buffer $root [[$iterm getInst] getName]
        }
      }
    }
    balance_edit_end
    set previous $arrivals
    set arrivals [balance_arrivals $parasitics]

    # A step past the latest group that leaves a larger gap is taken back
    set taken_back {}
    foreach root $early {
      set before [expr {$latest - [dict get $previous $root]}]
      set after  [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [dict get $arrivals $root]}]
      if {$after < 0 && abs($after) > abs($before)} {
        lappend taken_back $root
      }
    }
    if {[llength $taken_back]} {
      balance_edit_begin
      foreach root $taken_back {
        balance_take_back [dict get $last_buffer $root]
        lappend settled $root
      }
      balance_edit_end
      set arrivals [balance_arrivals $parasitics]
    }
  }
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

# One step on the routed tree: each group more than tolerance ps ahead of the
# latest gets one buffer for each 27 ps of its gap (a BUFx4 at SS), without
# measuring again. A buffer put in a routed net leaves that net without its
# extracted parasitics until it is routed, so a second measurement here
# would mislead. Returns the number of buffers.
proc balance_once {tolerance tag} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  balance_setup
  set arrivals [balance_arrivals extracted]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {root time} $arrivals {
    set gap [expr {$latest - $time}]
    if {$gap <= $tolerance} continue
    set count [expr {max(1, round($gap / 27.0))}]
    lassign [[$block findInst $root] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set input [get_pins $root/A]
      insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${root}_${tag}_$step -net_name ${root}_${tag}_net_$step
      incr added
    }
    utl::info FLW 855 [format "%s %.1f ps ahead of the latest group: %d buffers" $root $gap $count]
  }
  return $added
}

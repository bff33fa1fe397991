# =============================================================================
# clock_branches.tcl
# The clk_core tree of one top stage, net by net: arrival at the slow corner,
# wire delay, length by layer and detour
# =============================================================================

# Run from the repository with the top's environment (TOP_BUILD, TOP_THREADS,
# TOP_LANE_VIEWS, TOP_VT, TOP_DONT_USE) and TOP_STAGE, for example:
#   TOP_STAGE=8_cts ... openroad -exit scripts/clock_branches.tcl
# Writes reports/clock_branches.TOP_STAGE.tsv under TOP_BUILD. Parasitics are
# those of the stage: placement estimate before global routing, the global
# routes' estimate after it, extraction after detailed routing. Lengths come
# from the global routes' guides at global routing and from the wires after
# detailed routing.

source [file join [file dirname [info script]] .. flow top common.tcl]
source [file join [file dirname [info script]] .. flow top corners.tcl]

set stage $::env(TOP_STAGE)
load_fast_corner
open_stage $stage
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $stage]
sta::worst_slack_cmd max
puts "Parasitics $parasitics"

set block [ord::get_db_block]
set units [$block getDefUnits]

# Slow-corner rising arrival at each pin of a net, ps: {iterm time}
proc slow_arrivals {net} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set times [rising_arrival $pin]
    if {[dict exists $times slow]} {
      dict set found [sta::sta_to_db_pin $pin] [format %.1f [dict get $times slow]]
    }
  }
  return $found
}

proc arrival_of {arrivals iterm} {
  if {[dict exists $arrivals $iterm]} {
    return [dict get $arrivals $iterm]
  }
  return "-"
}

# Length of a net's wire per layer, um: detailed wires where there are any,
# else the global route's guides
proc layer_lengths {net} {
  set units [[ord::get_db_block] getDefUnits]
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # Opcodes of odb's wire decoder: PATH 0, JUNCTION 1, SHORT 2, VWIRE 3,
    # POINT 4, POINT_EXT 5, VIA 6, TECH_VIA 7, RECT 8, ITERM 9, BTERM 10,
    # RULE 11, END_DECODE 12
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == 12} break
      if {$op <= 3} {
        set previous {}
      } elseif {$op == 4 || $op == 5} {
        set point [$decoder getPoint]
        set layer [[$decoder getLayer] getName]
        if {[llength $previous]} {
          set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer $step
        }
        set previous [lrange $point 0 1]
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      # A guide is a row of gcells along the layer: its length is the long
      # side less one gcell
      set step [expr {max($dx, $dy) - min($dx, $dy)}]
      dict incr lengths [[$guide getLayer] getName] $step
    }
  }
  set total 0
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    set um [expr {double([dict get $lengths $layer]) / $units}]
    set total [expr {$total + $um}]
    if {$um > 0.05} {
      lappend text [format %s:%.1f $layer $um]
    }
  }
  return [list [format %.1f $total] [join $text " "]]
}

# Half perimeter of the net's pins, um
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_block] getDefUnits]
  return [format %.1f [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]]
}

# The branch a net belongs to: the named root above it
proc branch_of {chain} {
  foreach name [lreverse $chain] {
    foreach {pattern label} {
      clk_core_lanes_pair_* pair clk_core_lanes_half_* half clk_core_lanes_root lanes
      clk_core_output_root output clk_core_bar_root bar clk_core_arm_root arm
      clk_core_trunk_* trunk
    } {
      if {[string match $pattern $name]} {
        return $label
      }
    }
  }
  return mux
}

# Walk the tree from the test clock mux, through buffers and inverters
set mux ""
foreach name {u_clock_mux_core/u_mux u_clock_mux_core.u_mux} {
  if {[$block findInst $name] ne "NULL"} {
    set mux [$block findInst $name]
  }
}
if {$mux eq ""} {
  error "no clk_core test clock mux"
}

set out [open $build/reports/clock_branches.$stage.tsv w]
puts $out "# clk_core tree at $stage, slow corner, parasitics $parasitics; written by scripts/clock_branches.tcl"
puts $out [join {branch net driver cell sinks driver_out_ps first_sink_ps last_sink_ps wire_ps hpwl_um length_um layers detour sink_kinds} \t]
set queue [list [list [$mux findITerm Y] {}]]
set sink_rows {}
while {[llength $queue]} {
  lassign [lindex $queue 0] driver chain
  set queue [lrange $queue 1 end]
  set net [$driver getNet]
  if {$net eq "NULL"} continue
  set inst [$driver getInst]
  set chain [concat $chain [list [$inst getName]]]
  set arrivals [slow_arrivals $net]
  set out_time [arrival_of $arrivals $driver]
  set times {}
  set kinds {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr count
    set sink [$iterm getInst]
    set master [$sink getMaster]
    set time [arrival_of $arrivals $iterm]
    if {$time ne "-"} {
      lappend times $time
    }
    if {[$master getName] eq "egret_lane"} {
      dict incr kinds partition
      lappend sink_rows [list partition [$sink getName]/[[$iterm getMTerm] getName] $time [branch_of $chain]]
    } elseif {[$master isBlock]} {
      dict incr kinds sram
      lappend sink_rows [list sram [$sink getName]/[[$iterm getMTerm] getName] $time [branch_of $chain]]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      dict incr kinds buffer
      lappend queue [list [$sink findITerm Y] $chain]
    } else {
      dict incr kinds register
      lappend sink_rows [list register [$sink getName] $time [branch_of $chain]]
    }
  }
  lassign [layer_lengths $net] length layers
  set hpwl [net_hpwl $net]
  set first [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : "-"}]
  set last  [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : "-"}]
  set wire  [expr {$out_time ne "-" && $last ne "-" ? [format %.1f [expr {$last - $out_time}]] : "-"}]
  set detour [expr {$hpwl > 0 && $length > 0 ? [format %.2f [expr {$length / $hpwl}]] : "-"}]
  puts $out [join [list [branch_of $chain] [$net getName] [$inst getName] [[$inst getMaster] getName] $count \
    $out_time $first $last $wire $hpwl $length $layers $detour \
    [join [lmap {kind n} $kinds { format %s:%d $kind $n }] " "]] \t]
}
puts $out ""
puts $out "# sinks"
puts $out [join {kind sink arrival_ps branch} \t]
foreach row $sink_rows {
  puts $out [join $row \t]
}
close $out
utl::info FLW 890 "clock branches of $stage written"

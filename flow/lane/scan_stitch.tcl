# =============================================================================
# scan_stitch.tcl
# Scan chains by clock tree, ordered by location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place

set block [ord::get_db_block]

# =============================================================================
# Clock tree of each scan flop
# =============================================================================

# Walks back from a pin through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Drives its D from a port or from a register of another tree: the first stage
# of a synchronizer, or an input register. No chain may end on one.
proc takes_outside_data {inst root} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential]} {
      set clock [$source findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_root $clock] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set iterm [$source findITerm A]
  }
  return 0
}

set roots {rclk clk_core}
array set members {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  set chain [lsearch -exact $roots $root]
  if {$chain < 0} {
    utl::error FLW 930 "scan flop [$inst getName] is on no clock tree of the lane ($root)"
  }
  lappend members($chain) $inst
}

# =============================================================================
# Order
# =============================================================================

# Columns of a serpentine over the chain's flops, west to east, starting
# downward from the north so that an even count ends at the north again
proc serpentine {insts} {
  if {![llength $insts]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]

  # Column width that balances the jog across a column against the step along it
  set column [expr {sqrt(3.0 * $width * $height / [llength $insts])}]
  set columns [expr {max(2, 2 * int(round($width / $column / 2.0)))}]

  set keyed {}
  foreach inst $insts x $xs y $ys {
    set index [expr {min($columns - 1, int(($x - $x0) * $columns / ($width + 1)))}]
    set along [expr {$index % 2 ? $y - $y0 : $y1 - $y}]
    lappend keyed [list [expr {wide($index) * 100000000 + $along}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

# =============================================================================
# Stitch
# =============================================================================

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach chain {0 1} {
  set root [lindex $roots $chain]
  set falling {}
  set rising {}
  foreach inst $members($chain) {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }

  # Falling-edge flops shift first. Behind a rising-edge flop one would take that
  # flop's new bit in the same cycle, and the bit it had captured would be lost.
  set order [concat [serpentine $falling] [serpentine $rising]]

  # Keep a synchronizer's first stage or an input register off the chain's end
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![takes_outside_data [lindex $order $i] $root]} break
  }
  if {$i < 0} {
    utl::error FLW 931 "chain $chain has no flop that may end it"
  }
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set length 0.0
  lassign [pin_centre $scan_in] px py
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    lassign [$inst getLocation] x y
    set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }

  # The RTL ties the scan outputs low: the tie goes, the last flop drives the port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$tie_net getITerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }
  lassign [pin_centre $scan_out] x y
  set length [expr {($length + abs($x - $px) + abs($y - $py)) / 1000.0}]

  utl::info FLW 932 [format "chain %d on %s: %d flops (%d falling edge), %.0f um of Manhattan wire" \
    $chain $root [llength $order] [llength $falling] $length]
}

save_stage 6_scan_stitch

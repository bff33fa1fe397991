# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching helpers
# =============================================================================

# =============================================================================
# Swap
# =============================================================================

# DFFHQN becomes SDFH and DFFLQN becomes SDFL, in the same drive and flavour.
# The reset synchronizers' DFFASRHQN have no scan twin and stay as they are.
# Every scan enable joins scan_enable now; SI is joined when the chains are
# stitched after global placement. A placed flop keeps its place.
proc swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_enable] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  array set swapped {}
  foreach inst $flops {
    set name [$inst getName]
    regsub {^DFF([HL])QN(x[0-9])_} [[$inst getMaster] getName] {SDF\1\2_} twin
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW [dict get {lane 920 top 821} $::level] "no scan twin $twin for $name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped($twin)
  }

  global_connect

  # Count of each twin, then any register left out of the chains
  foreach twin [lsort [array names swapped]] {
    utl::info FLW [dict get {lane 921 top 822} $::level] [format "%-24s %6d" $twin $swapped($twin)]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
      utl::info FLW [dict get {lane 922 top 823} $::level] "not a scan flop: [$inst getName] ([$master getName])"
    }
  }
}

# =============================================================================
# Order
# =============================================================================

# Falling-edge flops apart from rising-edge ones: {falling rising}
proc split_by_edge {insts} {
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [list $falling $rising]
}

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
  set width  [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]

  # Column width that balances the jog across a column against the step along it
  set column  [expr {sqrt(3.0 * $width * $height / [llength $insts])}]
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

# Keeps a synchronizer's first stage or an input register off the chain's
# end: the last flop that the level's takes_outside_data clears moves there
proc choose_chain_end {chain order root} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![takes_outside_data [lindex $order $i] $root]} break
  }
  if {$i < 0} {
    utl::error FLW [dict get {lane 931 top 825} $::level] "chain $chain has no flop that may end it"
  }
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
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

# Links the flops in order from scan_in to scan_out of one chain. The net
# that held scan_out goes to the given command. Returns the chain's
# Manhattan length in um.
proc stitch_chain {chain order release} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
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

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL"} {
    $release $tie_net
  }
  lassign [pin_centre $scan_out] x y
  return [expr {($length + abs($x - $px) + abs($y - $py)) / 1000.0}]
}

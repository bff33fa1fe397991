# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# Runs as 4_scan_swap after the grid, or as 6_scan_stitch after global placement
set stage $::env(TOP_STAGE)
set inputs {4_scan_swap 3_pdn 6_scan_stitch 5_global_place}
if {![dict exists $inputs $stage]} {
  utl::error FLW 820 "scan.tcl runs as 4_scan_swap or 6_scan_stitch, not $stage"
}
open_stage [dict get $inputs $stage]

set db    [ord::get_db]
set block [ord::get_db_block]

# The top's own chains, by the test clock mux at the root of their tree
set chains {
  16 u_clock_mux_core
  17 u_clock_mux_core
  18 u_clock_mux_core
  19 u_clock_mux_pclk
}

# =============================================================================
# Swap
# =============================================================================

# DFFHQN becomes SDFH and DFFLQN becomes SDFL, in the same drive and flavour.
# The reset synchronizers' DFFASRHQN have no scan twin and stay as they are.
# Every scan enable joins scan_enable now; SI is joined when the chains are
# stitched after global placement. A flop placed in the floorplan keeps its
# place; the floorplan left room for the scan twin's width.
proc swap_flops {} {
  global db block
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
      utl::error FLW 821 "no scan twin $twin for $name"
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

  foreach twin [lsort [array names swapped]] {
    utl::info FLW 822 [format "%-24s %6d" $twin $swapped($twin)]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
      utl::info FLW 823 "not a scan flop: [$inst getName] ([$master getName])"
    }
  }
}

# =============================================================================
# Clock tree of each scan flop
# =============================================================================

# The driver of a net: an instance terminal, or "" for a port or no driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a clock pin through buffers and inverters to the test clock
# mux at the root of its tree
proc clock_mux {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(u_clock_mux_\w+)[/.]u_mux$} [$inst getName] -> mux]} {
      return $mux
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Takes D from a port, a macro or a register of another tree: the first stage
# of a synchronizer or a capture register. No chain may end on one.
proc takes_outside_data {inst mux} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[$master isSequential]} {
      set clock [$source findITerm CLK]
      return [expr {$clock eq "NULL" || [clock_mux $clock] ne $mux}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set iterm [$source findITerm A]
  }
  return 0
}

# =============================================================================
# Order
# =============================================================================

# Columns of a serpentine over the flops, west to east, starting downward from
# the north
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

# Removes a net that only its driver holds, and walks back through buffers
# and ties that drive nothing else. A net left behind with a port's name would
# drive that port in the written netlist.
proc remove_dead_drivers {net} {
  set removed {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} break
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set net [$input getNet]
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength $removed]} {
    utl::info FLW 827 "removed the scan output tie cells [join $removed {, }]"
  }
}

proc stitch_chains {} {
  global block chains

  array set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set mux [clock_mux [$inst findITerm CLK]]
    if {$mux ni {u_clock_mux_core u_clock_mux_pclk}} {
      utl::error FLW 824 "scan flop [$inst getName] is on no top clock tree ($mux)"
    }
    lappend members($mux) $inst
  }

  # Falling-edge flops shift first, then one serpentine cut into equal chains
  set orders {}
  foreach mux {u_clock_mux_core u_clock_mux_pclk} {
    set falling {}
    set rising {}
    foreach inst $members($mux) {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set flops [concat [serpentine $falling] [serpentine $rising]]
    set own   [dict keys [dict filter $chains value $mux]]
    set size  [expr {([llength $flops] + [llength $own] - 1) / [llength $own]}]
    set first 0
    foreach chain $own {
      dict set orders $chain [lrange $flops $first [expr {$first + $size - 1}]]
      incr first $size
    }
  }

  dict for {chain order} $orders {
    set mux [dict get $chains $chain]

    # Keep a synchronizer's first stage or a capture register off the chain's end
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![takes_outside_data [lindex $order $i] $mux]} break
    }
    if {$i < 0} {
      utl::error FLW 825 "chain $chain has no flop that may end it"
    }
    if {$i != $last} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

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

    # The RTL ties the scan output low through a buffer. The last flop takes the
    # port, and the buffer and tie go with their nets.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL"} {
      remove_dead_drivers $tie_net
    }
    lassign [pin_centre $scan_out] x y
    set length [expr {($length + abs($x - $px) + abs($y - $py)) / 1000.0}]

    utl::info FLW 826 [format "chain %d on the %s tree: %d flops, %.0f um of Manhattan wire" \
      $chain [string map {u_clock_mux_ ""} $mux] [llength $order] $length]
  }
}

# =============================================================================
# Stage
# =============================================================================

if {$stage eq "4_scan_swap"} {
  swap_flops
} else {
  stitch_chains
  set faults [scan_output_faults]
  if {[llength $faults]} {
    utl::error FLW 828 "scan outputs: [join $faults {; }]"
  }
}
save_stage $stage

# =============================================================================
# scan_stitch.tcl
# Scan chains by clock tree, ordered by location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $repository/flow/common/scan.tcl

open_stage 5_global_place

set block [ord::get_db_block]

# =============================================================================
# Clock tree of each scan flop
# =============================================================================

# What drives a net: {port name} for an input port, {cell iterm} for the
# last cell output on it, or {none}
proc net_source {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    return none
  }
  return [list cell $driver]
}

# Walks back from a pin through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_source [$iterm getNet]] kind source
    if {$kind ne "cell"} {
      return [expr {$kind eq "port" ? $source : ""}]
    }
    set inst [$source getInst]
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
    lassign [net_source [$iterm getNet]] kind driver
    if {$kind ne "cell"} {
      return [expr {$kind eq "port"}]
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
# Stitch
# =============================================================================

# The RTL ties the scan outputs low: the tie goes, the last flop drives the port
proc remove_scan_tie {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

foreach chain {0 1} {
  set root [lindex $roots $chain]
  lassign [split_by_edge $members($chain)] falling rising

  # Falling-edge flops shift first. Behind a rising-edge flop one would take that
  # flop's new bit in the same cycle, and the bit it had captured would be lost.
  set order [concat [serpentine $falling] [serpentine $rising]]
  set order [choose_chain_end $chain $order $root]
  set length [stitch_chain $chain $order remove_scan_tie]

  utl::info FLW 932 [format "chain %d on %s: %d flops (%d falling edge), %.0f um of Manhattan wire" \
    $chain $root [llength $order] [llength $falling] $length]
}

save_stage 6_scan_stitch

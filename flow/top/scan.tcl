# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $repository/flow/common/scan.tcl

# Runs as 4_scan_swap after the grid, or as 6_scan_stitch after global placement
set stage $::env(TOP_STAGE)
set inputs {4_scan_swap 3_pdn 6_scan_stitch 5_global_place}
if {![dict exists $inputs $stage]} {
  utl::error FLW 820 "scan.tcl runs as 4_scan_swap or 6_scan_stitch, not $stage"
}
open_stage [dict get $inputs $stage]

set block [ord::get_db_block]

# The top's own chains, by the test clock mux at the root of their tree
set chains {
  16 u_clock_mux_core
  17 u_clock_mux_core
  18 u_clock_mux_core
  19 u_clock_mux_pclk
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
# Stitch
# =============================================================================

# A scan output's tie cells go once the chain drives the port
proc release_scan_tie {net} {
  set removed [remove_dead_drivers $net]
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
    lassign [split_by_edge $members($mux)] falling rising
    set flops [concat [serpentine $falling] [serpentine $rising]]
    set own   [dict keys [dict filter $chains value $mux]]
    set size  [expr {([llength $flops] + [llength $own] - 1) / [llength $own]}]
    set first 0
    foreach chain $own {
      dict set orders $chain [lrange $flops $first [expr {$first + $size - 1}]]
      incr first $size
    }
  }

  # Keep a synchronizer's first stage or a capture register off each chain's
  # end. The RTL ties the scan output low through a buffer: the last flop
  # takes the port, and the buffer and tie go with their nets.
  dict for {chain order} $orders {
    set mux    [dict get $chains $chain]
    set order  [choose_chain_end $chain $order $mux]
    set length [stitch_chain $chain $order release_scan_tie]
    utl::info FLW 826 [format "chain %d on the %s tree: %d flops, %.0f um of Manhattan wire" \
      $chain [string map {u_clock_mux_ ""} $mux] [llength $order] $length]
  }
}

# =============================================================================
# Stage
# =============================================================================

# A flop placed in the floorplan keeps its place; the floorplan left room for
# the scan twin's width
if {$stage eq "4_scan_swap"} {
  swap_scan_flops
} else {
  stitch_chains
  set faults [scan_output_faults]
  if {[llength $faults]} {
    utl::error FLW 828 "scan outputs: [join $faults {; }]"
  }
}
save_stage $stage

# =============================================================================
# common.tcl
# Libraries, constraints and shared settings for top stages
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set level      top
set design     egret_cdr
set build      $::env(TOP_BUILD)
set views      $::env(TOP_LANE_VIEWS)
set platform   $::env(FLOW_HOME)/platforms/asap7
set threads    $::env(TOP_THREADS)

source $repository/flow/common/stage.tcl

# =============================================================================
# Libraries at the slow corner
# =============================================================================

read_kit $::env(TOP_VT) SS

# The SRAM has a typical view only. The partition's views are written from
# its placed database.
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $views/egret_lane.lef
read_liberty $views/egret_lane_slow.lib

# The first threshold flavour gives taps, ties and the flops
set primary_tag [string map {VT {}} [lindex $::env(TOP_VT) 0]]

# =============================================================================
# Stage helpers
# =============================================================================

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  source $::platform/setRC.tcl
  set_dont_use $::env(TOP_DONT_USE)

  # The platform gives M8 and M9 no resistance, which stops the drop analysis
  # on the top's grid. The resistances come from the extraction rules and the
  # capacitance from M7.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
}

# Centre of a pin's shapes, or of its cell where it has none, in dbu
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The histogram SRAM of one lane
proc find_sram {index} {
  set block [ord::get_db_block]
  foreach name [list u_hist_ram$index/u_macro u_hist_ram$index.u_macro] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 802 "no SRAM instance for lane $index"
}

# Every scan_out port has exactly one driver: a cell or a partition pin. A
# net that carries the port's name without being the port's net drives the
# port as well in the written netlist, so its drivers count too.
proc scan_output_faults {} {
  set block [ord::get_db_block]
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} continue
    set nets [list [$bterm getNet]]
    set namesake [$block findNet $name]
    if {$namesake ne "NULL" && $namesake ne [lindex $nets 0]} {
      lappend nets $namesake
    }
    set drivers 0
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "INPUT"} {
          incr drivers
        }
      }
    }
    if {$drivers != 1} {
      lappend faults "$name has $drivers drivers"
    }
  }
  return $faults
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
  return $removed
}

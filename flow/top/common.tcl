# =============================================================================
# common.tcl
# Libraries, constraints and shared settings for top stages
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set build      $::env(TOP_BUILD)
set views      $::env(TOP_LANE_VIEWS)
set platform   $::env(FLOW_HOME)/platforms/asap7
set threads    $::env(TOP_THREADS)

set_thread_count $threads
set started [clock milliseconds]

# =============================================================================
# Libraries at the slow corner
# =============================================================================

source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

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

proc save_stage {name} {
  global build started
  write_db $build/$name.odb.partial
  file rename -force $build/$name.odb.partial $build/$name.odb
  utl::info FLW 803 [format "%s written after %.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Reads a mode's SDC. Any warning (an object not found) or error stops the stage.
proc read_constraints {mode} {
  global repository
  set file $repository/sdc/egret_cdr_$mode.sdc
  utl::teeStringBegin
  set failed [catch {source $file} message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $text]
  if {$failed || $warnings} {
    utl::error FLW 801 "$file: $warnings warnings while reading constraints. $message"
  }
}

proc is_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
      return 1
    }
  }
  return 0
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

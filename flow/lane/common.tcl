# =============================================================================
# common.tcl
# Libraries, constraints and shared settings for lane stages
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set build      $::env(LANE_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7
set threads    $::env(LANE_THREADS)

set_thread_count $threads
set started [clock milliseconds]

# =============================================================================
# Libraries at the slow corner
# =============================================================================

source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LANE_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The first threshold flavour gives taps, ties and the flops
set primary_tag [string map {VT {}} [lindex $::env(LANE_VT) 0]]

# =============================================================================
# Floorplan figures shared by the pins and the grid
# =============================================================================

# Lane pitch of the PHY, the block's fixed width
set lane_width         76.0
set pin_slices         10
set target_utilization 0.58
set site_width         0.054
set row_height         0.27

# M5 straps: the pins keep clear of these columns
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_strap_offset    0.3

# =============================================================================
# Stage helpers
# =============================================================================

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  source $::platform/setRC.tcl
  set_dont_use $::env(LANE_DONT_USE)
}

proc save_stage {name} {
  global build started
  write_db $build/$name.odb.partial
  file rename -force $build/$name.odb.partial $build/$name.odb
  utl::info FLW 903 [format "%s written after %.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Reads a mode's SDC. Any warning (an object not found) or error stops the stage.
proc read_constraints {mode} {
  global repository
  set file $repository/sdc/egret_lane_$mode.sdc
  utl::teeStringBegin
  set failed [catch {source $file} message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $text]
  if {$failed || $warnings} {
    utl::error FLW 901 "$file: $warnings warnings while reading constraints. $message"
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

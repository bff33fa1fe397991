# =============================================================================
# stage.tcl
# Stage helpers shared by the lane and the top
# =============================================================================

source [file join [file dirname [info script]] kit.tcl]

# The level's common.tcl sets threads, platform, level and design first
set_thread_count $threads
set started [clock milliseconds]

source $platform/liberty_suppressions.tcl

# =============================================================================
# Databases and constraints
# =============================================================================

proc stage_number {stage} {
  return [expr {$stage eq "final" ? 11 : [scan $stage %d]}]
}

proc save_stage {name} {
  global build started
  write_db $build/$name.odb.partial
  file rename -force $build/$name.odb.partial $build/$name.odb
  utl::info FLW [dict get {lane 903 top 803} $::level] \
    [format "%s written after %.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Reads a mode's SDC. Any warning (an object not found) or error stops the stage.
proc read_constraints {mode} {
  global repository design
  set file $repository/sdc/${design}_$mode.sdc
  utl::teeStringBegin
  set failed [catch {source $file} message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $text]
  if {$failed || $warnings} {
    utl::error FLW [dict get {lane 901 top 801} $::level] \
      "$file: $warnings warnings while reading constraints. $message"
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

# =============================================================================
# Placement
# =============================================================================

# Slack on the placement's wire estimates, under a title if one is given
proc report_placed_slack {{title ""}} {
  estimate_parasitics -placement
  if {$title ne ""} {
    puts $title
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

proc legalize_placement {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# =============================================================================
# Routing, fill and final files
# =============================================================================

# Detailed routing with its violations counted. A count above zero is reported
# with the given severity: error stops the stage, warn lets it go on.
proc route_details {report severity} {
  detailed_route \
    -output_drc $report \
    -verbose 1

  set violations [drt::detailed_route_num_drvs]
  utl::info FLW [dict get {lane 950 top 850} $::level] "$violations routing violations after detailed routing"
  if {$violations} {
    utl::$severity FLW [dict get {lane 951 top 851} $::level] \
      "detailed routing left $violations violations, listed in $report"
  }
}

proc place_fillers {vts} {
  filler_placement [filler_masters $vts]
  global_connect
  check_placement -verbose
}

# Written before any extraction, which drops the router's patches
proc write_final_files {vts} {
  global build primary_tag
  write_def $build/final.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_$primary_tag [filler_masters $vts]] $build/final.v
}

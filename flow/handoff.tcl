# =============================================================================
# handoff.tcl
# Hand-off abstract or timing view of one level
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] ..]]
set platform   $::env(FLOW_HOME)/platforms/asap7
set level      $::env(HANDOFF_LEVEL)
set step       $::env(HANDOFF_STEP)
set output     $::env(HANDOFF_OUTPUT)

source $repository/flow/common/views.tcl

set_thread_count $::env(HANDOFF_THREADS)
source $platform/liberty_suppressions.tcl

# =============================================================================
# Libraries of one corner
# =============================================================================

# Each corner has a session of its own. With several corners loaded, the fast
# view would carry the slow clock-to-output and hide hold misses outside.
if {$step eq "liberty"} {
  set corner     $::env(HANDOFF_CORNER)
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  read_kit_liberty $::env(HANDOFF_VT) $kit_corner

  # The SRAM has a typical view only, the partition one for each corner
  if {$level eq "egret_cdr"} {
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $::env(HANDOFF_LANE_VIEWS)/egret_lane_$corner.lib
  }
}

read_db $::env(HANDOFF_SOURCE)/final.odb

# =============================================================================
# Abstract
# =============================================================================

if {$step eq "abstract"} {
  set partial $output/$level.lef.partial
  write_abstract_lef -bloat_occupied_layers $partial

  # Outline of the die, corners in microns
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set corners [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend outline [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]
  }
  if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
  }

  # write_abstract_lef gives the die's bounding box as SIZE and as the
  # obstruction of each layer, which would close the notch of an L. Each of
  # those obstructions becomes the outline, and the outline is added on the
  # OVERLAP layer.
  if {[llength $outline] > 8} {
    set box  [$block getDieArea]
    set full [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    set file [open $partial]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set end   [string first "\n  END\nEND $level\n" $text $start]
    if {$start < 0 || $end < 0} {
      utl::error FLW 701 "$partial: no obstructions of $level"
    }

    set lines {}
    set replaced 0
    foreach line [split [string range $text $start [expr {$end - 1}]] "\n"] {
      if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1]
          && [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] eq $full} {
        set line "${indent}POLYGON $outline ;"
        incr replaced
      }
      lappend lines $line
    }
    if {!$replaced} {
      utl::error FLW 702 "$partial: no obstruction over the bounding box"
    }

    # The kit's technology LEF defines no OVERLAP layer. OpenROAD warns of it
    # (ODB-0176) and drops every obstruction after it, so the shape goes last.
    lappend lines "    LAYER OVERLAP ;" "     POLYGON $outline ;"

    set file [open $partial w]
    puts -nonewline $file [string range $text 0 [expr {$start - 1}]]
    puts -nonewline $file [join $lines "\n"]
    puts -nonewline $file [string range $text $end end]
    close $file
    utl::info FLW 703 "$level: outline of [expr {[llength $outline] / 2}] corners on $replaced obstruction layers and OVERLAP"
  }

  file rename -force $partial $output/$level.lef
}

# =============================================================================
# Timing view
# =============================================================================

if {$step eq "liberty"} {
  # Sign-off's extraction of the same database for this corner
  read_spef $output/${level}_$corner.spef

  # The functional SDC is read without its port drivers, derates and
  # uncertainty. A driver would add its delay to every arc of the model, and
  # the user of the view applies its own derates and uncertainty.
  set constraints [file join $::env(TMPDIR) handoff_[pid].sdc]
  write_view_constraints $repository/sdc/${level}_func.sdc $constraints

  set ::clock_tree_built 1
  source $constraints
  file delete $constraints

  set partial $output/${level}_$corner.lib.partial
  write_timing_model -library_name ${level}_$corner -cell_name $level $partial
  file rename -force $partial $output/${level}_$corner.lib
}

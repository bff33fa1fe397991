# =============================================================================
# report.tcl
# Stage report sections shared by the lane and the top
# =============================================================================

source [file join [file dirname [info script]] endpoints.tcl]

# =============================================================================
# Stage and report file
# =============================================================================

# Opens a stage for its report in one mode and begins the report file. Sets
# the globals stage, mode, stage_number and tree_built.
proc begin_stage_report {stage_name mode_name} {
  global build stage mode stage_number tree_built
  set stage        $stage_name
  set mode         $mode_name
  set stage_number [stage_number $stage]
  set tree_built   [expr {$stage_number >= 8}]

  # From the clock trees on, hold is also reported at the fast corner
  if {$tree_built} {
    source $::repository/flow/$::level/corners.tcl
    load_fast_corner
  }

  open_stage $stage

  # With a tree the wires are counted before the SDC is read, since its port
  # delays refer to the registers' mean clock arrival
  if {$tree_built} {
    set parasitics [load_parasitics $stage]
    set ::clock_tree_built 1
  }
  read_constraints $mode

  file mkdir $build/reports
  utl::teeFileBegin $build/reports/$stage.$mode.rpt
  if {$tree_built} {
    puts "Stage $stage, mode $mode, slow corner (SS, 0.63 V, 100 C) and fast corner (FF, 0.77 V, 0 C)"
    puts "Parasitics $parasitics, clocks propagated"
  } else {
    puts "Stage $stage, mode $mode, slow corner (SS, 0.63 V, 100 C)"
    if {[is_placed]} {
      estimate_parasitics -placement
      puts "Parasitics estimated from placement"
    } else {
      puts "No placement yet: wires are not counted"
    }
  }
}

# =============================================================================
# Coverage per clock group
# =============================================================================

# Counts every endpoint as checked in its path groups, or as untested for the
# reason that the level's untested_reason gives. That proc returns the reason
# and the list that takes the endpoint's name: unconstrained, unconnected or
# none. Sets the globals checked, violated, untested and those two lists.
proc count_endpoints {groups} {
  global checked violated untested unconstrained unconnected
  array set checked {}
  array set violated {}
  array set untested {}
  set unconstrained {}
  set unconnected {}
  foreach pin [sta::endpoints] {
    set hit 0
    foreach group $groups {
      set slack [sta::endpoint_slack $pin $group max]
      if {$slack < 1e20} {
        set hit 1
        incr checked($group)
        if {$slack < 0} { incr violated($group) }
      }
    }
    if {$hit} continue
    set domain [endpoint_domain $pin]
    lassign [untested_reason $pin] reason list
    incr untested($domain,$reason)
    if {$list ne ""} {
      lappend $list [get_full_name $pin]
    }
  }
}

# Coverage per mode and the worst path per clock follow Timing Report Basics,
# sections 4 (report_analysis_coverage) and 5 (path groups). OpenSTA has no
# coverage report, so every endpoint is counted here as checked or untested.
proc report_coverage {groups} {
  global checked violated untested
  puts ""
  puts "Setup coverage by path group (endpoints)"
  puts [format "%-14s %9s %9s %9s" group checked met violated]
  foreach group $groups {
    if {![info exists checked($group)]} continue
    set bad [expr {[info exists violated($group)] ? $violated($group) : 0}]
    puts [format "%-14s %9d %9d %9d" $group $checked($group) [expr {$checked($group) - $bad}] $bad]
  }
  puts ""
  puts "Untested endpoints by domain"
  puts [format "%-14s %-14s %9s" domain reason endpoints]
  foreach key [lsort [array names untested]] {
    lassign [split $key ,] domain reason
    puts [format "%-14s %-14s %9d" $domain $reason $untested($key)]
  }
  if {![array size untested]} {
    puts "none"
  }
}

# Scan inputs wait for their chain until stitching, and nothing else may float
proc floating_failures {} {
  global unconnected stage_number
  set floating {}
  foreach name $unconnected {
    if {$stage_number < 6 && [regexp {/SI$} $name]} continue
    lappend floating $name
  }
  if {[llength $floating]} {
    return [list "[llength $floating] endpoints have no driver, first [lrange $floating 0 9]"]
  }
  return {}
}

# =============================================================================
# Slack
# =============================================================================

proc report_group_slack {groups} {
  global checked
  puts ""
  puts "Setup slack by path group (ps)"
  puts [format "%-14s %9s %11s" group WNS TNS]
  foreach group $groups {
    if {![info exists checked($group)]} continue
    set worst 1e30
    set total 0.0
    foreach pin [sta::endpoints] {
      set slack [sta::endpoint_slack $pin $group max]
      if {$slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts [format "%-14s %9.1f %11.1f" $group $worst $total]
  }

  puts ""
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# In shift mode every scan flop takes SI, so hold on a scan flop's D pin or at
# an output only concerns a functional path
proc is_functional_in_shift {path_end} {
  if {[$path_end is_output_delay]} {
    return 1
  }
  set pin [$path_end pin]
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]}]
}

# Slack of each corner, hold on functional paths in shift mode shown apart.
# Returns {scene {setup hold scan_hold}} in ps.
proc report_corner_slack {mode} {
  puts ""
  puts "Slack by corner (ps)"
  puts [format "%-8s %9s %11s %9s %11s %11s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "functional"]
  set result {}
  foreach scene {slow fast} {
    set setup [scene_slack $scene max]
    set hold  [scene_slack $scene min]
    set scan_hold 1e30
    set functional_hold 1e30
    set functional_ends 0
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$mode eq "shift" && [is_functional_in_shift $path_end]} {
        set functional_hold [expr {min($functional_hold, $slack)}]
        incr functional_ends
      } else {
        set scan_hold [expr {min($scan_hold, $slack)}]
      }
    }
    puts [format "%-8s %9.1f %11.1f %9.1f %11.1f %11s" $scene $setup [scene_tns $scene max] \
      $hold [scene_tns $scene min] [expr {$functional_ends ? [format %.1f $functional_hold] : "-"}]]
    if {$functional_ends} {
      puts [format "Not met: hold on %d functional endpoints in shift mode, worst %.1f ps at the %s corner" \
        $functional_ends $functional_hold $scene]
    }
    dict set result $scene [list $setup $hold $scan_hold]
  }
  return $result
}

# =============================================================================
# Crossings
# =============================================================================

# Every path between two clocks must end on a set_max_delay, and none may keep a
# hold check
proc crossing_failures {} {
  set failures {}
  set clocks [all_clocks]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      set from_name [get_name $from]
      set to_name [get_name $to]
      foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
          lappend failures "unbounded crossing $from_name to $to_name at [get_full_name [$path_end pin]]"
        }
      }
      foreach path_end [find_timing_paths -from $from -to $to -path_delay min \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend failures "crossing $from_name to $to_name keeps a hold check at [get_full_name [$path_end pin]]"
      }
    }
  }
  return $failures
}

# =============================================================================
# Worst paths and supplies
# =============================================================================

proc report_worst_paths {groups} {
  global checked
  foreach group $groups {
    if {![info exists checked($group)]} continue
    puts ""
    puts "Worst setup path in group $group"
    report_checks -path_delay max -path_group [list $group] -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# Every supply pin is on its supply net
proc supply_failures {} {
  set failures {}
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  return $failures
}

# =============================================================================
# Verdict
# =============================================================================

# Misses are listed and keep the database; a failure stops the stage
proc end_stage_report {misses failures} {
  global stage mode
  puts ""
  foreach miss $misses {
    puts "MISS: $miss"
  }
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::teeFileEnd

  if {[llength $failures]} {
    utl::error FLW 910 "$stage $mode: [llength $failures] checks failed"
  }
}

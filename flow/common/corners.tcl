# =============================================================================
# corners.tcl
# Both corners as scenes, slack by corner and parasitics
# =============================================================================

# The slow files are read already. The fast ones are read here, except a file
# in both sets, and each set becomes a scene.
proc load_corners {slow fast} {
  # The FF files of the XOR and half-adder cells are of a later release, whose
  # arcs the SS cells lack. Linking reports each of them (STA-1111).
  suppress_message STA 1111
  foreach file $fast {
    if {$file ni $slow} {
      read_liberty $file
    }
  }

  define_scene slow -mode default -liberty $slow
  define_scene fast -mode default -liberty $fast
}

# Worst slack of one scene, in ps
proc scene_slack {scene side} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Total negative slack of one scene, in ps
proc scene_tns {scene side} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
  }
  return $total
}

# Slow setup, slow hold, fast setup and fast hold, in ps
proc corner_slack {} {
  list [scene_slack slow max] [scene_slack slow min] [scene_slack fast max] [scene_slack fast min]
}

# Wire parasitics of a stage after the tree: from placement, from the global
# routes kept in the database, or extracted from the detailed routes. Clock
# wires estimated from placement take the level's layers, if it names any.
proc load_parasitics {stage} {
  set number [stage_number $stage]
  if {$number < 9} {
    if {[llength $::placement_clock_layers]} {
      set_wire_rc -clock -layers $::placement_clock_layers
    }
    estimate_parasitics -placement
    return "estimated from placement"
  }
  if {$number < 10} {
    estimate_parasitics -global_routing
    return "estimated from the global routes"
  }
  # The extraction reaches the timer only through a SPEF, read for each scene
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) ${::level}_[pid].spef]
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  file delete $spef
  return "extracted from the routed wires"
}

# =============================================================================
# Repair at both corners
# =============================================================================

# scan_enable is left free, so that each scan input's path from the previous
# flop is timed and gets its hold repair, as it will be checked in shift
proc repair_corners {setup_margin hold_margin} {
  unset_case_analysis [get_ports scan_enable]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_case_analysis 0 [get_ports scan_enable]
}

# The same, each side only where a corner's slack falls below its floor
proc repair_corners_below {setup_floor setup_margin hold_floor hold_margin} {
  unset_case_analysis [get_ports scan_enable]
  if {[scene_slack slow max] < $setup_floor || [scene_slack fast max] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
  }
  if {[scene_slack slow min] < $hold_floor || [scene_slack fast min] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  set_case_analysis 0 [get_ports scan_enable]
}

# Slack after the repairs, with the worst paths where a corner fails
proc report_repaired_slack {} {
  set slack [corner_slack]
  puts [format "After repair, slow: setup %.1f hold %.1f ps, fast: setup %.1f hold %.1f ps" {*}$slack]
  if {[tcl::mathfunc::min {*}$slack] < 0} {
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
  }
}

# =============================================================================
# corners.tcl
# Fast corner, slack by corner and parasitics after the tree
# =============================================================================

# common.tcl reads the slow corner alone. The fast files are read after it and
# each set becomes a scene, so that repair and reports see hold at FF.
proc load_fast_corner {} {
  global platform
  set slow {}
  set fast {}
  foreach vt $::env(LANE_VT) {
    foreach pattern [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz \
                       OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib \
                       SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
      lappend slow $platform/lib/NLDM/asap7sc7p5t_[format $pattern SS]
      lappend fast $platform/lib/NLDM/asap7sc7p5t_[format $pattern FF]
    }
  }

  # The FF files of the XOR and half-adder cells are of a later release, whose
  # arcs the SS cells lack. Linking reports each of them (STA-1111).
  suppress_message STA 1111
  foreach file $fast {
    read_liberty $file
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

# Wire parasitics of a stage after the tree: from placement, from the global
# routes kept in the database, or extracted from the detailed routes
proc load_parasitics {stage} {
  set number [expr {$stage eq "final" ? 11 : [scan $stage %d]}]
  if {$number < 9} {
    estimate_parasitics -placement
    return "estimated from placement"
  }
  if {$number < 10} {
    estimate_parasitics -global_routing
    return "estimated from the global routes"
  }
  # The extraction reaches the timer only through a SPEF, read for each scene
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) lane_[pid].spef]
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  file delete $spef
  return "extracted from the routed wires"
}

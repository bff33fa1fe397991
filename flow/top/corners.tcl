# =============================================================================
# corners.tcl
# Fast corner, slack by corner and parasitics after the tree
# =============================================================================

# common.tcl reads the slow corner alone. The fast files are read after it and
# each set becomes a scene, so that repair and reports see hold at FF. The
# partition brings a view for each corner, the SRAM only its typical one.
proc load_fast_corner {} {
  global platform views
  set slow {}
  set fast {}
  foreach vt $::env(TOP_VT) {
    foreach pattern [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz \
                       OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib \
                       SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
      lappend slow $platform/lib/NLDM/asap7sc7p5t_[format $pattern SS]
      lappend fast $platform/lib/NLDM/asap7sc7p5t_[format $pattern FF]
    }
  }
  lappend slow $platform/lib/NLDM/fakeregfile_128x64.lib $views/egret_lane_slow.lib
  lappend fast $platform/lib/NLDM/fakeregfile_128x64.lib $views/egret_lane_fast.lib

  # The FF files of the XOR and half-adder cells are of a later release, whose
  # arcs the SS cells lack. Linking reports each of them (STA-1111).
  suppress_message STA 1111
  foreach file [lrange $fast 0 end-2] {
    read_liberty $file
  }
  read_liberty $views/egret_lane_fast.lib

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
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
    return "estimated from placement"
  }
  if {$number < 10} {
    estimate_parasitics -global_routing
    return "estimated from the global routes"
  }
  # The extraction reaches the timer only through a SPEF, read for each scene
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) top_[pid].spef]
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  file delete $spef
  return "extracted from the routed wires"
}

# =============================================================================
# Clock arrival at any pin
# =============================================================================

# Mean of the earliest and latest arrival of a clock's rising edge at a pin,
# for each scene: {scene ps}
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} continue
      dict lappend found $scene [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set result {}
  dict for {scene times} $found {
    dict set result $scene [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $result
}

# The partition's own clock insertion from its views, pin to registers: the
# rising min and max clock tree paths, {scene {min max}} in ps
proc partition_insertion_range {pin_name} {
  global views
  set result {}
  foreach {scene corner} {slow slow fast fast} {
    set file [open $views/egret_lane_$corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      utl::error FLW 841 "no pin $pin_name in egret_lane_$corner.lib"
    }
    set text [string range $text $start [expr {$start + 1200}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 842 "no $type of $pin_name in egret_lane_$corner.lib"
      }
      lappend values $value
    }
    dict set result $scene $values
  }
  return $result
}

# Their midpoint: {scene ps}
proc partition_insertion {pin_name} {
  set result {}
  dict for {scene values} [partition_insertion_range $pin_name] {
    dict set result $scene [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  return $result
}

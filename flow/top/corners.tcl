# =============================================================================
# corners.tcl
# Fast corner and clock arrivals of the top
# =============================================================================

source [file join [file dirname [info script]] .. common corners.tcl]

# Clock wires estimated from placement take M5 and M6, as in the tree stage.
# The stage report sources this file inside a proc, hence the global name.
set ::placement_clock_layers {M5 M6}

# common.tcl reads the slow corner alone. The fast files are read after it and
# each set becomes a scene, so that repair and reports see hold at FF. The
# partition brings a view for each corner, the SRAM only its typical one.
proc load_fast_corner {} {
  global platform views
  load_corners \
    [concat [kit_liberty_files $::env(TOP_VT) SS] $platform/lib/NLDM/fakeregfile_128x64.lib $views/egret_lane_slow.lib] \
    [concat [kit_liberty_files $::env(TOP_VT) FF] $platform/lib/NLDM/fakeregfile_128x64.lib $views/egret_lane_fast.lib]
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

# =============================================================================
# Hold repair, functional paths and scan hops apart
# =============================================================================

# The scan input of every scan flop. Its hold check has no condition in the
# kit's Liberty, so holding scan_enable at 0 leaves it timed.
proc scan_input_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SI"
}

# Worst hold slack over both scenes, in ps: {functional scan}. Functional is
# every endpoint but the scan inputs.
proc hold_slack_split {} {
  set scan_inputs [scan_input_pins]
  set_false_path -hold -to $scan_inputs
  set functional [expr {min([scene_slack slow min], [scene_slack fast min])}]
  unset_path_exceptions -hold -to $scan_inputs
  set scan 1e30
  foreach path_end [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1 -endpoint_path_count 1] {
    set scan [expr {min($scan, [sta::time_sta_ui [$path_end slack]])}]
  }
  return [list $functional $scan]
}

# Hold repair in two passes. A scan hop is a flop-to-flop path on a short
# local wire, whose delay moves little from global route to extraction, while
# the functional margin covers wires such as the SRAM write masks, which read
# up to 30 ps better on their global routes than once extracted (runs
# top-route-2 and top-route-4). Run top-route-6's hold repair after global
# routing walked 5,444 endpoints below its single 30 ps margin, 3,965 of them
# scan inputs, at about 0.8 s each. The functional pass sets the scan inputs
# aside with a hold false path, which it takes off again afterwards.
proc repair_hold_split {functional_margin scan_margin} {
  set scan_inputs [scan_input_pins]
  set_false_path -hold -to $scan_inputs
  puts "Functional hold repair, margin $functional_margin ps, [llength $scan_inputs] scan inputs set aside"
  repair_timing -hold -hold_margin $functional_margin -verbose
  unset_path_exceptions -hold -to $scan_inputs
  puts "Scan hop hold repair, margin $scan_margin ps"
  repair_timing -hold -hold_margin $scan_margin -verbose
}

# Setup and hold repair of the misses found, with scan_enable free so that the
# scan hops are timed for hold: the setup margin, then the functional and scan
# hold margins of repair_hold_split, and any further options of the setup
# repair.
# The hold repair keeps setup slack at 0 or above, not at the setup margin,
# so its buffers can take back what the setup repair gained: in run clean-1
# the ECO's first round repaired setup to +25.8 ps at SS, its 1,342 hold
# buffers left +3.9 ps, and once routed the round read -8.6 ps, which took a
# second round and a second pass of the router over the whole die to repair
# (9 cells sized or swapped, hold unchanged at +30.0 and +10.1 ps). The
# setup repair therefore runs again after the hold repair wherever a corner
# has fallen below the setup margin.
proc repair_setup_hold {setup_miss hold_miss setup_margin functional_margin scan_margin args} {
  unset_case_analysis [get_ports scan_enable]
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose {*}$args
  }
  if {$hold_miss} {
    repair_hold_split $functional_margin $scan_margin
    set setup [expr {min([scene_slack slow max], [scene_slack fast max])}]
    if {$setup < $setup_margin} {
      puts [format "Setup %.1f ps after the hold repair, below the %s ps margin: setup repair again" \
        $setup $setup_margin]
      repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose {*}$args
    }
  }
  set_case_analysis 0 [get_ports scan_enable]
}

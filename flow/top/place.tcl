# =============================================================================
# place.tcl
# Port buffers, repair and detailed placement of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch
read_constraints func

estimate_parasitics -placement

# The output registers fixed in the floorplan may now be resized, so the
# legalizer is free to move them a little. The test clock muxes stay fixed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
  if {[string match u_clock_mux_* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Electrical repair
# =============================================================================

# The test controls stay free while the nets are repaired. Held at 0 they
# would get no port buffer, and scan_enable's net to every scan flop (4,612
# pins) no buffer tree: sign-off read 181 ns of slew on it.
unset_case_analysis [get_ports {scan_mode scan_enable}]

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
repair_design -verbose

# =============================================================================
# Nets across the partition row
# =============================================================================

# A net from the south strip to the band crosses a partition on M7, where no
# repeater can stand. The repair places its buffers on the partition, the
# legalizer moves them off, and sign-off of run top-route-2 read up to 1.03 ns
# of slew on the raw rclk resets into the pclk reset synchronizers. Each such
# net is driven across by a strong buffer beside the partition's edge, lands
# on one buffer at the other edge, and the crossing is kept from later
# repair. Partition pins within a row of an edge count as that side's.
set lane_bottom 1e12
set lane_top    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "egret_lane"} continue
  set box [$inst getBBox]
  set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
  set lane_top    [expr {max($lane_top, [$box yMax])}]
}
set units     [$block getDefUnits]
set edge      [expr {round(1.0 * $units)}]
set crossings 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set sides {}
  set driver_side ""
  set driver_x 0
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    set side [expr {$y <= $lane_bottom + $edge ? "south" : ($y >= $lane_top - $edge ? "north" : "")}]
    if {[$iterm isOutputSignal]} {
      set driver_side $side
      set driver_x $x
    } elseif {$side ne ""} {
      dict lappend sides $side $iterm
    }
  }
  if {[llength [$net getBTerms]] || $driver_side eq ""} continue
  set far [expr {$driver_side eq "south" ? "north" : "south"}]
  if {![dict exists $sides $far]} continue

  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    utl::warn FLW 853 "[$net getName] crosses the partition row and was not found by the timer"
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[sta::sta_to_db_pin $pin] in [dict get $sides $far]} {
      lappend loads $pin
    }
  }
  set x [expr {double($driver_x) / $units}]
  set south_y [expr {double($lane_bottom) / $units - 1.0}]
  set north_y [expr {double($lane_top) / $units + 1.5}]
  set near_y [expr {$driver_side eq "south" ? $south_y : $north_y}]
  set far_y  [expr {$driver_side eq "south" ? $north_y : $south_y}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_tag -net $sta_net -load_pins $loads \
    -location [list $x $near_y] -buffer_name crossing_drive_${crossings}_ -net_name crossing_net_${crossings}_
  set crossing [get_nets -of_objects [lindex $loads 0]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_tag -net $crossing -load_pins $loads \
    -location [list $x $far_y] -buffer_name crossing_land_${crossings}_ -net_name crossing_out_${crossings}_
  set_dont_touch $crossing
  incr crossings
}
utl::info FLW 852 "$crossings nets across the partition row driven across by their own buffers"
repair_design -verbose

# =============================================================================
# Test clock mux selects
# =============================================================================

# OpenSTA carries the slew of a mux's select input to its output although
# case analysis holds the select: run top-route-1 read 253 to 338 ps at the
# partitions' rclk pins, 30 ps at placement. Each mux's select pins (its
# inverter and the AO22's test leg) get a buffer of their own beside the mux,
# and the short net behind it is kept from later repair.
set selects 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_clock_mux_[a-z0-9]+)[/.]u_mux$} [$inst getName] -> mux]} continue
  set inverter [$block findInst [string map {u_mux u_select_inverter} [$inst getName]]]
  if {$inverter eq "NULL"} {
    utl::error FLW 953 "test clock mux $mux has no select inverter"
  }
  # Both pins are put on one net first, should the repair have split them
  set leg [$inst findITerm B2]
  set inverter_input [$inverter findITerm A]
  if {[$inverter_input getNet] ne [$leg getNet]} {
    $inverter_input disconnect
    $inverter_input connect [$leg getNet]
  }
  set loads [list [get_pins [$inst getName]/B2] [get_pins [$inverter getName]/A]]
  set select [get_nets -of_objects [lindex $loads 0]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_tag -net $select -load_pins $loads \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${mux}_select_ -net_name ${mux}_select_net_
  set_dont_touch [get_nets -of_objects [lindex $loads 0]]
  incr selects
}
if {$selects != 10} {
  utl::error FLW 954 "$selects test clock mux selects buffered, 10 expected"
}
utl::info FLW 955 "$selects test clock mux selects driven by their own buffers"
repair_design -verbose

set_case_analysis 0 [get_ports {scan_mode scan_enable}]

# =============================================================================
# Timing repair
# =============================================================================

report_placed_slack "Before timing repair"

if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -verbose
}

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement

# Legalizing moves cells off their repaired places, so the paths it broke
# are repaired once more on the legal placement
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -verbose
  detailed_placement
}

optimize_mirroring
check_placement -verbose
global_connect
report_placed_slack "After detailed placement"

save_stage 7_place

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

set_case_analysis 0 [get_ports {scan_mode scan_enable}]

# =============================================================================
# Timing repair
# =============================================================================

estimate_parasitics -placement
puts "Before timing repair"
report_worst_slack -max -digits 1
report_tns -digits 1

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

estimate_parasitics -placement
puts "After detailed placement"
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_place

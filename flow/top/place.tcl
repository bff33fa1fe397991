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

# Every port that switches gets a buffer. buffer_ports skips the inputs that
# case analysis holds, so the two test inputs are buffered by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
foreach name {scan_mode scan_enable} {
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_$primary_tag \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

repair_design -verbose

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

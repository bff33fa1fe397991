# =============================================================================
# place.tcl
# Repair, timing repair and detailed placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch
read_constraints func

# The test controls stay free while the nets are repaired. Held at 0 they would
# get no port buffer, and scan_enable's net to every scan flop no buffer tree.
unset_case_analysis [get_ports {scan_mode scan_enable}]

estimate_parasitics -placement

# =============================================================================
# Electrical repair
# =============================================================================

# Port buffers give the top a known load and drive at every pin
buffer_ports -inputs -outputs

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
  repair_timing -setup -skip_last_gasp -verbose
}

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
puts "After detailed placement"
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_place

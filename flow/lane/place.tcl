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

report_placed_slack "Before timing repair"

if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_last_gasp -verbose
}

# =============================================================================
# Legal placement
# =============================================================================

legalize_placement
global_connect
report_placed_slack "After detailed placement"

save_stage 7_place

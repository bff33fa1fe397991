# =============================================================================
# global_place.tcl
# Timing-driven global placement of the lane
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap
read_constraints func

# Synthesis buffers are dropped. The timing-driven passes and repair_design
# buffer the placed nets again.
remove_buffers

# Target density a tenth above the least that the padded cells allow
set density [expr {[gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1] + 0.10}]

global_placement \
  -timing_driven \
  -density $density \
  -pad_left 1 \
  -pad_right 1

# Buffers that the timing-driven passes added get their supplies
global_connect
report_placed_slack

save_stage 5_global_place

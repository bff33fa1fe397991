# =============================================================================
# global_place.tcl
# Timing-driven global placement of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap
read_constraints func

# The top's own cells fill a small share of the free rows, so a moderate
# target density keeps each unit close to the pins it serves. No padding:
# the output registers stand abutted in the floorplan.
global_placement \
  -timing_driven \
  -density 0.60

# Timing-driven placement adds buffers, which join the supplies here
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_global_place

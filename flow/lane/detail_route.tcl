# =============================================================================
# detail_route.tcl
# Detailed routing and fill of the lane
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 9_global_route

# The router's result depends on its thread count, which is fixed here so that
# a rerun gives the same layout
set_thread_count 6

# =============================================================================
# Routing
# =============================================================================

route_details $build/reports/10_detail_route.drc.rpt error

# The ASAP7 technology LEF has no antenna rules, so this finds nothing
check_antennas -report_file $build/reports/10_detail_route.antenna.rpt

# =============================================================================
# Fill
# =============================================================================

place_fillers $::env(LANE_VT)

save_stage 10_detail_route

# =============================================================================
# detail_route.tcl
# Detailed routing and fill of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 9_global_route

# The router's result depends on its thread count, which is fixed here so that
# a rerun gives the same layout
set_thread_count 12

# =============================================================================
# Routing
# =============================================================================

# The layers of the global routes, with M8 and M9 kept for power
set_routing_layers -signal M2-M7 -clock M4-M7

# A routed database with violations still goes on to the GDS, so that
# sign-off judges it. The routing check there fails on each marker.
route_details $build/reports/10_detail_route.drc.rpt warn

# The ASAP7 technology LEF has no antenna rules, so this finds nothing
check_antennas -report_file $build/reports/10_detail_route.antenna.rpt

# =============================================================================
# Fill
# =============================================================================

place_fillers $::env(TOP_VT)

save_stage 10_detail_route

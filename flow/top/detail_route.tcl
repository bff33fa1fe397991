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

detailed_route \
  -output_drc $build/reports/10_detail_route.drc.rpt \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
utl::info FLW 850 "$violations routing violations after detailed routing"
# A routed database with violations still goes on to the GDS, so that
# sign-off judges it. The routing check there fails on each marker.
if {$violations} {
  utl::warn FLW 851 "detailed routing left $violations violations, listed in $build/reports/10_detail_route.drc.rpt"
}

# The ASAP7 technology LEF has no antenna rules, so this finds nothing
check_antennas -report_file $build/reports/10_detail_route.antenna.rpt

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, since decap cells placed after routing can come too close
# to the wires over them. Each threshold flavour needs its own, to match the
# implant of the cells beside a gap.
set fillers {}
foreach vt $::env(TOP_VT) {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 10_detail_route

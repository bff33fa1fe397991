# =============================================================================
# global_place.tcl
# Timing-driven global placement of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap
read_constraints func

# =============================================================================
# APB unit on the arm's west edge
# =============================================================================

# The APB unit goes along the arm's west edge, beside the APB ports, within
# a partition's width of it. Other cells may share the region. In run
# top-route-3 the placer spread its cells over the whole die (x median 190 um).
set block [ord::get_db_block]
set units [$block getDefUnits]
set lane_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "egret_lane"} {
    set box [$inst getBBox]
    if {$lane_box eq "" || [$box xMin] < [lindex $lane_box 0]} {
      set lane_box [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
}
lassign $lane_box west_x west_end lane_top
set core [$block getCoreArea]
set arm_bottom [expr {$lane_top + round(63.45 * $units)}]
set region [odb::dbRegion_create $block apb_west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $arm_bottom $west_end [$core yMax]
set group [odb::dbGroup_create $region apb_west]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_apb/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 814 "$members cells of u_apb held to the arm's west edge"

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

# =============================================================================
# common.tcl
# Libraries, constraints and shared settings for lane stages
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set level      lane
set design     egret_lane
set build      $::env(LANE_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7
set threads    $::env(LANE_THREADS)

source $repository/flow/common/stage.tcl

# =============================================================================
# Libraries at the slow corner
# =============================================================================

read_kit $::env(LANE_VT) SS

# The first threshold flavour gives taps, ties and the flops
set primary_tag [string map {VT {}} [lindex $::env(LANE_VT) 0]]

# =============================================================================
# Floorplan figures shared by the pins and the grid
# =============================================================================

# Lane pitch of the PHY, the block's fixed width
set lane_width         76.0
set pin_slices         10
set target_utilization 0.58
set site_width         0.054
set row_height         0.27

# M5 straps: the pins keep clear of these columns
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_strap_offset    0.3

# =============================================================================
# Stage database
# =============================================================================

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  source $::platform/setRC.tcl
  set_dont_use $::env(LANE_DONT_USE)
}

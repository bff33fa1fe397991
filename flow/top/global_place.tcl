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

# =============================================================================
# APB unit on the arm's west edge
# =============================================================================

# The APB unit goes along the arm's west edge, beside the APB ports, within a
# partition's width of it. The placer's regions can't serve: on the L it
# counts the notch as fixed area inside every region, and placement diverged
# (GPL-0304). The cells are therefore moved after placement into that strip,
# in the same order as the placer left them, and legalized with the rest. The
# strip starts 2 um above the band, so that legalizing leaves none in it.
set block [ord::get_db_block]
set units [$block getDefUnits]
set west_lane ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "egret_lane"} {
    if {$west_lane eq "" || [[$inst getBBox] xMin] < [[$west_lane getBBox] xMin]} {
      set west_lane $inst
    }
  }
}
set core       [$block getCoreArea]
set strip_x0   [$core xMin]
set strip_x1   [[$west_lane getBBox] xMax]
set strip_y0   [expr {[[$west_lane getBBox] yMax] + round((63.45 + 2.0) * $units)}]
set strip_y1   [expr {[$core yMax] - round(4.0 * $units)}]
set apb_cells  {}
foreach inst [$block getInsts] {
  if {[string match u_apb/* [$inst getName]]} {
    lappend apb_cells $inst
  }
}
set xs [lmap inst $apb_cells { lindex [$inst getLocation] 0 }]
set ys [lmap inst $apb_cells { lindex [$inst getLocation] 1 }]
set x_low  [tcl::mathfunc::min {*}$xs]
set y_low  [tcl::mathfunc::min {*}$ys]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
foreach inst $apb_cells x $xs y $ys {
  set width [[$inst getMaster] getWidth]
  set new_x [expr {$strip_x0 + round(double($x - $x_low) / $x_span * ($strip_x1 - $strip_x0 - $width))}]
  set new_y [expr {$strip_y0 + round(double($y - $y_low) / $y_span * ($strip_y1 - $strip_y0))}]
  $inst setLocation $new_x $new_y
}
utl::info FLW 829 "[llength $apb_cells] cells of u_apb moved to the arm's west edge"

# Timing-driven placement adds buffers, which join the supplies here
global_connect
report_placed_slack

save_stage 5_global_place

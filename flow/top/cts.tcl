# =============================================================================
# cts.tcl
# clk_core trunk and trees, pclk tree, repair at both corners
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

load_fast_corner
open_stage 7_place
read_constraints func

set block [ord::get_db_block]
set units [$block getDefUnits]

# Clock nets are global-routed on M4 to M7. The trunk and most of the tree
# run on M5 and M6, the layers the global routes of the first run used most.
set_wire_rc -clock -layers {M5 M6}

# =============================================================================
# Cells and helpers
# =============================================================================

set trunk_buffer     BUFx16f_ASAP7_75t_L
set branch_buffer    BUFx12f_ASAP7_75t_L
set tree_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

source $repository/flow/common/cts.tcl

# The output net of a test clock mux
proc mux_net {name} {
  set block [ord::get_db_block]
  foreach separator {/ .} {
    set inst [$block findInst "$name${separator}u_mux"]
    if {$inst ne "NULL"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  utl::error FLW 843 "no test clock mux $name"
}

# =============================================================================
# clk_core sinks
# =============================================================================

set core_net   [mux_net u_clock_mux_core]
set core_mux   [[lindex [lmap iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  set iterm
}] 0] getInst]
$core_net setSigType CLOCK

# The tree builder puts SRAMs and partitions on a macro tree of their own,
# which clocked an SRAM 150 ps before its registers. The SRAM clock pins are
# taken off now and hung on the register tree once it is built.
set partition_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "egret_lane"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 8 || [llength $sram_pins] != 16} {
  utl::error FLW 844 "clk_core reaches [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins, not 8 and 16"
}
foreach iterm $sram_pins {
  $iterm disconnect
}
utl::info FLW 845 "clk_core: [llength $register_pins] register, [llength $sram_pins] SRAM and 8 partition clock pins"

# =============================================================================
# clk_core trunk
# =============================================================================

# The trunk runs down the arm's east edge from the mux to the band, at the
# centre of the partition row. Its upper tap feeds the register tree, whose
# sinks centre on the middle of the L; its foot feeds the partitions.
set core       [$block getCoreArea]
set lane_boxes [lsort -integer -index 0 [lmap iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  list [$box xMin] [$box yMax]
}]]
set band_y     [lindex [lindex $lane_boxes 0] 1]
set row_step   [um_to_dbu 0.27]
set trunk_x    [expr {[lindex [lindex $lane_boxes 4] 0] - [um_to_dbu 3.0]}]
lassign [$core_mux getLocation] mux_x mux_y
set foot_y     [expr {$band_y + 20 * $row_step}]
set tap_y      [expr {($mux_y + $foot_y) / 2}]

set trunk_top  [add_clock_buffer $trunk_buffer clk_core_trunk_0 clk_core_trunk_net_0 \
  $trunk_x [expr {$mux_y - $row_step}] [lmap iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]]
set trunk_tap  [add_clock_buffer $trunk_buffer clk_core_trunk_1 clk_core_trunk_net_1 \
  $trunk_x $tap_y [lmap iterm [[[$trunk_top findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]]
set trunk_net  [[$trunk_tap findITerm Y] getNet]

# =============================================================================
# Partition tree
# =============================================================================

# A balanced binary tree along the band: the foot of the trunk, a repeater
# on each side, two branches at the quarter points, four pairs, each pair
# driving two partition pins 76 um apart. Every pin sees the same cells and
# lengths of wire, and no net runs more than 76 um from its driver. In run
# top-route-3 the foot drove both quarter points over 152 um each way, and
# that net read 71.6 ps of wire delay once routed against 27.5 ps at this
# stage, partly on M2. The buffers stand 5.4 um above the partitions, clear
# of the rows where the band's wires reach the partition pins.
set foot [add_clock_buffer $branch_buffer clk_core_lanes_root clk_core_lanes_net $trunk_x $foot_y {}]
set lanes_net [[$foot findITerm Y] getNet]
[$foot findITerm A] connect $trunk_net
foreach iterm $partition_pins {
  $iterm disconnect
}

proc pin_x {iterm} {
  return [lindex [pin_location $iterm] 0]
}
set by_x [lsort -integer -index 0 [lmap iterm $partition_pins { list [pin_x $iterm] $iterm }]]

set half_inputs {}
foreach half {0 1} {
  set pairs [lrange $by_x [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([lindex [lindex $pairs 1] 0] + [lindex [lindex $pairs 2] 0]) / 2}]
  set pair_inputs {}
  foreach pair {0 1} {
    set first  [lindex $pairs [expr {2 * $pair}]]
    set second [lindex $pairs [expr {2 * $pair + 1}]]
    set pair_x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set index  [expr {2 * $half + $pair}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] clk_core_lanes_pair_$index]
    $buffer setLocation [expr {$pair_x - [[$buffer getMaster] getWidth] / 2}] $foot_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_core_lanes_pair_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [lindex $first 1] connect $net
    [lindex $second 1] connect $net
    lappend pair_inputs [$buffer findITerm A]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] clk_core_lanes_half_$half]
  $buffer setLocation [expr {$half_x - [[$buffer getMaster] getWidth] / 2}] $foot_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_lanes_half_net_$half]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pair_inputs {
    $iterm connect $net
  }

  set reach_x [expr {($trunk_x + $half_x) / 2}]
  set reach [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] clk_core_lanes_reach_$half]
  $reach setLocation [expr {$reach_x - [[$reach getMaster] getWidth] / 2}] $foot_y
  $reach setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_lanes_reach_net_$half]
  $net setSigType CLOCK
  [$reach findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  [$reach findITerm A] connect $lanes_net
}

# The trunk and the partition tree get twice the spacing on their layers,
# which keeps the band's signal wires from adding to their capacitance
create_ndr -name clock_spacing \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach net [$block getNets] {
  if {[string match clk_core_trunk_net_* [$net getName]] || [string match clk_core_lanes_* [$net getName]]} {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}

# =============================================================================
# Register trees
# =============================================================================

# One tree over the whole L clocked the read port's output registers, packed
# in the arm's top rows, 190 ps after the band registers. The registers are
# therefore split into three groups, each with its own root at the trunk's
# tap and its own tree from the builder: the output rows, the bar (band
# registers above the partitions) and the rest of the arm. The pclk registers
# get a stock tree.
set core_top   [[$block getCoreArea] yMax]
set output_y   [expr {$core_top - [um_to_dbu 4.0]}]
set arm_y      [expr {$band_y + [um_to_dbu 63.45]}]
set groups     {output {} bar {} arm {}}
foreach iterm $register_pins {
  set y [lindex [pin_location $iterm] 1]
  if {$y >= $output_y} {
    dict lappend groups output $iterm
  } elseif {$y < $arm_y} {
    dict lappend groups bar $iterm
  } else {
    dict lappend groups arm $iterm
  }
}
set group_nets  {}
set offset 1
dict for {group pins} $groups {
  set root [add_clock_buffer $branch_buffer clk_core_${group}_root clk_core_${group}_net \
    $trunk_x [expr {$tap_y - $offset * $row_step}] $pins]
  lappend group_nets [[$root findITerm Y] getNet]
  utl::info FLW 848 "clk_core $group registers: [llength $pins]"
  incr offset
}

set apb_net [mux_net u_clock_mux_pclk]
$apb_net setSigType CLOCK
set apb_pins [lmap iterm [$apb_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]

clock_tree_synthesis \
  -clk_nets "[join [lmap net $group_nets { $net getName }] { }] [$apb_net getName]" \
  -buf_list $tree_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -obstruction_aware \
  -dont_use_dummy_load \
  -repair_clock_nets

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

# Each SRAM clock pin joins the leaf net whose driver stands nearest to it, so
# that it is clocked with the registers around it
set leaves {}
foreach iterm $register_pins {
  set net [$iterm getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set leaves [$net getName] [list $net [pin_location $candidate]]
    }
  }
}
foreach iterm $sram_pins {
  lassign [pin_location $iterm] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set net [lindex $best 1]
  $iterm connect $net
  # A leaf net of a partition's hierarchy holds the separator in its name,
  # which a flat name of a new cell must not carry: the SPEF read back would
  # take it for a hierarchy level and not find the cell
  set base [string map {/ _} [$net getName]]

  # The SRAM's clock pin has its own buffer beside it, so that its load and
  # wire leave the leaf's registers at the slew of the rest
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${base}_sram -net_name ${base}_sram_net
    }
  }
}

# =============================================================================
# Long leaves
# =============================================================================

# A few leaves of the bar and pclk trees took registers spread over up to
# 170 um of the strip, and their clock pins saw 135 ps of slew at TT against
# 60. The registers of a leaf that spans more than 60 um, or lies more than
# 60 um from its driver, are split into squares of 40 um, each behind a
# buffer at its middle. SRAM clock pins stay on the leaf itself, whose driver
# is the stronger.
set leaf_span  [um_to_dbu 60]
set run_span   [um_to_dbu 40]
set leaf_nets  {}
foreach iterm [concat $register_pins $apb_pins] {
  dict lappend leaf_nets [[$iterm getNet] getName] $iterm
}
set split_count 0
dict for {net_name sinks} $leaf_nets {
  set xs [lmap iterm $sinks { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [pin_location $iterm] 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set driver_distance 0
  foreach iterm [[[lindex $sinks 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_location $iterm] driver_x driver_y
      set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set driver_distance [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]
    }
  }
  if {[tcl::mathfunc::max {*}$xs] - $x0 <= $leaf_span && [tcl::mathfunc::max {*}$ys] - $y0 <= $leaf_span \
      && $driver_distance <= $leaf_span} continue

  set runs {}
  foreach iterm $sinks x $xs y $ys {
    dict lappend runs [list [expr {($x - $x0) / $run_span}] [expr {($y - $y0) / $run_span}]] $iterm
  }

  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set base  [string map {/ _} $net_name]
  set index 0
  dict for {square run} $runs {
    set run_xs [lmap iterm $run { lindex [pin_location $iterm] 0 }]
    set run_ys [lmap iterm $run { lindex [pin_location $iterm] 1 }]
    set x [expr {double([tcl::mathop::+ {*}$run_xs]) / [llength $run_xs] / $units}]
    set y [expr {double([tcl::mathop::+ {*}$run_ys]) / [llength $run_ys] / $units}]
    set pins [lmap iterm $run { dict get $sta_pins $iterm }]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name ${base}_run_$index -net_name ${base}_run_net_$index
    incr index
  }
  incr split_count
}
utl::info FLW 849 "$split_count clock leaves split into squares of 40 um"


# =============================================================================
# Balance of the groups and levels
# =============================================================================

proc balance_edit_begin {} {}
proc balance_edit_end {} {}

set spread [balance_clk_core -placement 15.0 delay]
if {$spread > 30} {
  utl::error FLW 847 [format "the groups of clk_core stay %.1f ps apart at SS" $spread]
}

# =============================================================================
# Late registers
# =============================================================================

# Run top-route-5's tree stage hung the sample_valid registers of u_hist0
# and u_hist5 on one leaf 160 um away, behind the builder's wire buffers, and
# clocked them 70 and 100 ps after the mean: two thirds of the skew. Once
# the groups are balanced, a register more than 40 ps after the mean moves to
# the nearest leaf within 50 um whose registers are within 30 ps of the mean.
# Buffers that then drive nothing go.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk_core] name core_pins core_means
set core_mean [sta::time_sta_ui [dict get $core_means slow]]
set leaf_times {}
set late_pins {}
dict for {pin corners} $core_pins {
  set time [sta::time_sta_ui [dict get $corners slow]]
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend leaf_times [[$iterm getNet] getName] $time
  if {$time > $core_mean + 40.0} {
    lappend late_pins $iterm
  }
}
set leaf_places {}
dict for {net_name times} $leaf_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {abs($mean - $core_mean) > 30.0} continue
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_places $net_name [pin_location $iterm]
    }
  }
}
set moved_count 0
set emptied {}
foreach iterm $late_pins {
  lassign [pin_location $iterm] x y
  set nearest ""
  set nearest_distance [um_to_dbu 50]
  dict for {net_name place} $leaf_places {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance <= $nearest_distance} {
      set nearest $net_name
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::warn FLW 958 "no leaf near the late clock pin [[$iterm getInst] getName]"
    continue
  }
  dict set emptied [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $nearest]
  incr moved_count
}
set removed_count 0
foreach net_name [dict keys $emptied] {
  incr removed_count [llength [remove_dead_drivers [$block findNet $net_name]]]
}
utl::info FLW 957 "$moved_count late clock pins moved to a nearer leaf, $removed_count idle buffers removed"

global_connect

# =============================================================================
# Constraints on the built tree
# =============================================================================

constrain_built_tree

# =============================================================================
# Timing repair at both corners
# =============================================================================

repair_corners 20 15

# =============================================================================
# Legal placement
# =============================================================================

legalize_placement

# The clock cells stay where the tree was balanced, since the repairs after
# global routing legalize again and route the moved cells' nets anew. In run
# top-route-3 parts of the partition tree ended on M2 after those repairs.
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
utl::info FLW 854 "$fixed clock cells fixed in place"

global_connect

estimate_parasitics -placement
puts [format "After repair, slow: setup %.1f hold %.1f ps, fast: setup %.1f hold %.1f ps" {*}[corner_slack]]

save_stage 8_cts

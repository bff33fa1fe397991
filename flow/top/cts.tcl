# =============================================================================
# cts.tcl
# clk_core trunk and trees, pclk tree, repair at both corners
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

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
set delay_buffer     BUFx4_ASAP7_75t_L
set tree_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Places a buffer centred on x y (dbu) that drives the given pins over a new
# net. The net's name must differ from the buffer's: a SPEF node or a Verilog
# wire of the same name as an instance is read as that instance.
proc add_clock_buffer {master_name name net_name x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set source "NULL"
  foreach iterm $loads {
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  if {$source ne "NULL"} {
    [$buffer findITerm A] connect $source
  }
  [$buffer findITerm Y] connect $net
  return $buffer
}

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

# Mean rising arrival over pins, for each scene: {scene ps}
proc mean_arrival {pins} {
  set sums {}
  foreach pin $pins {
    dict for {scene time} [rising_arrival $pin] {
      dict lappend sums $scene $time
    }
  }
  set result {}
  dict for {scene times} $sums {
    dict set result $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $result
}

# Mean rising arrival at the clk_core register clock pins of the top
proc register_arrival {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set result {}
  dict for {scene seconds} $means {
    dict set result $scene [sta::time_sta_ui $seconds]
  }
  return $result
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
set foot_y     [expr {$band_y + 4 * $row_step}]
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

# A balanced binary tree along the band: the foot of the trunk, two branches
# at the quarter points, four pairs, each pair driving two partition pins 76 um
# apart. Every pin sees the same cells and lengths of wire.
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
  [$buffer findITerm A] connect $lanes_net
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
set group_roots {}
set group_nets  {}
set offset 1
dict for {group pins} $groups {
  set root [add_clock_buffer $branch_buffer clk_core_${group}_root clk_core_${group}_net \
    $trunk_x [expr {$tap_y - $offset * $row_step}] $pins]
  dict set group_roots $group [$root getName]
  lappend group_nets [[$root findITerm Y] getNet]
  utl::info FLW 848 "clk_core $group registers: [llength $pins]"
  incr offset
}

set apb_net [mux_net u_clock_mux_pclk]
$apb_net setSigType CLOCK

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
  $iterm connect [lindex $best 1]
}

# =============================================================================
# Balance of the groups and levels
# =============================================================================

# Each partition reaches its own clk_core registers some 70 ps after its pin
# (its views' clock tree paths), so the top's registers and SRAMs must be
# clocked that much after the partition pins. Every group is brought to the
# latest one at SS by buffers in series at its root, one per round, until all
# are within 15 ps, since one BUFx4 moves a group by about 24 ps.
set lane_clock_pins [lmap iterm $partition_pins { get_pins [[$iterm getInst] getName]/clk_core }]
set internal [partition_insertion clk_core]
set_propagated_clock [all_clocks]

# The SS arrival of each group at its registers: {root ps}
proc group_arrivals {} {
  global lane_clock_pins internal group_of group_roots
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  set lanes [mean_arrival $lane_clock_pins]
  dict set found clk_core_lanes_root [expr {[dict get $lanes slow] + [dict get $internal slow]}]
  lassign [::clock_arrival::measure clk_core] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $group_of [$inst getName]]} continue
    dict lappend sums [dict get $group_of [$inst getName]] [sta::time_sta_ui [dict get $corners slow]]
  }
  dict for {group times} $sums {
    dict set found [dict get $group_roots $group] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  utl::info FLW 846 "clk_core registers at SS: [join [lmap {root time} $found { format {%s %.1f} $root $time }] {, }] ps"
  return $found
}

# Removes one buffer by hand. remove_buffers with a name that matches nothing
# strips every buffer, the clock tree too.
proc take_back_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set group_of {}
dict for {group pins} $groups {
  foreach iterm $pins {
    dict set group_of [[$iterm getInst] getName] $group
  }
}

set tolerance 15.0
set settled {}
set last_buffer {}
set arrivals [group_arrivals]
for {set round 0} {$round < 10} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {root time} $arrivals {
    if {$latest - $time > $tolerance && $root ni $settled} {
      lappend early $root
    }
  }
  if {![llength $early]} break
  # A group far behind gets several buffers in one round, one for each 30 ps
  # of its gap, so that the partitions' short branch catches up in a few rounds
  foreach root $early {
    set count [expr {max(1, int(($latest - [dict get $arrivals $root]) / 30.0))}]
    lassign [[sta::sta_to_db_inst [get_cells $root]] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set input [get_pins $root/A]
      set name ${root}_delay_${round}_$step
      insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${root}_delay_net_${round}_$step
    }
    # The tool appends a number to the name it is given, so the buffer is
    # found as the driver of the root's input
    foreach iterm [[[[[ord::get_db_block] findInst $root] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set last_buffer $root [[$iterm getInst] getName]
      }
    }
  }
  set previous $arrivals
  set arrivals [group_arrivals]

  # A step past the latest group that leaves a larger gap is taken back
  set taken_back 0
  foreach root $early {
    set before [expr {$latest - [dict get $previous $root]}]
    set after  [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [dict get $arrivals $root]}]
    if {$after < 0 && abs($after) > abs($before)} {
      take_back_buffer [dict get $last_buffer $root]
      lappend settled $root
      incr taken_back
    }
  }
  if {$taken_back} {
    set arrivals [group_arrivals]
  }
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
if {$spread > 30} {
  utl::error FLW 847 [format "the groups of clk_core stay %.1f ps apart at SS" $spread]
}

global_connect

# =============================================================================
# Constraints on the built tree
# =============================================================================

# With the tree in place the port delays count from the registers' mean
# arrival, which the SDC finds once the flag is set
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func

puts "After the clock trees"
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
}
puts [format "Before repair, slow: setup %.1f hold %.1f ps, fast: setup %.1f hold %.1f ps" \
  [scene_slack slow max] [scene_slack slow min] [scene_slack fast max] [scene_slack fast min]]

# =============================================================================
# Timing repair at both corners
# =============================================================================

# scan_enable is left free, so that each scan input's path from the previous
# flop is timed and gets its hold repair here, as it will be checked in shift
unset_case_analysis [get_ports scan_enable]

repair_timing -setup -setup_margin 20 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 15 -verbose

set_case_analysis 0 [get_ports scan_enable]

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
puts [format "After repair, slow: setup %.1f hold %.1f ps, fast: setup %.1f hold %.1f ps" \
  [scene_slack slow max] [scene_slack slow min] [scene_slack fast max] [scene_slack fast min]]

save_stage 8_cts

# =============================================================================
# floorplan.tcl
# L outline, partitions, SRAMs and pins of egret_cdr
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $build/1_synth.v
link_design egret_cdr
read_constraints func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# =============================================================================
# Grid
# =============================================================================

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 811 "site asap7sc7p5t not found"
}

set site       [core_site]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# A lane origin on a multiple of 1.728 um sits on every M1 to M7 track and on
# the site grid, so the partition's pins line up with the top's tracks. The
# core starts one such step in from the west and east edges, so lane 0 stands
# on the core's edge, and four rows in from the south and north edges.
set lane_grid 1.728
set margin_x  $lane_grid
set margin_y  [expr {4 * $row_height}]

# =============================================================================
# Objects
# =============================================================================

set lanes {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend lanes [$block findInst u_lane$index]
}
set srams {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend srams [find_sram $index]
}
foreach lane $lanes {
  if {$lane eq "NULL"} {
    utl::error FLW 810 "a partition instance is missing from the netlist"
  }
}

set lane_master  [[lindex $lanes 0] getMaster]
set lane_width   [um [$lane_master getWidth]]
set lane_height  [um [$lane_master getHeight]]
set sram_master  [[lindex $srams 0] getMaster]
set sram_width   [um [$sram_master getWidth]]
set sram_height  [um [$sram_master getHeight]]

# Standard cells count after the scan swap, each flop at its scan twin's area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regsub {^DFF([HL])QN(x[0-9])_} [$master getName] {SDF\1\2_} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set lane_area [expr {8 * $lane_width * $lane_height}]
set sram_area [expr {8 * $sram_width * $sram_height}]

# =============================================================================
# Routing band under the notch
# =============================================================================

# Every core-side pin of lanes 4 to 7 runs west through the band, on M4 and M6
# at half of their track capacity.
set band_wires 0
foreach lane [lrange $lanes 4 7] {
  foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[[$mterm getBBox] yMin] > [$lane_master getHeight] / 2} {
      incr band_wires
    }
  }
}
set tracks_per_um 0.0
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [$layer getPitchY]]}]
}
set band_capacity [expr {$tracks_per_um / 2.0}]
set band_height   [round_up [expr {$band_wires / $band_capacity}] $row_height]

# =============================================================================
# Outline
# =============================================================================

set strip_height [expr {round(6.0 / $row_height) * $row_height}]
set lane_pitch   [round_up $lane_width $lane_grid]
set lane_x0      $margin_x
set lane_y0      [expr {$margin_y + $strip_height}]

set bar_width    [expr {2 * $margin_x + 8 * $lane_pitch}]
set band_y0      [expr {$lane_y0 + [round_up $lane_height $row_height]}]
set bar_height   [expr {$band_y0 + $band_height + $margin_y}]
set arm_width    [expr {2 * $margin_x + 4 * $lane_pitch}]

# Size the arm for 52% over the L. Taps take tap_share of the free rows.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$primary_tag]
set tap_distance 25.0
set tap_share    [expr {[um [$tap_master getWidth]] / $tap_distance}]
set utilization  0.52
set macro_area   [expr {$lane_area + $sram_area}]
set core_needed  [expr {($cell_area + (1 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]
set bar_core     [expr {($bar_width - 2 * $margin_x) * ($bar_height - 2 * $margin_y)}]
set arm_core_width [expr {$arm_width - 2 * $margin_x}]
set arm_height   [round_up [expr {($core_needed - $bar_core) / $arm_core_width}] $row_height]

# The arm must hold one row of SRAMs with their halos and, above them, the
# rows of the read port's output registers
set sram_halo   2.16
set output_rows 12
set arm_least   [round_up [expr {$sram_height + 2 * $sram_halo + $output_rows * $row_height}] $row_height]
if {$arm_height < $arm_least} {
  utl::info FLW 812 "arm raised from $arm_height to $arm_least um to hold the SRAMs"
  set arm_height $arm_least
}

# The outline of RTL freeze bounds the die (the specification's 202,820 um2
# as the L's bounding box). The sizing above gave 14 rows more than that
# outline on the netlist of commit 8fbbe3f, and the bound takes them back.
set die_area_bound 202820.0
set arm_most [expr {floor(($die_area_bound / $bar_width - $bar_height) / $row_height) * $row_height}]
if {$arm_height > $arm_most} {
  utl::info FLW 819 [format "arm lowered from %.2f to %.2f um to keep the outline of RTL freeze" $arm_height $arm_most]
  set arm_height $arm_most
}
set die_height [expr {$bar_height + $arm_height}]

# =============================================================================
# Die and rows
# =============================================================================

set die_outline [list \
  0 0 \
  $bar_width 0 \
  $bar_width $bar_height \
  $arm_width $bar_height \
  $arm_width $die_height \
  0 $die_height]
set core_outline [list \
  $margin_x $margin_y \
  [expr {$bar_width - $margin_x}] $margin_y \
  [expr {$bar_width - $margin_x}] [expr {$bar_height - $margin_y}] \
  [expr {$arm_width - $margin_x}] [expr {$bar_height - $margin_y}] \
  [expr {$arm_width - $margin_x}] [expr {$die_height - $margin_y}] \
  $margin_x [expr {$die_height - $margin_y}]]

set polygon_die 1
if {[info exists ::env(TOP_RECTANGLE_DIE)] && $::env(TOP_RECTANGLE_DIE)} {
  set polygon_die 0
}
if {$polygon_die} {
  initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
} else {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $bar_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$bar_width - $margin_x}] [expr {$die_height - $margin_y}]]
}
source $platform/openRoad/make_tracks.tcl

# =============================================================================
# Partitions
# =============================================================================

# Lane 0 at the west, all in R0 so that the PHY pins face south. Two rows
# stay clear above and below each partition for access to its pins.
foreach lane $lanes index {0 1 2 3 4 5 6 7} {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y0] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  odb::dbBox_create $lane 0 [expr {round(2 * $row_height * $dbu)}] 0 [expr {round(2 * $row_height * $dbu)}]
}

# =============================================================================
# SRAMs
# =============================================================================

# One slot per lane across the arm. Each SRAM stands near the east end of its
# slot with its pins facing west, towards its histogram engine. Its centre is
# moved to the middle between a VDD and a VSS strap of M9, so that bumps of
# both rails feed it from either side. At the slot's end, the arm's last SRAM
# stood 22 um from its nearest VDD strap (run top-ir-sram). The grid stage
# lays the M9 straps every 25 um from 24.2 um east of the core's edge.
set arm_y0       [expr {$bar_height - $margin_y}]
set slot_width   [expr {$arm_core_width / 8.0}]
set strap_pitch  25.0
set strap_origin [expr {$margin_x + 24.2}]
foreach sram $srams index {0 1 2 3 4 5 6 7} {
  set x [expr {$margin_x + ($index + 1) * $slot_width - $sram_width - $sram_halo}]
  set centre [expr {$x + $sram_width / 2 - $strap_origin}]
  set centre [expr {$strap_origin + $strap_pitch * (floor($centre / $strap_pitch) + 0.5)}]
  set x [expr {$centre - $sram_width / 2}]
  set x [expr {round($x / $lane_grid) * $lane_grid}]
  set y [expr {$arm_y0 + $sram_halo}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
  $sram setPlacementStatus FIRM
  set halo [expr {round($sram_halo * $dbu)}]
  odb::dbBox_create $sram $halo $halo $halo $halo
}

# =============================================================================
# Blockages over the notch
# =============================================================================

# A rectangular die needs the notch closed to cells and wires, so the
# command-address block can take it. The blockage starts where the core of the
# L ends.
if {!$polygon_die} {
  set notch [list [expr {$arm_width - $margin_x}] [expr {$bar_height - $margin_y}] $bar_width $die_height]
  set box [lmap value $notch {expr {round($value * $dbu)}}]
  odb::dbBlockage_create $block {*}$box
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
  set rows_cut 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < [lindex $box 1] || [$bbox xMax] <= [lindex $box 0]} continue
    set sites [expr {([lindex $box 0] - [$bbox xMin]) / [$row getSpacing]}]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [$bbox xMin] [$bbox yMin] $orient HORIZONTAL $sites $spacing
    incr rows_cut
  }
  utl::info FLW 813 "rectangular die: notch blocked, $rows_cut rows cut at the notch"
}

# =============================================================================
# Rows, taps and ties
# =============================================================================

# Rows are cut around each macro by its own halo
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x 0 \
  -halo_width_y 0

# One tie cell for every load, so that no tie net spans the die
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_tag/H

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# =============================================================================
# Test clock muxes
# =============================================================================

# The rclk muxes stand in the strip under their partition's rclk pin, the
# clk_core mux at the arm's north-east end and the pclk mux on the west edge.
proc mux_cells {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name/*" [$inst getName]] || [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 814 "no cells found for $name"
  }
  return $found
}

# Side by side in the row at y, from x eastwards on free sites, and fixed.
# The placer keeps them where they are.
proc place_cells {cells x y} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 817 "no row at ($x, $y) um for [[lindex $cells 0] getName]"
  }
  set box  [$row getBBox]
  set step [$row getSpacing]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set left [expr {[$box xMin] + ($target_x - [$box xMin]) / $step * $step}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set left [expr {[$box xMin] + ([lindex $span 1] - [$box xMin] + $step - 1) / $step * $step}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $left [expr {$left + $width}]]
    set left [expr {$left + $width}]
  }
}

set strip_middle [expr {$margin_y + $strip_height / 2.0}]
foreach lane $lanes index {0 1 2 3 4 5 6 7} {
  set pin [[$lane getMaster] findMTerm rclk]
  set x   [expr {[um [[$lane getBBox] xMin]] + [um [[$pin getBBox] xMin]] - 0.5}]
  place_cells [mux_cells u_clock_mux_rclk$index] $x $strip_middle
}

# =============================================================================
# Pins
# =============================================================================

proc pin_size {layer_name} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set width  [um [$layer getWidth]]
  set length [expr {max(0.2, [$layer getArea] / $width)}]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list $width $length]
  }
  return [list $length $width]
}

proc place_port {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [pin_size $layer] -force_to_die_boundary
}

# Pins land on tracks, which place_pin reports for each of them
suppress_message PPL 70

# PHY pins under their partition, one to one with the partition's own pins
foreach lane $lanes index {0 1 2 3 4 5 6 7} {
  set lane_x [um [[$lane getBBox] xMin]]
  foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] > [$lane_master getHeight] / 2} continue
    set name [$mterm getName]
    switch -glob -- $name {
      rclk       { set port rclk$index }
      rst_rclk_n { set port rst_rclk${index}_n }
      phy_*      { set port [regsub {^phy_} $name phy${index}_] }
      default    { utl::error FLW 815 "unexpected pin $name on the south edge of egret_lane" }
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {$lane_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_port $port [$layer getName] $x 0
  }
}

# Read data on the arm's north edge, lane 0 at the west
set north_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match mc_* $name]} continue
  set name
}]]
set north_ports [concat [lsearch -all -inline -not $north_ports mc_read_valid] mc_read_valid]
set north_x0 [expr {$margin_x + 2.0}]
set north_x1 [expr {$arm_width - $margin_x - 6.0}]
set step [expr {($north_x1 - $north_x0) / [llength $north_ports]}]
set index 0
foreach name $north_ports {
  if {[regexp {\[(\d+)\]} $name -> bit]} {
    set slot $bit
  } else {
    set slot $index
  }
  set x [expr {$north_x0 + ($slot + 0.5) * $step}]
  place_port $name [expr {$slot % 2 ? "M5" : "M3"}] $x $die_height
  incr index
}

# Core clock and reset at the arm's north-east end
place_port clk_core   M5 [expr {$arm_width - $margin_x - 3.0}] $die_height
place_port rst_core_n M5 [expr {$arm_width - $margin_x - 4.0}] $die_height

# APB and scan on the arm's west edge, APB to the north
set west_ports {}
foreach pattern {pclk presetn apb_p* scan_clk scan_mode scan_enable scan_in* scan_out*} {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]] {
    if {$bterm ni $west_ports} {
      lappend west_ports $bterm
    }
  }
}
set west_y1 [expr {$die_height - $margin_y - 2.0}]
set west_y0 [expr {$bar_height + 2.0}]
set step [expr {($west_y1 - $west_y0) / [llength $west_ports]}]
set index 0
foreach name $west_ports {
  place_port $name [expr {$index % 2 ? "M6" : "M4"}] 0 [expr {$west_y1 - ($index + 0.5) * $step}]
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 816 "[llength $unplaced] ports have no place, first [lrange $unplaced 0 9]"
}

# Core clock and APB clock muxes beside their root ports
place_cells [mux_cells u_clock_mux_core] [expr {$arm_width - $margin_x - 8.0}] [expr {$die_height - $margin_y - 2.0}]
place_cells [mux_cells u_clock_mux_pclk] [expr {$margin_x + 1.0}] [expr {$west_y1 - 1.0}]

# =============================================================================
# Read port output registers
# =============================================================================

# The output registers of the read port and the inverters after them are
# placed in the top rows of the arm, each under its mc_ pin, and fixed. Left
# to the placer, they settle halfway to the band registers and the 445 ps
# output budget is lost on the wire. Flops are counted at their scan twin's
# width, which they take at the scan swap.
proc port_driver_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cells [linsert $cells 0 $driver]
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc placed_width {inst} {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9])_} [$master getName] {SDF\1\2_} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  return [$master getWidth]
}

# The top rows of the arm, each with the taps already in it
set arm_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= round(($bar_height - $margin_y) * $dbu)} {
    lappend arm_rows [list [[$row getBBox] yMin] $row]
  }
}
set arm_rows [lrange [lsort -integer -decreasing -index 0 $arm_rows] 0 [expr {$output_rows - 1}]]
array set row_taps {}
array set row_next {}
foreach item $arm_rows {
  lassign $item y row
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set row_taps($y) [lsort -integer -index 0 $spans]
  set row_next($y) [[$row getBBox] xMin]
}

set output_registers 0
foreach name $north_ports {
  set cells [port_driver_cells [$block findBTerm $name]]
  if {![llength $cells]} {
    utl::error FLW 818 "no output register found for $name"
  }
  set width 0
  foreach cell $cells {
    incr width [placed_width $cell]
  }
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set target [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]

  # The row that takes the unit closest to its pin, past any tap in the way
  set best ""
  foreach item $arm_rows {
    lassign $item y row
    set step [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set x [expr {max($target, $row_next($y))}]
    set x [expr {$origin + ($x - $origin + $step - 1) / $step * $step}]
    foreach span $row_taps($y) {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set x [expr {$origin + ([lindex $span 1] - $origin + $step - 1) / $step * $step}]
      }
    }
    if {$x + $width > [[$row getBBox] xMax]} continue
    set cost [expr {abs($x - $target) + ([lindex [lindex $arm_rows 0] 0] - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 809 "no room in the top rows for the output register of $name"
  }
  lassign $best cost x y row
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr x [placed_width $cell]
  }
  set row_next($y) $x
  incr output_registers
}

# =============================================================================
# Report
# =============================================================================

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$tap_master getName]} {
    set tap_area [expr {$tap_area + [um [$tap_master getWidth]] * $row_height}]
  }
}
set l_core [expr {$bar_core + $arm_core_width * $arm_height}]
set used   [expr {$cell_area + $tap_area + $macro_area}]
odb::dbDoubleProperty_create $block core_area_um2 $l_core

set report [open $build/2_floorplan.txt w]
puts $report [format "%-26s %s" "die" [expr {$polygon_die ? "polygon (L)" : "rectangle, notch blocked"}]]
puts $report [format "%-26s %.3f x %.3f um" "bar" $bar_width $bar_height]
puts $report [format "%-26s %.3f x %.3f um" "arm" $arm_width $arm_height]
puts $report [format "%-26s %.3f um (%d wires at %.2f per um)" "band" $band_height $band_wires $band_capacity]
puts $report [format "%-26s %.3f um" "strip" $strip_height]
puts $report [format "%-26s %d in the top %d rows" "read port output registers" $output_registers $output_rows]
puts $report [format "%-26s %.3f um at pitch %.3f um" "partition width" $lane_width $lane_pitch]
puts $report [format "%-26s %.1f um2" "standard cells" $cell_area]
puts $report [format "%-26s %.1f um2" "taps" $tap_area]
puts $report [format "%-26s %.1f um2" "SRAMs" $sram_area]
puts $report [format "%-26s %.1f um2" "partitions" $lane_area]
puts $report [format "%-26s %.1f um2" "core over the L" $l_core]
puts $report [format "%-26s %.1f %%" "utilization" [expr {100.0 * $used / $l_core}]]
close $report
puts [exec cat $build/2_floorplan.txt]

save_stage 2_floorplan

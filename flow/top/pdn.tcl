# =============================================================================
# pdn.tcl
# Power grid of egret_cdr from the M9 bumps down
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Supplies
# =============================================================================

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Bumps sit on M9 at 50 um for each rail, VSS halfway between two VDD bumps.
set bump_pitch 50.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails and the standard-cell mesh
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 runs over the partitions too and meets their M6 straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Power-only layers, at the deck's widest single-width strap. The SRAM drop
# of the second routed top arose mostly on M9 and M8 (run top-ir-sram), so M8
# runs at an eighth of the bump pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 \
  -spacing [expr {$bump_pitch / 2 - 2.0}] -pitch $bump_pitch -offset [expr {$bump_pitch / 2 - 0.8}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================

# The partition's M6 straps are its supply pins. They are joined from the
# top's M7 straps, with V6 cuts spread to the deck's 45 nm spacing.
define_pdn_grid -name partitions -macro -cells egret_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# =============================================================================
# SRAMs
# =============================================================================

# The SRAM supplies run along M4. With only the core M5 straps across them,
# VSS dropped 3.5% at the first SRAM, so each SRAM gets M5 straps at a quarter
# of the core pitch, joined to the core M6 straps.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# =============================================================================
# Rows without strapped rails
# =============================================================================

# pdngen stops the M5 straps short of the first row above each partition, so
# that row's VDD rail reached the grid through one via up to 430 um away, and
# a buffer there read 245% of drop. A row whose rails go more than three strap
# pitches without an M2 to M3 via is removed with its taps before placement.
set rail_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict lappend rail_vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

set longest_gap [expr {round(3 * 5.4 * $dbu)}]
set rows_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set fed 1
  foreach rail_y [list [$box yMin] [$box yMax]] {
    set xs {}
    if {[dict exists $rail_vias $rail_y]} {
      foreach x [dict get $rail_vias $rail_y] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend xs $x
        }
      }
    }
    set points [concat [$box xMin] [lsort -integer $xs] [$box xMax]]
    foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
      if {$right - $left > $longest_gap} {
        set fed 0
      }
    }
  }
  if {$fed} continue

  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} continue
    if {[$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} continue
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      utl::error FLW 831 "[$inst getName] stands in row [$row getName], whose rails reach no strap"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbRow_destroy $row
  incr rows_removed
}
utl::info FLW 832 "$rows_removed rows removed whose rails reach no strap"

# A removed row's rail that no kept row shares is left with no via up, and
# the grid check fails on it (the row under the partitions in the clean run
# of this flow). Such rails go, with their M1 to M2 vias.
set row_edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_edges [$box yMin] 1
  dict set row_edges [$box yMax] 1
}
set rails_removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[dict exists $row_edges $y] || [dict exists $rail_vias $y]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} continue
      } elseif {[[$box getTechLayer] getName] ni {M1 M2} || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      odb::dbSBox_destroy $box
      incr rails_removed
    }
  }
}
utl::info FLW 956 "$rails_removed rail shapes removed that no kept row uses"

# =============================================================================
# Bumps
# =============================================================================

# Each bump lands on its rail's M9 strap through a 16 um pad. The pads are
# the grid's pins, and their centres are listed for the drop analysis.
set pad_length 16.0
set m9 [[ord::get_db_tech] findLayer M9]
set bumps [open $build/bumps.tsv w]
puts $bumps "net\tlayer\tx_um\ty_um"
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set first [expr {$net_name eq "VDD" ? $bump_pitch / 2 : $bump_pitch}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low  [expr {[$box yMin] / double($dbu) + $pad_length / 2}]
      set high [expr {[$box yMax] / double($dbu) - $pad_length / 2}]
      for {set y $first} {$y <= $high} {set y [expr {$y + $bump_pitch}]} {
        if {$y < $low} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [$box xMin] [expr {round(($y - $pad_length / 2) * $dbu)}] \
          [$box xMax] [expr {round(($y + $pad_length / 2) * $dbu)}]
        $pin setPlacementStatus FIRM
        puts $bumps [format "%s\tM9\t%.3f\t%.3f" $net_name $x $y]
      }
    }
  }
}
close $bumps

# =============================================================================
# Checks
# =============================================================================

# Every rail, strap and macro pin must reach the bumps
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

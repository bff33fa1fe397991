# =============================================================================
# check_targets_layout.tcl
# Cell flavours and utilization of one database
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(TARGET_DATABASE)

if {![file exists $database]} {
  utl::error CHK 20 "no database $database"
}

# Liberty is only needed to estimate parasitics
if {[info exists ::env(TARGET_ESTIMATE)]} {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach library $::env(TARGET_EXTRA_LIBERTY) {
    read_liberty $library
  }
}

read_db $database
set block [ord::get_db_block]

# =============================================================================
# Cells and areas
# =============================================================================

# Fillers and decaps are left out of both counts; taps count as area only
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}

# The top's floorplan records the area of its L on the block
set property [odb::dbDoubleProperty_find $block core_area_um2]
if {$property ne "NULL"} {
  set core_area [$property getValue]
  set core_shape L
} else {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set core_shape rectangle
}

puts [format "TARGET cells %d %d" $cells $slvt]
puts [format "TARGET area %.3f %.3f %.3f %.3f %s" $cell_area $tap_area $macro_area $core_area $core_shape]

# =============================================================================
# Netlist and estimated parasitics
# =============================================================================

if {[info exists ::env(TARGET_ESTIMATE)]} {
  source $platform/setRC.tcl
  write_verilog $::env(TARGET_ESTIMATE).v
  estimate_parasitics -placement -spef_file $::env(TARGET_ESTIMATE).spef
  puts "TARGET estimated $::env(TARGET_ESTIMATE)"
}
puts "TARGET done"

# =============================================================================
# dump_layout.tcl
# Instance, pin and outline boxes of a database as text
# =============================================================================
# Usage: openroad -exit scripts/dump_layout.tcl with DUMP_DB and DUMP_OUT set

set database $::env(DUMP_DB)
set output   $::env(DUMP_OUT)

read_db $database
set block [ord::get_db_block]
set scale [$block getDefUnits]
set file  [open $output w]

proc microns {value} {
  global scale
  return [format %.3f [expr {double($value) / $scale}]]
}

# Outline
set die [$block getDieArea]
puts $file "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Instances
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$instance isPlaced]} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  }
  if {[string match "*TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    set kind physical
  }
  set box [$instance getBBox]
  puts $file "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$instance getName]"
}

# Pins
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$term getName]"
    }
  }
}
close $file

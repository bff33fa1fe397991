# =============================================================================
# place.tcl
# Port buffers, repair and detailed placement of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch
read_constraints func

estimate_parasitics -placement

# =============================================================================
# Electrical repair
# =============================================================================

# Every port that switches gets a buffer. buffer_ports skips the inputs that
# case analysis holds, so the two test inputs are buffered by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
set block [ord::get_db_block]
foreach name {scan_mode scan_enable} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_tag -load_pins $loads \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# The read data port buffers join the output registers in their fence
set fence [$block findRegion read_port_outputs]
foreach bterm [$block getBTerms] {
  if {![string match mc_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getRegion] eq "NULL"} {
      $fence addInst [$iterm getInst]
    }
  }
}

repair_design -verbose

# =============================================================================
# Timing repair
# =============================================================================

estimate_parasitics -placement
puts "Before timing repair"
report_worst_slack -max -digits 1
report_tns -digits 1

if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_last_gasp -verbose
}

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
puts "After detailed placement"
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_place

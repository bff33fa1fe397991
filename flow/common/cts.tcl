# =============================================================================
# cts.tcl
# Clock buffers and constraints on the built trees
# =============================================================================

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

# With the tree in place the port delays count from the registers' mean
# arrival, which the SDC finds once the flag is set
proc constrain_built_tree {} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints func

  puts "After the clock trees"
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1
  }
  puts [format "Before repair, slow: setup %.1f hold %.1f ps, fast: setup %.1f hold %.1f ps" {*}[corner_slack]]
}

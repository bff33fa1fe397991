# =============================================================================
# egret_cdr_func.sdc
# Functional mode constraints of the top level
# =============================================================================

# Units are those of the ASAP7 libraries: ps and fF

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 888.89 [get_ports clk_core]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rclk$lane -period 888.89 [get_ports rclk$lane]
}
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The histogram SRAM has a typical view only, so it gets 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Mode
# =============================================================================

# Functional mode: the ten test clock muxes pass the functional clocks, the
# scan flops take D and the reset synchronizers run
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# rclk0 to rclk7: PHY lanes
# =============================================================================

# The rclk registers stand inside the partitions, which the mean arrival does
# not count, so with a built tree the PHY budgets would start at the rclk port
# and lose the partition's own insertion (about 280 ps at SS). Once the tree is
# built, each lane's budgets are moved by the arrival at its partition's rclk
# pin plus the midpoint of the partition's clock tree paths in its Liberty view.
# With both corners loaded, the late figure moves the -max delays and the early
# one the -min delays.
proc lane_register_arrival {lane} {
  # In a flat netlist the partition's registers are the top's own, and the
  # mean arrival already counts them
  set libraries [get_libs -quiet egret_lane*]
  if {![llength $libraries]} {
    return {0.0 0.0}
  }
  set inside {}
  foreach library $libraries {
    set file [open [get_property $library filename]]
    set text [read $file]
    close $file
    set start [string first {pin("rclk")} $text]
    set text [string range $text $start [expr {$start + 1200}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> value]} {
        error "no $type on pin rclk of [get_name $library]"
      }
      lappend values $value
    }
    lappend inside [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  # Before the tree (an early run, with ideal clocks) the pin has no
  # propagated arrival, and the budgets stay at the port, as at_mean_arrival
  # gives '-clock' alone there
  set pin [get_pins u_lane$lane/rclk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals rclk$lane] || ![get_property [get_clocks rclk$lane] is_propagated]} {
    return {0.0 0.0}
  }
  set times [dict get $arrivals rclk$lane]
  set at_pin [lmap {corner seconds} $times { sta::time_sta_ui $seconds }]
  return [list [expr {[tcl::mathfunc::min {*}$at_pin] + [tcl::mathfunc::min {*}$inside]}] \
               [expr {[tcl::mathfunc::max {*}$at_pin] + [tcl::mathfunc::max {*}$inside]}]]
}

foreach lane {0 1 2 3 4 5 6 7} {
  set rclk_outside [at_mean_arrival rclk$lane]
  set early 0.0
  set late  0.0
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lassign [lane_register_arrival $lane] early late
  }

  set_input_delay  {*}$rclk_outside -max [expr {360 + $late}] [get_ports phy${lane}_symbols*]
  set_input_delay  {*}$rclk_outside -min [expr {0 + $early}]  [get_ports phy${lane}_symbols*]
  set_output_delay {*}$rclk_outside -max [expr {360 - $late}] [get_ports "phy${lane}_phase* phy${lane}_threshold*"]
  set_output_delay {*}$rclk_outside -min [expr {0 - $early}]  [get_ports "phy${lane}_phase* phy${lane}_threshold*"]

  # Chain 0 of the lane runs on its rclk tree
  set_input_delay  {*}$rclk_outside -max 100 [get_ports "scan_in\[[expr {2 * $lane}]\]"]
  set_input_delay  {*}$rclk_outside -min 0   [get_ports "scan_in\[[expr {2 * $lane}]\]"]
  set_output_delay {*}$rclk_outside -max 100 [get_ports "scan_out\[[expr {2 * $lane}]\]"]
  set_output_delay {*}$rclk_outside -min 0   [get_ports "scan_out\[[expr {2 * $lane}]\]"]
}

# =============================================================================
# clk_core: memory controller
# =============================================================================

set core_outside [at_mean_arrival clk_core]

set_output_delay {*}$core_outside -max 445 [get_ports mc_*]
set_output_delay {*}$core_outside -min 0   [get_ports mc_*]

# Chain 1 of every lane and chains 16 to 18 run on the clk_core tree
set core_scan_in  {}
set core_scan_out {}
foreach chain {1 3 5 7 9 11 13 15 16 17 18} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 100 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# =============================================================================
# pclk: APB
# =============================================================================

set apb_outside [at_mean_arrival pclk]

set_input_delay  {*}$apb_outside -max 2500 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Chain 19 runs on the pclk tree
set_input_delay  {*}$apb_outside -max 100 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb_outside -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0   [get_ports {scan_out[19]}]

# =============================================================================
# Scan ports
# =============================================================================

# Every scan flop takes D in this mode, so nothing on scan_in is captured and
# scan_out carries no data. The specification gives them no budget either.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Raw resets are asserted asynchronously and released through the reset
# synchronizers of each domain, so only a bound of one core cycle on the wire
# to the synchronizers and the partition pins is kept
set_max_delay 888.89 -ignore_clock_latency -from [get_ports {rst_core_n rst_rclk*_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_rclk*_n presetn}]

# =============================================================================
# Crossings between pclk and clk_core
# =============================================================================

# The core-side register access crosses by a four-phase handshake. Request and
# acknowledge pass two-stage synchronizers and the address, write data and
# response are held while the request is high, so one core cycle bounds them all.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# =============================================================================
# Crossings between pclk and the partitions
# =============================================================================

# Configuration and status requests cross into each lane's rclk through the
# partition's own two-stage synchronizers. The top keeps one rclk cycle for
# its wire to the partition pins.
set lane_requests [get_pins {u_lane*/cfg_request u_lane*/stat_request}]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks pclk] -to $lane_requests
set_false_path -hold -from [get_clocks pclk] -to $lane_requests

# The acknowledges leave rclk registers and are synchronized in pclk, again
# with one rclk cycle for the wire
set lane_acknowledges [get_pins {u_lane*/cfg_ack u_lane*/stat_ack}]
set_max_delay 888.89 -ignore_clock_latency -through $lane_acknowledges -to [get_clocks pclk]
set_false_path -hold -through $lane_acknowledges -to [get_clocks pclk]

# The configuration fields and stat_select change at least one pclk cycle
# before the request rises and hold until the acknowledge. The partition
# loads them two synchronizer edges after the request, so two rclk cycles
# bound them.
set lane_held_inputs [get_pins {u_lane*/cfg_phase_gain* u_lane*/cfg_integral_gain* u_lane*/cfg_level_step* u_lane*/cfg_span* u_lane*/cfg_phase_hold u_lane*/cfg_level_hold u_lane*/stat_select*}]
set_max_delay 1777.78 -ignore_clock_latency -from [get_clocks pclk] -to $lane_held_inputs
set_false_path -hold -from [get_clocks pclk] -to $lane_held_inputs

# The status snapshot holds from stat_ack until the request falls, and pclk
# reads it only after synchronizing stat_ack, so two rclk cycles bound it too
set lane_held_outputs [get_pins {u_lane*/stat_data*}]
set_max_delay 1777.78 -ignore_clock_latency -through $lane_held_outputs -to [get_clocks pclk]
set_false_path -hold -through $lane_held_outputs -to [get_clocks pclk]

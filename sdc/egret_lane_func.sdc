# =============================================================================
# egret_lane_func.sdc
# Functional mode constraints of the lane partition
# =============================================================================

# Units are those of the ASAP7 libraries: ps and fF

# =============================================================================
# Clocks
# =============================================================================

create_clock -name rclk     -period 888.89 [get_ports rclk]
create_clock -name clk_core -period 888.89 [get_ports clk_core]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds the scan multiplexers, the clock gates' test enable and
# the reset bypass off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# =============================================================================
# Port drive and load
# =============================================================================

# Every port is driven by a BUFx2 and loaded with 5 fF, the pin's share of the
# top-level wire, as at the top's own ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# rclk: PHY interface
# =============================================================================

set rclk_outside [at_mean_arrival rclk]

# The budgets hold at the top's ports, past its port buffer and wire to this pin
set top_port_allowance 75
set phy_outside        [expr {360 + $top_port_allowance}]

set_input_delay  {*}$rclk_outside -max $phy_outside [get_ports phy_symbols*]
set_input_delay  {*}$rclk_outside -min 0            [get_ports phy_symbols*]
set_output_delay {*}$rclk_outside -max $phy_outside [get_ports {phy_phase* phy_threshold*}]
set_output_delay {*}$rclk_outside -min 0            [get_ports {phy_phase* phy_threshold*}]

# The acknowledges come from rclk registers and are synchronized at the top
set_output_delay {*}$rclk_outside -max 500 [get_ports {cfg_ack stat_ack}]
set_output_delay {*}$rclk_outside -min 0   [get_ports {cfg_ack stat_ack}]

# Chain 0 runs on the rclk tree. Its falling-edge flops come first and take
# scan_in half a cycle after the edge, so only 100 ps is left to the outside.
set_input_delay  {*}$rclk_outside -max 100 [get_ports {scan_in[0]}]
set_input_delay  {*}$rclk_outside -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$rclk_outside -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$rclk_outside -min 0   [get_ports {scan_out[0]}]

# =============================================================================
# clk_core: core interface
# =============================================================================

set core_outside [at_mean_arrival clk_core]

# The core outputs come straight from the read register. 600 ps of the cycle is
# left to the top for its wire to the band register.
set_output_delay {*}$core_outside -max 600 [get_ports {core_symbols* core_error* core_pin* core_valid core_status*}]
set_output_delay {*}$core_outside -min 0   [get_ports {core_symbols* core_error* core_pin* core_valid core_status*}]

# core_move passes the refusal logic before its register. 500 ps is left to the
# top for the alignment unit's register and wire.
set_input_delay  {*}$core_outside -max 500 [get_ports core_move*]
set_input_delay  {*}$core_outside -min 0   [get_ports core_move*]

# Chain 1 runs on the clk_core tree
set_input_delay  {*}$core_outside -max 100 [get_ports {scan_in[1]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[1]}]

# =============================================================================
# Asynchronous and held ports
# =============================================================================

# Raw resets are asserted asynchronously and released through the reset
# synchronizers, so only a bound on the wire to them is kept
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_rclk_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rclk_n rst_core_n}]

# Configuration and status requests cross from pclk through a two-stage
# synchronizer. Their held data is set before the request rises and stays until
# the acknowledge, well over one rclk cycle, so 700 ps bounds all of them.
set_max_delay 700 -ignore_clock_latency -from [get_ports {cfg_request cfg_phase_gain* cfg_integral_gain* cfg_level_step* cfg_span* cfg_phase_hold cfg_level_hold stat_request stat_select*}]
set_false_path -hold -from [get_ports {cfg_request cfg_phase_gain* cfg_integral_gain* cfg_level_step* cfg_span* cfg_phase_hold cfg_level_hold stat_request stat_select*}]

# The status snapshot is held from stat_ack until the request falls, and the top
# reads it in pclk after synchronizing stat_ack
set_max_delay 400 -ignore_clock_latency -to [get_ports stat_data*]
set_false_path -hold -to [get_ports stat_data*]

# =============================================================================
# Crossings between rclk and clk_core
# =============================================================================

# Write Gray pointer: launched from its falling-edge register half an rclk
# cycle after the write, and bounded at 300 ps to the first synchronizer stage
# so that the first entry read at the start is at centered fill
set_max_delay 300 -ignore_clock_latency \
  -from [get_cells u_elastic_buffer/write_gray_falling*] \
  -to   [get_pins u_elastic_buffer/u_write_pointer_sync/first_stage*/D]
set_false_path -hold \
  -from [get_cells u_elastic_buffer/write_gray_falling*] \
  -to   [get_pins u_elastic_buffer/u_write_pointer_sync/first_stage*/D]

# Read Gray pointer: 700 ps to its first synchronizer stage, under one rclk
# cycle, so that the write side sees each step before the next
set_max_delay 700 -ignore_clock_latency \
  -from [get_cells u_elastic_buffer/read_gray*] \
  -to   [get_pins u_elastic_buffer/u_read_pointer_sync/first_stage*/D]
set_false_path -hold \
  -from [get_cells u_elastic_buffer/read_gray*] \
  -to   [get_pins u_elastic_buffer/u_read_pointer_sync/first_stage*/D]

# Advance request and acknowledge: a four-phase handshake through two-stage
# synchronizers. Each level is held until the other side answers, so a bound
# under one cycle of the receiving clock is enough.
set_max_delay 700 -ignore_clock_latency \
  -from [get_clocks clk_core] \
  -to   [get_pins u_elastic_buffer/u_advance_request_sync/first_stage*/D]
set_false_path -hold \
  -from [get_clocks clk_core] \
  -to   [get_pins u_elastic_buffer/u_advance_request_sync/first_stage*/D]

# The acknowledge returns the same way into clk_core
set_max_delay 700 -ignore_clock_latency \
  -from [get_clocks rclk] \
  -to   [get_pins u_elastic_buffer/u_advance_ack_sync/first_stage*/D]
set_false_path -hold \
  -from [get_clocks rclk] \
  -to   [get_pins u_elastic_buffer/u_advance_ack_sync/first_stage*/D]

# Buffer entries to the read register, through the read multiplexer. A new
# entry must settle within 300 ps (0.34 rclk cycle), of which 80 ps is the
# skew of the entry clocks, so the path itself gets 220 ps.
set_max_delay 220 -ignore_clock_latency \
  -from [get_clocks rclk] \
  -to   [get_pins {u_elastic_buffer/read_symbols*/D u_elastic_buffer/read_errors*/D u_elastic_buffer/read_pin*/D}]
set_false_path -hold \
  -from [get_clocks rclk] \
  -to   [get_pins {u_elastic_buffer/read_symbols*/D u_elastic_buffer/read_errors*/D u_elastic_buffer/read_pin*/D}]

# =============================================================================
# egret_lane_shift.sdc
# Scan shift mode constraints of the lane partition
# =============================================================================

# Units are those of the ASAP7 libraries: ps and fF

# =============================================================================
# Clocks
# =============================================================================

# The top's test clock muxes put scan_clk on both clock pins of the partition
create_clock -name scan_clk -period 4000 [get_ports {rclk clk_core}]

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

# Shift mode: every scan flop takes SI, clock gates are open and the
# synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# =============================================================================
# Port drive and load
# =============================================================================

# As in functional mode: a BUFx2 and 5 fF on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# scan_clk: scan ports
# =============================================================================

set scan_outside [at_mean_arrival scan_clk]

# Chain 0 starts on the falling-edge flops of the buffer's write pointer, which
# capture half a cycle after the launch. The outside gets 1000 ps of those 2000.
set_input_delay  {*}$scan_outside -max 1000 [get_ports {scan_in[0]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[0]}]
set_input_delay  {*}$scan_outside -max 2000 [get_ports {scan_in[1]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[1]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# The shift enable is held at 1 above, but it is a scan_clk input all the same
set_input_delay  {*}$scan_outside -max 2000 [get_ports scan_enable]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_enable]

# =============================================================================
# scan_clk: functional ports
# =============================================================================

# The functional ports are timed against scan_clk as well, so that no register
# is left unchecked while its SE is held at 1
set_input_delay  {*}$scan_outside -max 2000 [get_ports {phy_symbols* core_move*}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {phy_symbols* core_move*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {phy_phase* phy_threshold* core_symbols* core_error* core_pin* core_valid core_status* cfg_ack stat_ack}]
set_output_delay {*}$scan_outside -min 0    [get_ports {phy_phase* phy_threshold* core_symbols* core_error* core_pin* core_valid core_status* cfg_ack stat_ack}]

# =============================================================================
# Asynchronous and held ports
# =============================================================================

# Raw resets reach only the reset synchronizers, whose outputs scan_mode
# overrides. The bound on the wire stays as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_rclk_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rclk_n rst_core_n}]

# Configuration and status handshakes are asynchronous in every mode
set_max_delay 700 -ignore_clock_latency -from [get_ports {cfg_request cfg_phase_gain* cfg_integral_gain* cfg_level_step* cfg_span* cfg_phase_hold cfg_level_hold stat_request stat_select*}]
set_false_path -hold -from [get_ports {cfg_request cfg_phase_gain* cfg_integral_gain* cfg_level_step* cfg_span* cfg_phase_hold cfg_level_hold stat_request stat_select*}]

# The status snapshot is held until the request falls
set_max_delay 400 -ignore_clock_latency -to [get_ports stat_data*]
set_false_path -hold -to [get_ports stat_data*]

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
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[0]}]

# Chain 1 ends on the clk_core tree, which ends about 170 ps before the rclk
# tree that sets the mean arrival here. At the top it hangs on the clk_core
# trunk, which arrives after the rclk trees, so 250 ps of hold is left to the
# outside, as for the core outputs below.
set_output_delay {*}$scan_outside -min 250  [get_ports {scan_out[1]}]

# The shift enable is held at 1 above, but it is a scan_clk input all the same
set_input_delay  {*}$scan_outside -max 2000 [get_ports scan_enable]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_enable]

# =============================================================================
# scan_clk: functional ports
# =============================================================================

# The functional ports are timed against scan_clk as well, so that no register
# is left unchecked while its SE is held at 1
set_input_delay  {*}$scan_outside -max 2000 [get_ports {phy_symbols* core_move*}]
set_input_delay  {*}$scan_outside -min 0    [get_ports core_move*]

# The symbols go to the pins' input registers at the far ends of the rclk tree,
# up to 30 ps after its mean. The top holds its PHY inputs through a shift
# (its shift constraints cut them), so they are taken to change no earlier than
# 50 ps after the mean arrival.
set_input_delay  {*}$scan_outside -min 50   [get_ports phy_symbols*]
set_output_delay {*}$scan_outside -max 2000 [get_ports {phy_phase* phy_threshold* cfg_ack stat_ack}]
set_output_delay {*}$scan_outside -min 0    [get_ports {phy_phase* phy_threshold* cfg_ack stat_ack}]

# The core outputs come from clk_core registers. In this partition alone the
# clk_core tree (about 85 ps) ends some 170 ps before the rclk tree (about
# 250 ps), whose 5,000 registers set scan_clk's mean arrival. At the top both
# ends of these paths, this partition's read register and the top's band
# register, hang on the same clk_core trunk. So the outside is given 250 ps of
# hold before the mean arrival, the share that the shorter tree takes off.
set_output_delay {*}$scan_outside -max 2000 [get_ports {core_symbols* core_error* core_pin* core_valid core_status*}]
set_output_delay {*}$scan_outside -min 250  [get_ports {core_symbols* core_error* core_pin* core_valid core_status*}]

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

# =============================================================================
# Paths between the two trees
# =============================================================================

# In shift mode scan_clk drives both trees, so the functional paths between
# them, the crossings of functional mode, are timed as paths of one clock. Each
# ends on the D pin of a scan flop that takes SI while scan_enable is held at 1,
# and each chain keeps to one tree (chain 0 rclk, chain 1 clk_core), so no shift
# path crosses between them. Their hold is no shift-mode requirement; it would
# follow only the difference of the trees' insertion delays, which is about
# -170 ps here and about +250 ps at the top. The scan shift simulation
# (scripts/check_scan.py) passes chain bits through each of these flops with
# scan_enable at 1. Setup stays timed.
set_false_path -hold -to [get_pins {u_elastic_buffer/u_write_pointer_sync/first_stage*/D u_elastic_buffer/u_read_pointer_sync/first_stage*/D u_elastic_buffer/u_advance_request_sync/first_stage*/D u_elastic_buffer/u_advance_ack_sync/first_stage*/D}]
set_false_path -hold -from [get_cells u_elastic_buffer/entry_slot*] \
  -to [get_pins {u_elastic_buffer/read_symbols*/D u_elastic_buffer/read_errors*/D u_elastic_buffer/read_pin*/D}]

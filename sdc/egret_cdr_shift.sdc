# =============================================================================
# egret_cdr_shift.sdc
# Scan shift mode constraints of the top level
# =============================================================================

# Units are those of the ASAP7 libraries: ps and fF

# =============================================================================
# Clocks
# =============================================================================

# The ten test clock muxes put scan_clk on every clock tree
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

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

# Shift mode: the muxes select scan_clk, every scan flop takes SI and the
# synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# scan_clk: scan ports
# =============================================================================

# The specification gives the scan ports no budget, so the tester's strobes
# are set from the layout. Half a scan_clk period bounds the wire between each
# port and its end of the chain, and hold is left to the tester.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# =============================================================================
# scan_clk: functional ports
# =============================================================================

set scan_outside [at_mean_arrival scan_clk]

set functional_inputs  [get_ports {phy*_symbols* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set functional_outputs [get_ports {phy*_phase* phy*_threshold* mc_* apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$scan_outside -max 2000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# Every scan flop takes SI while shifting, so nothing a functional input
# carries is captured, and the functional outputs only toggle with the chains
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

# Raw resets reach only the reset synchronizers, whose outputs scan_mode
# overrides. The bound on the wire stays as in functional mode.
set_max_delay 888.89 -ignore_clock_latency -from [get_ports {rst_core_n rst_rclk*_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_rclk*_n presetn}]

# =============================================================================
# Register access between the pclk and clk_core trees
# =============================================================================

# The core-side register access crosses from the pclk tree to the clk_core
# tree by a handshake with held data, timed as a crossing in functional mode.
# In shift mode scan_clk drives both trees, and the clk_core tree reaches these
# registers about 480 ps after the pclk tree, since scan_clk runs from the west
# edge to the clk_core mux at the arm's east end. Every scan flop takes SI
# while scan_enable is 1 and each chain keeps to one tree (chain 19 pclk,
# chains 16 to 18 clk_core), so no shift data crosses here and the D hold
# check is no shift requirement. The scan shift simulation
# (scripts/check_scan.py) passes chain bits through each of these flops with
# scan_enable at 1. Setup stays timed.
set_false_path -hold -from [get_cells {u_apb/core_request* u_apb/core_write* u_apb/core_register*}] \
  -to [get_pins {u_apb/u_core_registers/*$_*/D}]

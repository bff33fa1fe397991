# =============================================================================
# egret_lane.toml
# Sign-off configuration of the byte-lane partition
# =============================================================================

include = "signoff/egret_lane.limits.toml"
design  = "designs/egret_lane.json"

[files]
synth = "build/lane/1_synth.v"
odb   = "build/lane/final.odb"
gds   = "build/lane/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/egret_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/egret_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the partition, shared with the top
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["phy*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["cfg_ack", "stat_ack"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4]

# Shift: the tester's budget is half the scan period, less for scan_in[0],
# whose chain starts on falling-edge flops
[[timing.port]]
name      = ["phy*", "core_*", "cfg_*", "stat_*", "scan_in[1]", "scan_out*", "scan_enable"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in[0]"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]

# -----------------------------------------------------------------------------
# Macros of the top-level bench
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan, stitched in the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement"

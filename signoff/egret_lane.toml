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

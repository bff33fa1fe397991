# =============================================================================
# egret_cdr.toml
# Sign-off configuration of the top level
# =============================================================================

include = "signoff/egret_cdr.limits.toml"
design  = "design.json"
patience = 4

# The partition's views: its routed ones by default; CI's early run points at
# the views written from its placed database
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/egret_cdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/egret_cdr_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "egret_lane"
lef  = "$lane_views/egret_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "$lane_views/egret_lane_slow.lib", fast = "$lane_views/egret_lane_fast.lib", typical = "$lane_views/egret_lane_typical.lib" }

# -----------------------------------------------------------------------------
# Scan, stitched in the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement"

# -----------------------------------------------------------------------------
# Inputs that the block accepts and does not decode
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "every access type is served alike, so the protection type is not decoded"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field in bits 18, 19 or 22 to 31 (the interface's register fields), so writes to them are ignored"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "egret_apb"
text   = ["default: begin"]
reason = "the access sequencer's state register is loaded only with IDLE, CONFIG_WAIT and FAR, in reset and in every arm, so after reset it never holds the fourth code"

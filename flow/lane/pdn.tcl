# =============================================================================
# pdn.tcl
# Lane power grid from M1 rails to M6 straps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

# =============================================================================
# Grid
# =============================================================================

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the block's supply pins. The top reaches them from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

# =============================================================================
# Checks
# =============================================================================

# Every rail and strap must reach the M6 pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

# =============================================================================
# final.tcl
# Final database, DEF and netlist of the lane
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 10_detail_route

write_final_files $::env(LANE_VT)

save_stage final

# =============================================================================
# final.tcl
# Final database, DEF and netlist of the top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 11_eco

# The partitions and SRAMs stay black boxes in the netlist
write_final_files $::env(TOP_VT)

save_stage final

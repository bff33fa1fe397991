# =============================================================================
# scan_swap.tcl
# Replace each plain flop by its scan twin
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $repository/flow/common/scan.tcl

open_stage 3_pdn

# =============================================================================
# Swap
# =============================================================================

# Each twin is counted, and any register left out of the chains is listed
swap_scan_flops

save_stage 4_scan_swap

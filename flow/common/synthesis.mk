# =============================================================================
# synthesis.mk
# ORFS synthesis settings shared by both levels
# =============================================================================

# slang drops the RTL's assertions (--ignore-assertions in the ORFS preamble)
export SYNTH_HDL_FRONTEND      = slang

# lane.mk and top.mk read the threshold flavours from this line
export ASAP7_USE_VT            = LVT RVT

# The stock FAx1/HAxp5 adder map is slow at SS, so let ABC build the adders
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.89

# =============================================================================
# config.mk
# ORFS synthesis settings for egret_lane
# =============================================================================

LANE_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# =============================================================================
# Design
# =============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = egret_lane
export DESIGN_NICKNAME  = egret_lane

LANE_RTL                = egret_pkg.sv \
                          egret_sync.sv \
                          egret_reset_sync.sv \
                          egret_clock_gate.sv \
                          egret_pin.sv \
                          egret_elastic_buffer.sv \
                          egret_lane.sv
export VERILOG_FILES   ?= $(addprefix $(LANE_REPOSITORY)/rtl/,$(LANE_RTL))
export SDC_FILE         = $(LANE_REPOSITORY)/sdc/egret_lane_func.sdc

# =============================================================================
# Synthesis
# =============================================================================

include $(LANE_REPOSITORY)/flow/common/synthesis.mk

# Map at the slow corner. The platform default is the fast one.
export CORNER                  = WC

# Keep egret_pin and the elastic buffer as modules so that cell names stay
# readable. Constants still cross the module edges, else the step table's zero
# bits reach the pins as 1,500 tie loads.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1

export NUM_CORES              ?= 8

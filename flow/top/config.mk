# =============================================================================
# config.mk
# ORFS synthesis settings for egret_cdr
# =============================================================================

TOP_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_PLATFORM   := $(FLOW_HOME)/platforms/asap7

# =============================================================================
# Design
# =============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = egret_cdr
export DESIGN_NICKNAME  = egret_cdr

# Every module of the design, the package first. The partition's RTL is read
# so that its ports are known, and its body is left out below.
TOP_RTL                 = $(TOP_REPOSITORY)/rtl/egret_pkg.sv \
                          $(filter-out %/egret_pkg.sv,$(sort $(wildcard $(TOP_REPOSITORY)/rtl/*.sv)))
export VERILOG_FILES   ?= $(TOP_RTL)
export SDC_FILE         = $(TOP_REPOSITORY)/sdc/egret_cdr_func.sdc

# =============================================================================
# Hardened partition and SRAM
# =============================================================================

export SYNTH_BLACKBOXES = egret_lane

# The Liberty view makes the SRAM a black box in synthesis
export ADDITIONAL_LEFS  = $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# =============================================================================
# Synthesis, as for the partition
# =============================================================================

include $(TOP_REPOSITORY)/flow/common/synthesis.mk

# Map at the slow corner. The platform default is the fast one.
export CORNER                  = WC

# Keep the units as modules so that cell names stay readable
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES              ?= 4

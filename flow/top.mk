# =============================================================================
# top.mk
# Make targets for the egret_cdr layout stages
# =============================================================================

TOP_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_FLOW       := $(TOP_REPOSITORY)/flow/top
TOP_BUILD      ?= $(TOP_REPOSITORY)/build/top
TOP_THREADS    ?= 8

# The partition's placed database comes from its own stages
ifeq ($(LANE_FLOW),)
include $(TOP_REPOSITORY)/flow/lane.mk
endif

# =============================================================================
# Settings shared by synthesis and the stages
# =============================================================================

# The threshold flavours are set once, in the ORFS configuration
TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TOP_FLOW)/config.mk)

# The platform's own list plus the flops that have no scan twin. It goes on
# make's command line because the platform overwrites DONT_USE_CELLS.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The stages may resize scan flops
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

TOP_RTL := $(wildcard $(TOP_REPOSITORY)/rtl/*.sv)
TOP_SDC := $(TOP_REPOSITORY)/sdc/egret_cdr_func.sdc $(TOP_REPOSITORY)/sdc/egret_cdr_shift.sdc

# Views and GDS of the routed partition, made by the partition's own rules.
# Either can point at a copy, so that make leaves the partition alone.
TOP_LANE_VIEWS ?= $(LANE_BUILD)/views
TOP_LANE_GDS   ?= $(LANE_BUILD)/final.gds
TOP_VIEWS      := $(TOP_LANE_VIEWS)/egret_lane.lef $(TOP_LANE_VIEWS)/egret_lane_slow.lib \
  $(TOP_LANE_VIEWS)/egret_lane_typical.lib $(TOP_LANE_VIEWS)/egret_lane_fast.lib

# Early views from the placed partition, for checks that run before it is routed
TOP_EARLY_DATABASE ?= $(LANE_BUILD)/7_place.odb
TOP_EARLY_VIEWS    := $(TOP_BUILD)/early_views
TOP_EARLY          := $(TOP_EARLY_VIEWS)/egret_lane.lef $(TOP_EARLY_VIEWS)/egret_lane_slow.lib \
  $(TOP_EARLY_VIEWS)/egret_lane_typical.lib $(TOP_EARLY_VIEWS)/egret_lane_fast.lib

TOP_ENVIRONMENT := TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
  TOP_VT='$(TOP_VT)' TOP_DONT_USE='$(TOP_DONT_USE)' TMPDIR=/tmp

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# Runs one stage, then the timing and coverage reports and checks of both modes.
# A stage whose checks fail loses its database, so that make runs it again.
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(TOP_REPOSITORY) && $(TOP_ENVIRONMENT) TOP_STAGE=$(2) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(2).log $(TOP_FLOW)/$(1).tcl
	cd $(TOP_REPOSITORY) && $(TOP_ENVIRONMENT) TOP_STAGE=$(2) TOP_MODE=func \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(2).func.log $(TOP_FLOW)/report.tcl \
	  || { rm -f $(TOP_BUILD)/$(2).odb; exit 1; }
	cd $(TOP_REPOSITORY) && $(TOP_ENVIRONMENT) TOP_STAGE=$(2) TOP_MODE=shift \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(2).shift.log $(TOP_FLOW)/report.tcl \
	  || { rm -f $(TOP_BUILD)/$(2).odb; exit 1; }
endef

# The stages optimize in functional mode only. The shift constraints feed the
# stage reports and sign-off, so a change to them rebuilds no database.
TOP_COMMON := $(TOP_FLOW)/common.tcl $(TOP_FLOW)/report.tcl $(TOP_REPOSITORY)/sdc/egret_cdr_func.sdc $(TOP_VIEWS)

# =============================================================================
# Targets
# =============================================================================

.PHONY: top-synth top-early-views top-floorplan top-pdn top-scan-swap top-global-place \
  top-scan-stitch top-place top-cts top-global-route top-detail-route top-eco top-final top-gds top-clean

top-synth:        $(TOP_BUILD)/1_synth.v
top-early-views:  $(TOP_EARLY)
top-floorplan:    $(TOP_BUILD)/2_floorplan.odb
top-pdn:          $(TOP_BUILD)/3_pdn.odb
top-scan-swap:    $(TOP_BUILD)/4_scan_swap.odb
top-global-place: $(TOP_BUILD)/5_global_place.odb
top-scan-stitch:  $(TOP_BUILD)/6_scan_stitch.odb
top-place:        $(TOP_BUILD)/7_place.odb
top-cts:          $(TOP_BUILD)/8_cts.odb
top-global-route: $(TOP_BUILD)/9_global_route.odb
top-detail-route: $(TOP_BUILD)/10_detail_route.odb
top-eco:          $(TOP_BUILD)/11_eco.odb
top-final:        $(TOP_BUILD)/final.odb
top-gds:          $(TOP_BUILD)/final.gds

# =============================================================================
# Synthesis by ORFS
# =============================================================================

TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/egret_cdr/base

# Variables of a calling make stay out of the ORFS run
TOP_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)'

# The partition's black box keeps its parameter defaults on each instance,
# which OpenSTA can't read on a cell. They are dropped: the RTL overrides none.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_REPOSITORY)/sdc/egret_cdr_func.sdc
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) clean_synth
	TMPDIR=/tmp $(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	perl -0pe 's/egret_lane #\((?:\s*\.\w+\([^()]*\),?)*\s*\)\s*(u_lane\d+)/egret_lane $$1/g' \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@

# =============================================================================
# Early views of the placed partition
# =============================================================================

# One session for each corner: with several loaded, every view would take the
# slow corner's clock-to-output
$(TOP_EARLY) &: $(TOP_EARLY_DATABASE) $(TOP_FLOW)/lane_views.tcl $(TOP_REPOSITORY)/sdc/egret_lane_func.sdc
	mkdir -p $(TOP_BUILD)/logs $(TOP_EARLY_VIEWS)
	for corner in slow fast typical; do \
	  cd $(TOP_REPOSITORY) && $(TOP_ENVIRONMENT) $(LANE_ENVIRONMENT) TOP_EARLY_DATABASE=$(TOP_EARLY_DATABASE) \
	    TOP_EARLY_VIEWS=$(TOP_EARLY_VIEWS) TOP_CORNER=$$corner $(TOP_OPENROAD) \
	    -log $(TOP_BUILD)/logs/early_views_$$corner.log $(TOP_FLOW)/lane_views.tcl || exit 1; \
	done

# =============================================================================
# Layout stages
# =============================================================================

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,floorplan,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(call top_stage,pdn,3_pdn)

$(TOP_BUILD)/4_scan_swap.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_COMMON)
	$(call top_stage,scan,4_scan_swap)

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_scan_swap.odb $(TOP_FLOW)/global_place.tcl $(TOP_COMMON)
	$(call top_stage,global_place,5_global_place)

$(TOP_BUILD)/6_scan_stitch.odb: $(TOP_BUILD)/5_global_place.odb $(TOP_FLOW)/scan.tcl $(TOP_COMMON)
	$(call top_stage,scan,6_scan_stitch)

$(TOP_BUILD)/7_place.odb: $(TOP_BUILD)/6_scan_stitch.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON)
	$(call top_stage,place,7_place)

# =============================================================================
# Clock trees, routing and GDS
# =============================================================================

TOP_BACK := $(TOP_COMMON) $(TOP_FLOW)/corners.tcl

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/7_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_BACK)
	$(call top_stage,cts,8_cts)

$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/8_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_BACK)
	$(call top_stage,global_route,9_global_route)

$(TOP_BUILD)/10_detail_route.odb: $(TOP_BUILD)/9_global_route.odb $(TOP_FLOW)/detail_route.tcl $(TOP_BACK)
	$(call top_stage,detail_route,10_detail_route)

# Timing repair on the extracted routed wires. With nothing to repair the
# routed database passes unchanged.
$(TOP_BUILD)/11_eco.odb: $(TOP_BUILD)/10_detail_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_BACK)
	$(call top_stage,eco,11_eco)

# The DEF and the netlist are written with the final database
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/11_eco.odb $(TOP_FLOW)/final.tcl $(TOP_BACK)
	$(call top_stage,final,final)

# KLayout streams the DEF as lane.mk does and merges the partition's GDS. The
# kit ships no layout for fakeregfile_128x64, so its cell may stay empty.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_LANE_VIEWS)/egret_lane.lef
TOP_GDS      := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds) \
  $(TOP_LANE_GDS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_LANE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=egret_cdr -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(TOP_BUILD)/final.partial.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/final_gds.log; exit 1; }
	mv $(TOP_BUILD)/final.partial.gds $@

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/*.odb $(TOP_BUILD)/1_synth.v $(TOP_EARLY_VIEWS) \
	  $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/final.* $(TOP_BUILD)/klayout.lyt

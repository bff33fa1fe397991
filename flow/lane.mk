# =============================================================================
# lane.mk
# Make targets for the egret_lane layout stages
# =============================================================================

LANE_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_FLOW       := $(LANE_REPOSITORY)/flow/lane
LANE_BUILD      ?= $(LANE_REPOSITORY)/build/lane
LANE_THREADS    ?= 8

# =============================================================================
# Settings shared by synthesis and the stages
# =============================================================================

# The threshold flavours are set once, in the ORFS configuration
LANE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(LANE_FLOW)/config.mk)

# The platform's own list plus the flops that have no scan twin. It goes on
# make's command line because the platform overwrites DONT_USE_CELLS.
LANE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The stages may resize scan flops and clock gates
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

LANE_RTL := $(addprefix $(LANE_REPOSITORY)/rtl/,egret_pkg.sv egret_sync.sv egret_reset_sync.sv \
  egret_clock_gate.sv egret_pin.sv egret_elastic_buffer.sv egret_lane.sv)
LANE_SDC := $(LANE_REPOSITORY)/sdc/egret_lane_func.sdc $(LANE_REPOSITORY)/sdc/egret_lane_shift.sdc

LANE_ENVIRONMENT := LANE_BUILD=$(LANE_BUILD) LANE_THREADS=$(LANE_THREADS) \
  LANE_VT='$(LANE_VT)' LANE_DONT_USE='$(LANE_DONT_USE)' TMPDIR=/tmp

LANE_OPENROAD := openroad -no_init -no_splash -exit -threads $(LANE_THREADS)

# Runs one stage, then the timing and coverage reports and checks of both modes.
# A stage whose checks fail loses its database, so that make runs it again.
define lane_stage
	mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	cd $(LANE_REPOSITORY) && $(LANE_ENVIRONMENT) \
	  $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/$(2).log $(LANE_FLOW)/$(1).tcl
	cd $(LANE_REPOSITORY) && $(LANE_ENVIRONMENT) LANE_STAGE=$(2) LANE_MODE=func \
	  $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/$(2).func.log $(LANE_FLOW)/report.tcl \
	  || { rm -f $(LANE_BUILD)/$(2).odb; exit 1; }
	cd $(LANE_REPOSITORY) && $(LANE_ENVIRONMENT) LANE_STAGE=$(2) LANE_MODE=shift \
	  $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/$(2).shift.log $(LANE_FLOW)/report.tcl \
	  || { rm -f $(LANE_BUILD)/$(2).odb; exit 1; }
endef

# The stages optimize in functional mode only. The shift constraints feed the
# stage reports and sign-off, so a change to them rebuilds no database.
LANE_COMMON := $(LANE_FLOW)/common.tcl $(LANE_FLOW)/report.tcl $(LANE_REPOSITORY)/sdc/egret_lane_func.sdc

LANE_CHECK := openroad -python -no_splash -exit $(LANE_REPOSITORY)/scripts/check_floorplan.py

# =============================================================================
# Targets
# =============================================================================

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan-swap lane-global-place \
  lane-scan-stitch lane-place lane-check lane-clean lane-cts lane-global-route \
  lane-detail-route lane-final lane-gds lane-views

lane-synth:        $(LANE_BUILD)/1_synth.v
lane-floorplan:    $(LANE_BUILD)/2_floorplan.odb
lane-pdn:          $(LANE_BUILD)/3_pdn.odb
lane-scan-swap:    $(LANE_BUILD)/4_scan_swap.odb
lane-global-place: $(LANE_BUILD)/5_global_place.odb
lane-scan-stitch:  $(LANE_BUILD)/6_scan_stitch.odb
lane-place:        $(LANE_BUILD)/7_place.odb
lane-cts:          $(LANE_BUILD)/8_cts.odb
lane-global-route: $(LANE_BUILD)/9_global_route.odb
lane-detail-route: $(LANE_BUILD)/10_detail_route.odb
lane-final:        $(LANE_BUILD)/final.odb
lane-gds:          $(LANE_BUILD)/final.gds

# =============================================================================
# Synthesis by ORFS
# =============================================================================

LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/asap7/egret_lane/base

# Variables of a calling make stay out of the ORFS run
LANE_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_BUILD)/orfs \
  NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS='$(LANE_SYNTH_DONT_USE)'

$(LANE_BUILD)/1_synth.v: $(LANE_RTL) $(LANE_FLOW)/config.mk
	test -d "$(FLOW_HOME)" || { echo "FLOW_HOME does not name the ORFS flow folder"; exit 1; }
	mkdir -p $(LANE_BUILD)/logs
	$(LANE_ORFS) clean_synth
	TMPDIR=/tmp $(LANE_ORFS) $(LANE_ORFS_RESULTS)/1_2_yosys.v > $(LANE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(LANE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $@

# =============================================================================
# Layout stages
# =============================================================================

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.v $(LANE_FLOW)/floorplan.tcl $(LANE_COMMON)
	$(call lane_stage,floorplan,2_floorplan)

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/2_floorplan.odb $(LANE_FLOW)/pdn.tcl $(LANE_COMMON)
	$(call lane_stage,pdn,3_pdn)

$(LANE_BUILD)/4_scan_swap.odb: $(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/scan_swap.tcl $(LANE_COMMON)
	$(call lane_stage,scan_swap,4_scan_swap)

$(LANE_BUILD)/5_global_place.odb: $(LANE_BUILD)/4_scan_swap.odb $(LANE_FLOW)/global_place.tcl $(LANE_COMMON)
	$(call lane_stage,global_place,5_global_place)

$(LANE_BUILD)/6_scan_stitch.odb: $(LANE_BUILD)/5_global_place.odb $(LANE_FLOW)/scan_stitch.tcl $(LANE_COMMON)
	$(call lane_stage,scan_stitch,6_scan_stitch)

$(LANE_BUILD)/7_place.odb: $(LANE_BUILD)/6_scan_stitch.odb $(LANE_FLOW)/place.tcl $(LANE_COMMON) \
  $(LANE_REPOSITORY)/scripts/check_floorplan.py
	$(call lane_stage,place,7_place)
	$(LANE_CHECK) $@ || { rm -f $@; exit 1; }

# =============================================================================
# Clock trees, routing and views
# =============================================================================

LANE_BACK := $(LANE_COMMON) $(LANE_FLOW)/corners.tcl

$(LANE_BUILD)/8_cts.odb: $(LANE_BUILD)/7_place.odb $(LANE_FLOW)/cts.tcl $(LANE_BACK)
	$(call lane_stage,cts,8_cts)

$(LANE_BUILD)/9_global_route.odb: $(LANE_BUILD)/8_cts.odb $(LANE_FLOW)/global_route.tcl $(LANE_BACK)
	$(call lane_stage,global_route,9_global_route)

$(LANE_BUILD)/10_detail_route.odb: $(LANE_BUILD)/9_global_route.odb $(LANE_FLOW)/detail_route.tcl $(LANE_BACK)
	$(call lane_stage,detail_route,10_detail_route)

# The DEF and the netlist are written with the final database
$(LANE_BUILD)/final.odb: $(LANE_BUILD)/10_detail_route.odb $(LANE_FLOW)/final.tcl $(LANE_BACK)
	$(call lane_stage,final,final)

# KLayout streams the DEF with the platform's layer map, each cell kept as an
# instance of its library GDS. The technology file names the LEFs relative to
# the DEF's folder, so it is written there.
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LEFS     := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LANE_VT),$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
LANE_GDS      := $(foreach vt,$(LANE_VT),$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)
	klayout -zz -rd design_name=egret_lane -rd in_def=$(LANE_BUILD)/final.def \
	  -rd in_files="$(LANE_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(LANE_BUILD)/final.partial.gds -rd tech_file=$(LANE_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/logs/final_gds.log; exit 1; }
	mv $(LANE_BUILD)/final.partial.gds $@

# Abstract and Liberty views for the top, one session for each corner
LANE_VIEWS := $(LANE_BUILD)/views/egret_lane.lef $(LANE_BUILD)/views/egret_lane_slow.lib \
  $(LANE_BUILD)/views/egret_lane_typical.lib $(LANE_BUILD)/views/egret_lane_fast.lib

$(LANE_VIEWS) &: $(LANE_BUILD)/final.odb $(LANE_FLOW)/views.tcl $(LANE_REPOSITORY)/sdc/egret_lane_func.sdc
	mkdir -p $(LANE_BUILD)/views $(LANE_BUILD)/logs
	for corner in slow typical fast; do \
	  cd $(LANE_REPOSITORY) && $(LANE_ENVIRONMENT) LANE_CORNER=$$corner \
	    $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/views_$$corner.log $(LANE_FLOW)/views.tcl || exit 1; \
	done

lane-views: $(LANE_VIEWS)

# =============================================================================
# Floorplan and scan targets held to the placed database
# =============================================================================

lane-check: $(LANE_BUILD)/7_place.odb
	$(LANE_CHECK) $(LANE_BUILD)/7_place.odb

lane-clean:
	rm -rf $(LANE_BUILD)/orfs $(LANE_BUILD)/*.odb $(LANE_BUILD)/1_synth.v \
	  $(LANE_BUILD)/logs $(LANE_BUILD)/reports $(LANE_BUILD)/final.* $(LANE_BUILD)/klayout.lyt \
	  $(LANE_BUILD)/views

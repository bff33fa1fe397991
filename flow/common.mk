# =============================================================================
# common.mk
# Make functions shared by lane.mk and top.mk
# =============================================================================

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/common

# The threshold flavours are set once, in the shared ORFS configuration
FLOW_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(FLOW_COMMON)/synthesis.mk)

# =============================================================================
# Shared Tcl, by the stages that read it
# =============================================================================

FLOW_STAGE_TCL   := $(FLOW_COMMON)/stage.tcl $(FLOW_COMMON)/kit.tcl $(FLOW_COMMON)/report.tcl \
  $(FLOW_COMMON)/endpoints.tcl
FLOW_CORNERS_TCL := $(FLOW_COMMON)/corners.tcl
FLOW_SCAN_TCL    := $(FLOW_COMMON)/scan.tcl
FLOW_CTS_TCL     := $(FLOW_COMMON)/cts.tcl
FLOW_VIEWS_TCL   := $(FLOW_COMMON)/views.tcl $(FLOW_COMMON)/kit.tcl

# =============================================================================
# Synthesis by ORFS
# =============================================================================

# Variables of a calling make stay out of the ORFS run
flow_orfs = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$($(1)_FLOW)/config.mk WORK_HOME=$($(1)_BUILD)/orfs \
  NUM_CORES=$($(1)_THREADS) DONT_USE_CELLS='$($(1)_SYNTH_DONT_USE)'

# Synthesis from a clean start, the log kept in the level's build folder
define flow_synthesis
	mkdir -p $($(1)_BUILD)/logs
	$($(1)_ORFS) clean_synth
	TMPDIR=/tmp $($(1)_ORFS) $($(1)_ORFS_RESULTS)/1_2_yosys.v > $($(1)_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $($(1)_BUILD)/logs/1_synth.log; exit 1; }
endef

# =============================================================================
# Layout stages
# =============================================================================

# Runs one stage: level (LANE or TOP, the prefix of its variables), script,
# stage, and the variable that names the stage to its script. The stage's
# reports run in a rule of their own (flow_reports_rule), beside the next
# stage, which reads the same database.
define flow_stage
	mkdir -p $($(1)_BUILD)/logs $($(1)_BUILD)/reports
	cd $($(1)_REPOSITORY) && $($(1)_ENVIRONMENT)$(if $(4), $(4)=$(3)) \
	  $($(1)_OPENROAD) -log $($(1)_BUILD)/logs/$(3).log $($(1)_FLOW)/$(2).tcl
endef

# The timing and coverage reports and checks of both modes after a stage:
# level and stage. The shift report reads the functional report's list of
# untimed endpoints, so the two run one after the other.
define flow_stage_reports
	cd $($(1)_REPOSITORY) && $($(1)_ENVIRONMENT) $(1)_STAGE=$(2) $(1)_MODE=func \
	  $($(1)_OPENROAD) -log $($(1)_BUILD)/logs/$(2).func.log $($(1)_FLOW)/report.tcl
	cd $($(1)_REPOSITORY) && $($(1)_ENVIRONMENT) $(1)_STAGE=$(2) $(1)_MODE=shift \
	  $($(1)_OPENROAD) -log $($(1)_BUILD)/logs/$(2).shift.log $($(1)_FLOW)/report.tcl
endef

# The rule of a stage's reports: level and stage. Its mark,
# reports/STAGE.checked, is written once both reports and their checks
# passed. A failed check leaves no mark and stops make; the database stays,
# since the next stage may be reading it, and the next make runs the reports
# again (and the stage too, where its script changed). Every mark is
# collected in LEVEL_STAGE_CHECKS, which the level's targets and sign-off
# ask for.
define flow_reports_rule
$(1)_STAGE_CHECKS += $$($(1)_BUILD)/reports/$(2).checked

$$($(1)_BUILD)/reports/$(2).checked: $$($(1)_BUILD)/$(2).odb $$($(1)_FLOW)/report.tcl $$(FLOW_STAGE_TCL)
	rm -f $$@
	$$(call flow_stage_reports,$(1),$(2))
	touch $$@

endef

# The make target of a stage: detail-route for 10_detail_route, final for final
flow_space  := $(subst ,, )
flow_target  = $(subst $(flow_space),-,$(filter-out 2 3 4 5 6 7 8 9 10 11,$(subst _, ,$(1))))

# The target and rule of one stage: level, target prefix, stage:script, the
# file it reads, further inputs, and the variable that names the stage to
# its script
define flow_stage_rule
$(2)-$(call flow_target,$(firstword $(subst :, ,$(3)))): $$($(1)_BUILD)/$(firstword $(subst :, ,$(3))).odb \
  $$($(1)_BUILD)/reports/$(firstword $(subst :, ,$(3))).checked

$$($(1)_BUILD)/$(firstword $(subst :, ,$(3))).odb: $$($(1)_BUILD)/$(4) $$($(1)_FLOW)/$(lastword $(subst :, ,$(3))).tcl $(5)
	$$(call flow_stage,$(1),$(lastword $(subst :, ,$(3))),$(firstword $(subst :, ,$(3))),$(6))

$(call flow_reports_rule,$(1),$(firstword $(subst :, ,$(3))))
endef

# Stages in a row, each reading the database of the one before: level, target
# prefix, the file the first reads, inputs of every stage, the stages as
# stage:script, and the variable that names the stage to its script
define flow_stages
$(if $(5),$(call flow_stage_rule,$(1),$(2),$(firstword $(5)),$(3),$(4),$(6))
$(call flow_stages,$(1),$(2),$(firstword $(subst :, ,$(firstword $(5)))).odb,$(4),$(wordlist 2,$(words $(5)),$(5)),$(6)))
endef

# =============================================================================
# GDS
# =============================================================================

# KLayout streams the DEF with the platform's layer map, each cell kept as an
# instance of its library GDS. The technology file names the LEFs relative to
# the DEF's folder, so it is written there. Level, design, and settings for
# KLayout.
define flow_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $($(1)_PLATFORM)/KLayout/asap7.lyt \
	  --output $($(1)_BUILD)/klayout.lyt --lef-files $($(1)_LEFS) --reference-dir $($(1)_BUILD)
	$(if $(3),$(3) )klayout -zz -rd design_name=$(2) -rd in_def=$($(1)_BUILD)/final.def \
	  -rd in_files="$($(1)_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$($(1)_BUILD)/final.partial.gds -rd tech_file=$($(1)_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $($(1)_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $($(1)_BUILD)/logs/final_gds.log; exit 1; }
	mv $($(1)_BUILD)/final.partial.gds $@
endef

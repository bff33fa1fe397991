# =============================================================================
# handoff.mk
# Hand-off files of the partition and the top
# =============================================================================

HANDOFF_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD      ?= $(HANDOFF_REPOSITORY)/build/handoff
HANDOFF_THREADS    ?= 4

# Final databases, netlists and GDS of both levels, and the partition's views
# that the top's timing views read, all made by the levels' own rules. Each can
# point at a copy, so that make leaves the level alone.
HANDOFF_LANE_SOURCE ?= $(LANE_BUILD)
HANDOFF_TOP_SOURCE  ?= $(TOP_BUILD)
HANDOFF_LANE_VIEWS  ?= $(TOP_LANE_VIEWS)

# The parasitics are those that sign-off extracted from the same database,
# one SPEF per corner, so that the hand-off's timing is the signed-off one
HANDOFF_SIGNOFF ?= $(HANDOFF_REPOSITORY)/build/signoff

HANDOFF_SCRIPT    := $(HANDOFF_REPOSITORY)/flow/handoff.tcl
HANDOFF_TCL       := $(HANDOFF_SCRIPT) $(HANDOFF_REPOSITORY)/flow/common/views.tcl \
  $(HANDOFF_REPOSITORY)/flow/common/kit.tcl
HANDOFF_CORNERS   := slow typical fast
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/egret_lane_$(corner).lib)
HANDOFF_OPENROAD  := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# One session of handoff.tcl: level, its build folder, its threshold flavours,
# step and corner
define handoff_session
	mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/logs
	cd $(HANDOFF_REPOSITORY) && HANDOFF_LEVEL=$(1) HANDOFF_SOURCE=$(2) HANDOFF_VT='$(3)' \
	  HANDOFF_STEP=$(4) HANDOFF_CORNER=$(5) HANDOFF_OUTPUT=$(HANDOFF_BUILD)/$(1) \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) HANDOFF_THREADS=$(HANDOFF_THREADS) TMPDIR=/tmp \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/$(1)_$(4)$(if $(5),_$(5)).log $(HANDOFF_SCRIPT)
endef

# =============================================================================
# Rules of one level
# =============================================================================

# Level, its build folder, its threshold flavours and the further inputs of its
# timing views
define handoff_rules
HANDOFF_$(1) := $(addprefix $(HANDOFF_BUILD)/$(1)/$(1),.gds .v .lef _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF_BUILD)/$(1)/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# The netlist is written with the final database
$(HANDOFF_BUILD)/$(1)/$(1).v: $(2)/final.odb
	mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(HANDOFF_BUILD)/$(1)/$(1)_func.sdc $(HANDOFF_BUILD)/$(1)/$(1)_shift.sdc: $(HANDOFF_BUILD)/$(1)/%: \
  $(HANDOFF_REPOSITORY)/sdc/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/$(1).lef: $(2)/final.odb $(HANDOFF_TCL)
	$(call handoff_session,$(1),$(2),$(3),abstract,)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).spef): \
  $(HANDOFF_BUILD)/$(1)/$(1)_%.spef: $(HANDOFF_SIGNOFF)/$(1)/report.json
	mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$(call handoff_kit_corner,$$*).spef $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).lib) &: $(2)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF_REPOSITORY)/sdc/$(1)_func.sdc $(HANDOFF_TCL) $(4)
	$(call handoff_session,$(1),$(2),$(3),liberty,slow)
	$(call handoff_session,$(1),$(2),$(3),liberty,typical)
	$(call handoff_session,$(1),$(2),$(3),liberty,fast)
endef

$(eval $(call handoff_rules,egret_lane,$(HANDOFF_LANE_SOURCE),$(LANE_VT),))
$(eval $(call handoff_rules,egret_cdr,$(HANDOFF_TOP_SOURCE),$(TOP_VT),$(HANDOFF_LANE_LIBS)))

# =============================================================================
# Targets
# =============================================================================

.PHONY: handoff handoff-lane handoff-top

handoff-lane: $(HANDOFF_egret_lane)
handoff-top:  $(HANDOFF_egret_cdr)
handoff:      handoff-lane handoff-top

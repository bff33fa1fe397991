# =============================================================================
# Makefile
# Build, test and sign-off entry points
# =============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
THREADS     ?= 8
TESTS_BUILD ?= build/tests
TESTS_RTL   ?= rtl

export TMPDIR := /tmp

include flow/top.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/coverage.mk

.PHONY: all test test-model test-function test-lane-bench test-apb-bench test-integral test-lane-flow \
  test-early-lane test-early-top model-check place pictures clean signoff signoff-lane signoff-top handoff

all: place

# =============================================================================
# Tests run by CI
# =============================================================================

test: test-model test-function test-lane-bench test-apb-bench test-integral test-coverage model-check test-lane-flow \
  test-early-lane test-early-top

test-model:
	$(PYTHON) -m pytest -q tests

test-function:
	signoff run signoff/egret_cdr.toml --only lock,design,bench,mutants --out build/signoff/function -j $(THREADS)

# The partition alone, for faults that the top's ports cannot show. Sign-off
# counts only benches of the top.
test-lane-bench:
	LANE_CHECK_BUILD=$(TESTS_BUILD)/lane LANE_CHECK_RTL=$(TESTS_RTL) tests/lane/check_lane.sh

# The APB unit against far-domain resets that meet an open access
test-apb-bench:
	APB_CHECK_BUILD=$(TESTS_BUILD)/apb APB_CHECK_RTL=$(TESTS_RTL) tests/apb/check_apb.sh

# The bench with a one-cycle check of the integral bound into every pin
test-integral:
	INTEGRAL_CHECK_BUILD=$(TESTS_BUILD)/integral INTEGRAL_CHECK_RTL=$(TESTS_RTL) tests/integral/check_integral.sh

# The pin loops of the RTL against the reference model, over a bench trace
model-check:
	scripts/model_check.sh

# The partition through placement, with its stage checks and the floorplan and
# scan targets held to the placed database
test-lane-flow: lane-place lane-check

test-early-lane: lane-place
	signoff run signoff/egret_lane.toml --early build/lane/7_place.odb --out build/signoff/egret_lane.early

# The top's paths into the partitions are judged with the views written from
# the placed partition
test-early-top: top-synth top-early-views
	signoff run signoff/egret_cdr.toml --early build/top/1_synth.v -D lane_views=build/top/early_views \
	  --out build/signoff/egret_cdr.early

# =============================================================================
# Sign-off of both levels
# =============================================================================

# Every level is built to GDS, signed off, then held to the own checks. A
# failing step doesn't stop the next: the verdict at the end weighs them all
# against signoff/pending. A level's run is repeated only when its inputs
# change. Under make -j the partition's sign-off runs beside the top's back
# end, and the checks that need no extracted parasitics beside the top's
# sign-off. Each stage's reports run beside the next stage; a stage check
# that fails stops the run, and the verdict asks for every stage's mark.
OWN_CHECKS := floorplan-top xprop scan-lane scan-top flat-timing targets

LANE_SIGNOFF_THREADS ?= $(THREADS)
TOP_SIGNOFF_THREADS  ?= $(THREADS)

# Further options of each level's sign-off run, such as --record after a
# change that moves the level's figures (runs/signoff.csv)
LANE_SIGNOFF_ARGS ?=
TOP_SIGNOFF_ARGS  ?=

SIGNOFF_INPUTS := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/pending) design.json \
  designs/egret_lane.json signoff/pending

build/signoff/egret_lane/report.json: $(LANE_BUILD)/final.gds $(LANE_VIEWS) $(LANE_SDC) \
  signoff/egret_lane.toml signoff/egret_lane.limits.toml $(SIGNOFF_INPUTS)
	signoff run signoff/egret_lane.toml --out build/signoff/egret_lane -j $(LANE_SIGNOFF_THREADS) $(LANE_SIGNOFF_ARGS) || true

build/signoff/egret_cdr/report.json: $(TOP_BUILD)/final.gds $(TOP_SDC) build/signoff/egret_lane/report.json \
  signoff/egret_cdr.toml signoff/egret_cdr.limits.toml $(SIGNOFF_INPUTS)
	signoff run signoff/egret_cdr.toml --out build/signoff/egret_cdr -j $(TOP_SIGNOFF_THREADS) $(TOP_SIGNOFF_ARGS) || true

signoff-lane: build/signoff/egret_lane/report.json

signoff-top: build/signoff/egret_cdr/report.json

# Each own check leaves its exit status for the verdict
CHECK_STATUS := $(foreach check,$(OWN_CHECKS),$(CHECK_BUILD)/$(check).status)

$(CHECK_BUILD)/floorplan-top.status $(CHECK_BUILD)/scan-top.status: $(TOP_BUILD)/final.odb $(LANE_BUILD)/final.odb
$(CHECK_BUILD)/scan-lane.status: $(LANE_BUILD)/final.odb
$(CHECK_BUILD)/xprop.status: $(TOP_BUILD)/final.odb
$(CHECK_BUILD)/flat-timing.status $(CHECK_BUILD)/targets.status: build/signoff/egret_lane/report.json \
  build/signoff/egret_cdr/report.json

# make runs a line that names $(MAKE) even under -n, so a dry run would
# leave a status of 0 from a check that never ran; the status is written
# only in a real run
MAKE_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

$(CHECK_STATUS): $(CHECK_BUILD)/%.status: $(wildcard scripts/check_* scripts/*.py scripts/checks.mk)
	mkdir -p $(CHECK_BUILD)
	$(MAKE) --no-print-directory check-$*; status=$$?; $(if $(MAKE_DRY_RUN),true,echo $$status > $@)

signoff: signoff-lane signoff-top $(CHECK_STATUS) $(LANE_STAGE_CHECKS) $(TOP_STAGE_CHECKS)
	$(PYTHON) scripts/signoff_verdict.py --pending signoff/pending \
	  --level egret_lane=build/signoff/egret_lane/report.json \
	  --level egret_cdr=build/signoff/egret_cdr/report.json \
	  $(foreach check,$(OWN_CHECKS),--check $(check)=$(CHECK_BUILD)/$(check).status) \
	  --check phy-budgets=$(CHECK_BUILD)/flat_timing/phy-budgets.status

# =============================================================================
# Layout
# =============================================================================

place: lane-place top-place

pictures: lane-place
	mkdir -p build/pictures
	DUMP_DB=build/lane/7_place.odb DUMP_OUT=build/pictures/lane.txt openroad -no_init -no_splash -exit scripts/dump_layout.tcl
	$(PYTHON) scripts/layout_picture.py build/pictures/lane.txt runs/egret_lane_placed.png --width 400 \
	  $(foreach pin,0 1 2 3 4 5 6 7 8 9,--group 'pin $(pin)=^pin_slice.$(pin).\.') --group 'buffer=^u_elastic_buffer'

clean:
	rm -rf build/*

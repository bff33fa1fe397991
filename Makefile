# =============================================================================
# Makefile
# Build, test and sign-off entry points
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

export TMPDIR := /tmp

include flow/top.mk

.PHONY: all test test-model test-function test-lane-flow test-early-lane \
  test-early-top model-check place pictures clean

all: place

# =============================================================================
# Tests run by CI
# =============================================================================

test: test-model test-function model-check test-lane-flow test-early-lane test-early-top

test-model:
	$(PYTHON) -m pytest -q tests

test-function:
	signoff run signoff/egret_cdr.toml --only lock,design,bench,mutants --out build/signoff/function -j $(THREADS)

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
test-early-top: top-synth top-views
	signoff run signoff/egret_cdr.toml --early build/top/1_synth.v -D lane_views=build/top/views \
	  --out build/signoff/egret_cdr.early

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

# =============================================================================
# coverage.mk
# Line and branch coverage of the RTL by the bench
# =============================================================================

COVERAGE_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COVERAGE_BUILD      ?= build/signoff/coverage
COVERAGE_THREADS    ?= 2

# =============================================================================
# Targets
# =============================================================================

.PHONY: test-coverage test-coverage-top test-coverage-lane

test-coverage: test-coverage-top test-coverage-lane

# Every module of the top, each counted once over its instances
test-coverage-top:
	cd $(COVERAGE_REPOSITORY) && TMPDIR=/tmp signoff run signoff/egret_cdr.toml --only coverage \
	  --out $(COVERAGE_BUILD)/egret_cdr -j $(COVERAGE_THREADS)

# The partition's modules, as lane 0 of the top-level bench exercises them
test-coverage-lane:
	cd $(COVERAGE_REPOSITORY) && TMPDIR=/tmp signoff run signoff/egret_lane.toml --only coverage \
	  --out $(COVERAGE_BUILD)/egret_lane -j $(COVERAGE_THREADS)

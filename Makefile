# =============================================================================
# Makefile
# Build, test and sign-off entry points
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all test test-function test-model test-lane-flow test-early model-check clean

all: test

# -----------------------------------------------------------------------------
# Tests run by CI
# -----------------------------------------------------------------------------

test: test-model test-function test-lane-flow test-early

test-model:
	$(PYTHON) -m pytest -q tests

test-function:
	signoff run signoff/egret_cdr.toml --only lock,design,bench --out build/signoff/function

# -----------------------------------------------------------------------------
# Model against the testbench trace
# -----------------------------------------------------------------------------

model-check:
	scripts/model_check.sh

clean:
	rm -rf build/*

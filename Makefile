# ====================================================================
# Makefile    tdec build, checks and hand-off views
# ====================================================================

TDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     ?= $(TDEC_ROOT)/build
SIGNOFF   ?= signoff
PYTHON    ?= python3

export TDEC_ROOT BUILD

.DEFAULT_GOAL := all

include tools/synth.mk
include tools/sim.mk
include tools/layout.mk
include tools/checks.mk

.PHONY: all test cases check-cases bench-signoff early ci signoff clean

# --------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------

test: sim

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/make_cases.py --verify tests/cases
	$(PYTHON) model/make_cases.py --check

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/tdec.toml
CI_CHECKS      := lock,design,bench,coverage,mutants

bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

ci: check-cases bench-signoff place check-floorplan eqcheck-placed early

all: place

clean:
	rm -rf $(BUILD)/*

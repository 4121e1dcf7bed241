# ====================================================================
# Makefile    tdec build, checks and hand-off views
# ====================================================================

TDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     ?= $(TDEC_ROOT)/build
SIGNOFF   ?= signoff
PYTHON    ?= python3

export TDEC_ROOT BUILD

# The grade: its sign-off configuration gives the clk_core period as the
# variable CLK_CORE_PERIOD of mode func, which the constraints read. A
# grade other than the default builds in a folder of its own (BUILD=...).
GRADE ?= tdec
CLK_CORE_PERIOD := $(shell $(PYTHON) $(TDEC_ROOT)/scripts/mode_var.py $(TDEC_ROOT)/signoff/$(GRADE).toml func CLK_CORE_PERIOD)
ifeq ($(CLK_CORE_PERIOD),)
$(error no clk_core period for grade $(GRADE): see signoff/$(GRADE).toml, mode func)
endif
export CLK_CORE_PERIOD

.DEFAULT_GOAL := all

include tools/synth.mk
include tools/sim.mk
include tools/layout.mk
include tools/checks.mk
include tools/reset_race.mk
include tools/rc_fit.mk
include tools/views.mk
include tools/eco.mk

.PHONY: all test cases check-cases bench-signoff grade-bench-signoff check-grades check-grades-fails early ci ci-scan-exception signoff eco-signoff picture spare-picture tags clean ci-pins ci-scan-flush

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

SIGNOFF_CONFIG := signoff/$(GRADE).toml
CI_CHECKS      := lock,design,bench,coverage,mutants,faults

# The faults are planted in the sign-off's own copy of the project, which
# must find its own root and build folder rather than this run's
SIGNOFF_RUN = env -u TDEC_ROOT -u BUILD $(SIGNOFF)

bench-signoff:
	$(SIGNOFF_RUN) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# The 100 MHz grade's checks on the sources, the same as the 75 MHz
# grade's, since the grade has no layout yet
GRADE_CONFIGS := --pair signoff/tdec.toml signoff/tdec100.toml
GRADE_CASES   := tests/cases/grades

grade-bench-signoff:
	$(SIGNOFF_RUN) run signoff/tdec100.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-tdec100

# Each grade's configuration and design file are the 75 MHz grade's but
# for the clk_core period
check-grades:
	$(PYTHON) scripts/check_grades.py $(GRADE_CONFIGS) --absent files,frozen,patience,goal

check-grades-fails:
	$(call expect_failure,$(BUILD)/checks/bad/grades_fault.log,$(PYTHON) scripts/check_grades.py \
	  --pair signoff/tdec.toml $(GRADE_CASES)/tdec100_fault_lost.toml,'FAIL  $(GRADE_CASES)/tdec100_fault_lost.toml: table fault differs')
	$(call expect_failure,$(BUILD)/checks/bad/grades_period.log,$(PYTHON) scripts/check_grades.py \
	  --pair signoff/tdec.toml $(GRADE_CASES)/tdec100_period_kept.toml,'FAIL  $(GRADE_CASES)/tdec100_period_kept.toml: CLK_CORE_PERIOD 13.333 but signoff/tdec100.limits.toml')
	$(call expect_failure,$(BUILD)/checks/bad/grades_run.log,$(PYTHON) scripts/check_grades.py \
	  --pair signoff/tdec.toml $(GRADE_CASES)/tdec100_run_lost.toml,'FAIL  $(GRADE_CASES)/design100_run_lost.json: key bench differs')

# Both grades' constraints on the placed layout of this one
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early
	$(SIGNOFF) run signoff/tdec100.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early-tdec100

# The proof of the functional scan data exception, on the placed layout
# and on its bad inputs
ci-scan-exception: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-scan-exception check-scan-exception-fails CHECK_STAGE=place

# The pin plan on the placed layout, and on its bad inputs
ci-pins: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-pins check-pins-fails PINS_DEF=$(PLACED_DEF)

# The scan flush on the placed layout, and on a rst_n pulse in the shift
ci-scan-flush: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-scan-flush check-scan-flush-reset-fails CHECK_STAGE=place

ci: check-cases check-grades check-grades-fails bench-signoff grade-bench-signoff place check-floorplan check-floorplan-fails equiv-placed early ci-scan-exception \
  ci-pins ci-scan-flush check-reset-race check-reset-race-fails

# The whole sign-off: every stage from a clean checkout to GDS, the
# timing ECO stage included, then the sign-off command and the project's
# own checks. Both always run; the target fails if either does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: layout eco
	@status=0; \
	$(SIGNOFF_RUN) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tdec || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-fail || status=1; \
	exit $$status

# A functional ECO named by ECO=NAME on the base layout that make
# signoff builds: the ECO stage, its sign-off and the own checks on its
# layout. SIGNOFF_ARGS=--record renews the ECO's rows of runs/signoff.csv.
eco-signoff: layout eco-synth eco-layout
	@status=0; \
	$(SIGNOFF_RUN) run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(ECO_NAME) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks-fail || status=1; \
	exit $$status

# The README's layout picture, rendered from the final DEF and committed
picture: $(FLOW_DIR)/$(FINAL_STAGE).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(TDEC_ROOT)/doc/tdec_layout.png \
	  FLOW_PICTURE_RESOLUTION=6 openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

# The README's picture of the final layout, with every spare cell and
# a ring round it in red and the pin plan's spans on the die edges,
# drawn from the DEF as the ECO pictures are
SPARE_PICTURE := doc/tdec_spares_layout.png

spare-picture: $(FLOW_DIR)/final.def scripts/eco_picture.py scripts/pin_plan.py flow/pin_plan.txt
	awk '!/^#/ && NF == 6 { print $$3 }' $(FLOW_DIR)/spares.txt > $(FLOW_DIR)/spare_cells.txt
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(FLOW_SRAM_LEF) --added $(FLOW_DIR)/spare_cells.txt \
	  --resolution 4 --ring 5 --pin-plan flow/pin_plan.txt --out $(SPARE_PICTURE)

# Annotated tags of every release in the release table
tags:
	$(PYTHON) scripts/release_tags.py --table doc/releases.rst

all: layout

clean:
	rm -rf $(BUILD)/*

# ====================================================================
# eco.mk    functional ECO on the signed-off layout: patched sources,
#           their synthesis, the ECO layout, its views and checks
# ====================================================================

TDEC_ROOT := $(or $(TDEC_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))..))
BUILD     ?= $(TDEC_ROOT)/build
PYTHON    ?= python3
ROUTER    ?= laypnr

# The ECO: its folder of patches and document, and its build folder.
# ECO_MUTANT names a patch of tests/cases/ECO/mutants, applied on top of
# the ECO's sources for a fault run; it is empty for the real design.
# No ECO is open on this release: eco/recstall holds releases 1.2 and
# 1.2.1 and eco/stallhold release 1.7, which build from their own
# commits (stallhold up to 58f66e0), so a run names its ECO.
ECO        ?=
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the functional ECO with ECO=NAME, whose patches and change lie in eco/NAME)
endif
endif
ECO_SRC    := $(TDEC_ROOT)/eco/$(ECO)
ECO_DIR    := $(BUILD)/eco/$(ECO)
ECO_MUTANT ?=
ECO_MUTANT_PATCH := $(if $(ECO_MUTANT),$(TDEC_ROOT)/tests/cases/$(ECO)/mutants/$(ECO_MUTANT).patch)
ECO_CONFIG := signoff/tdec_$(ECO).toml
ECO_NAME   := tdec-$(ECO)

# The base layout that the ECO starts from, and the ECO's own stage. The
# base folder is named from BUILD, since the ECO's views run the view
# rules with FLOW_DIR set to the ECO's folder.
ECO_BASE_STAGE ?= final
ECO_BASE_DIR   := $(BUILD)/flow
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_STAGE      := $(ECO)
ECO_DB         := $(ECO_FLOW_DIR)/$(ECO_STAGE).odb
ECO_DEF        := $(ECO_FLOW_DIR)/$(ECO_STAGE).def
ECO_GDS        := $(ECO_FLOW_DIR)/$(ECO_STAGE).gds

ECO_RTL_FILES = $(shell cd $(TDEC_ROOT) && $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO_SOURCES   = $(addprefix $(ECO_DIR)/,$(ECO_RTL_FILES))
ECO_NETLIST   := $(ECO_DIR)/synth/1_2_yosys.v

.PHONY: eco-sources eco-synth eco-eqcheck eco-layout eco-views eco-check-views eco-check-views-fail \
  eco-own-checks eco-own-checks-fail eco-stage-margins eco-picture

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

# Copies of the RTL and the bench, with the ECO's patches applied, and
# a mutant's patch on top when one is named
ECO_PATCHES := $(ECO_SRC)/rtl.patch $(ECO_SRC)/tb.patch $(ECO_MUTANT_PATCH)

$(ECO_DIR)/sources.sha: FORCE
	@mkdir -p $(dir $@)
	@( cd $(TDEC_ROOT) && sha256sum rtl/*.sv tb/*.sv $(ECO_PATCHES) ) > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco $(ECO) sources: inputs changed"; fi

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r $(TDEC_ROOT)/rtl $(TDEC_ROOT)/tb $(ECO_DIR)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(patch) &&) true
	@echo "eco $(ECO): sources patched$(if $(ECO_MUTANT), with mutant $(ECO_MUTANT))"
	@touch $@

eco-sources: $(ECO_DIR)/sources.done

# --------------------------------------------------------------------
# Synthesis and its proof
# --------------------------------------------------------------------

# The base synthesis settings on the patched sources. The ECO's folder
# shares the technology set-up of the base build.
ECO_SYNTH = $(MAKE) --no-print-directory -f $(TDEC_ROOT)/tools/synth.mk BUILD=$(ECO_DIR) \
  SYNTH_SOURCES="$(ECO_SOURCES)"

$(ECO_DIR)/tech:
	@mkdir -p $(ECO_DIR)
	ln -sfn ../../tech $@

$(ECO_NETLIST): $(ECO_DIR)/sources.done $(BUILD)/tech/tech.mk FORCE | $(ECO_DIR)/tech
	$(ECO_SYNTH) synth

eco-synth: $(ECO_NETLIST)

eco-eqcheck: $(ECO_NETLIST)
	$(ECO_SYNTH) eqcheck

# --------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------

# The ECO's bench runs in Verilator, as sign-off runs them
eco-sim: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory sim SIM_DESIGN=eco/$(ECO)/design.json SIM_DIR=$(ECO_DIR)/sim

.PHONY: eco-sim

# --------------------------------------------------------------------
# ECO layout
# --------------------------------------------------------------------

# An ECO with a file of joins is made in metal alone, from spare cells;
# one without is a functional ECO with cells of its own
ECO_JOINS := $(wildcard $(ECO_SRC)/joins.txt)

ifeq ($(ECO_JOINS),)

# The stage starts from a copy of the base layout's database and chains
ECO_LAYOUT_INPUTS := $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb $(ECO_BASE_DIR)/scan_chains.txt $(ECO_NETLIST) \
  $(ECO_SRC)/change.txt $(wildcard $(TDEC_ROOT)/flow/eco_*.tcl) $(TDEC_ROOT)/flow/eco_plan.py \
  $(TDEC_ROOT)/flow/final.tcl $(TDEC_ROOT)/flow/load.tcl $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC) \
  $(FLOW_RCX_RULES) $(FLOW_DONT_USE) $(FLOW_CLOCK_CELLS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
  $(wildcard $(TDEC_ROOT)/constraints/*.tcl)

$(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha: $(ECO_LAYOUT_INPUTS) FORCE
	$(call flow_stamp,$(ECO_LAYOUT_INPUTS),Common|Scan|Clock tree|Routing|Final|ECO|Functional ECO)

$(ECO_DB) $(ECO_DEF) $(ECO_FLOW_DIR)/$(ECO_STAGE).v &: $(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha
	@mkdir -p $(ECO_FLOW_DIR)/logs
	cp $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb $(ECO_FLOW_DIR)/base.odb
	cd $(TDEC_ROOT) && FLOW_DIR=$(ECO_FLOW_DIR) ECO_NAME=$(ECO) ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_BASE_DB=$(ECO_FLOW_DIR)/base.odb ECO_NETLIST=$(ECO_NETLIST) ECO_CHANGE=$(ECO_SRC)/change.txt \
	  $(ROUTER) -exit flow/eco_patch.tcl > $(ECO_FLOW_DIR)/logs/$(ECO_STAGE).log 2>&1 \
	  || (tail -30 $(ECO_FLOW_DIR)/logs/$(ECO_STAGE).log; rm -f $(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha; false)
	@grep -h '^report:' $(ECO_FLOW_DIR)/logs/$(ECO_STAGE).log || true

else

# Release 1.6's routed layout is checked against the digests committed
# with it before the change is applied. The wiring digests of the base
# and of the ECO layout are committed with the ECO's release.
ECO_BASE_DEF        := $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).def
ECO_BASE_DIGEST     ?= $(TDEC_ROOT)/runs/layout_digest.txt
ECO_BASE_WIRES      ?= $(TDEC_ROOT)/runs/wire_digest.txt
ECO_WIRES           ?= $(TDEC_ROOT)/runs/wire_digest_$(ECO).txt
ECO_CHANGED_NETS    := $(ECO_FLOW_DIR)/changed_nets.txt
ECO_USED_SPARES     := $(ECO_FLOW_DIR)/used_spares.txt

ECO_LAYOUT_INPUTS := $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb $(ECO_BASE_DEF) $(ECO_JOINS) \
  $(wildcard $(TDEC_ROOT)/flow/spare_*.tcl) $(TDEC_ROOT)/scripts/wire_trim.py $(TDEC_ROOT)/scripts/def_splice.py \
  $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEF)

$(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha: $(ECO_LAYOUT_INPUTS) FORCE
	$(call flow_stamp,$(ECO_LAYOUT_INPUTS),Final|Metal-only ECO)

define metal_eco_step
	cd $(TDEC_ROOT) && FLOW_DIR=$(ECO_FLOW_DIR) ECO_NAME=$(ECO) ECO_BASE_DB=$(ECO_FLOW_DIR)/base.odb \
	  ECO_JOINS=$(ECO_JOINS) $(ROUTER) -exit flow/spare_$(1).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
	  || (tail -30 $(ECO_FLOW_DIR)/logs/$(1).log; rm -f $(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha; false)
	@grep -h '^report:' $(ECO_FLOW_DIR)/logs/$(1).log || true
endef

define metal_eco_script
	@cd $(TDEC_ROOT) && $(PYTHON) $(2) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  cat $(ECO_FLOW_DIR)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then rm -f $(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha; exit 1; fi
endef

# Read and check the base, join the spares, trim the wiring that only
# reached lost pins, hold the other nets and route the new nets and the
# branches to gained pins, splice that wiring into the trimmed layout
# and write it. The non-default spacing of the clock nets is read from the
# checker's summary, which has no report file.
$(ECO_DB) $(ECO_DEF) $(ECO_FLOW_DIR)/$(ECO_STAGE).v $(ECO_CHANGED_NETS) $(ECO_USED_SPARES) &: \
  $(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha
	@mkdir -p $(ECO_FLOW_DIR)/logs
	cd $(TDEC_ROOT) && $(PYTHON) scripts/layout_digest.py --def $(ECO_BASE_DEF) --check $(ECO_BASE_DIGEST)
	cd $(TDEC_ROOT) && $(WIRE_DIGEST) --def $(ECO_BASE_DEF) --check $(ECO_BASE_WIRES)
	cp $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb $(ECO_FLOW_DIR)/base.odb
	$(call metal_eco_step,join)
	$(call metal_eco_script,trim,scripts/wire_trim.py --def $(ECO_FLOW_DIR)/joined.def \
	  --pins $(ECO_FLOW_DIR)/changed_pins.txt --out $(ECO_FLOW_DIR)/trimmed.def)
	$(call metal_eco_step,route)
	$(call metal_eco_script,splice,scripts/def_splice.py --def $(ECO_FLOW_DIR)/trimmed.def \
	  --routed $(ECO_FLOW_DIR)/spare_routed.def --nets $(ECO_CHANGED_NETS) \
	  --branches $(ECO_FLOW_DIR)/branch_nets.txt --out $(ECO_FLOW_DIR)/spliced.def \
	  --wired $(ECO_FLOW_DIR)/wired_nets.txt --wiring $(ECO_FLOW_DIR)/wiring.txt)
	$(call metal_eco_step,write)
	@if grep -h 'DRT-9801' $(ECO_FLOW_DIR)/logs/write.log; then \
	  rm -f $(ECO_FLOW_DIR)/stamps/$(ECO_STAGE).sha; false; fi
	$(call metal_eco_script,wire_changes,scripts/wire_digest.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --def $(ECO_DEF) --against $(ECO_BASE_DEF) --expect $(ECO_CHANGED_NETS) \
	  --nets-out $(ECO_FLOW_DIR)/wire_changes.txt)

# The wiring digests: written by a recorded run, checked by any other
eco-wire-digest-record: $(ECO_DEF)
	cd $(TDEC_ROOT) && $(WIRE_DIGEST) --def $(ECO_DEF) --out $(ECO_WIRES)

eco-check-wire-digest: $(ECO_DEF)
	cd $(TDEC_ROOT) && $(WIRE_DIGEST) --def $(ECO_BASE_DEF) --check $(ECO_BASE_WIRES)
	cd $(TDEC_ROOT) && $(WIRE_DIGEST) --def $(ECO_DEF) --check $(ECO_WIRES)

.PHONY: eco-wire-digest-record eco-check-wire-digest

endif

$(ECO_GDS): $(ECO_DEF) $(TDEC_ROOT)/scripts/merge_gds.py $(FLOW_LYT)
	$(PYTHON) $(TDEC_ROOT)/scripts/merge_gds.py --def $< --lyt $(FLOW_LYT) \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(FLOW_SRAM_LEF) \
	  --gds $(FLOW_CELL_GDS) --gds $(FLOW_SRAM_GDS) --out $@ \
	  > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/logs/gds.log; false)
	@grep -h '^report:' $(ECO_FLOW_DIR)/logs/gds.log || true

eco-layout: $(ECO_GDS)

# --------------------------------------------------------------------
# Own checks on the ECO layout
# --------------------------------------------------------------------

# The placed-cell plan of the ECO's release: the base plan, and the
# budget of what the ECO adds when it adds cells
ECO_PLANNED_CELLS ?= $(PLANNED_CELLS)

ECO_CHECKS = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  CHECK_FLOW_DIR=$(ECO_FLOW_DIR) CHECK_STAGE=$(ECO_STAGE) CHECKS_DIR=$(ECO_DIR)/checks \
  ROUTED_STAGES=$(ECO_STAGE) CHECK_DESIGN=eco/$(ECO)/design.json PLANNED_CELLS=$(ECO_PLANNED_CELLS) \
  FLOORPLAN_DEF=$(ECO_BASE_DIR)/scan.def \
  $(if $(ECO_JOINS),SPARES_USED=$(ECO_USED_SPARES) CHECK_CHAINS=$(ECO_BASE_DIR)/scan_chains.txt \
    RESET_STAGE_DEFS="$(foreach stage,place cts route $(ECO_BASE_STAGE),$(stage)=$(ECO_BASE_DIR)/$(stage).def) \
    $(ECO_STAGE)=$(ECO_DEF)")

# The ECO has no placement or clock-tree stage of its own, so only its
# global route is held to the route stage's margin
# A metal-only change runs no stage that the margins judge, and its
# used spares are timed instead
ECO_OWN_CHECKS := $(filter-out check-stage-margins,$(OWN_CHECKS)) \
  $(if $(ECO_JOINS),spare-paths,check-route-margin)

check-route-margin: $(CHECK_WORK)/slow.spef
	$(call run_check,$(MARGIN_DIR)/route.log,$(call timing_env,slow,func,propagated,global_routing) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/$(CHECK_STAGE)_groute.def CHECK_OUT=$(MARGIN_DIR)/route.txt \
	  $(ROUTER) -exit scripts/endpoint_slacks.tcl)
	$(call run_check,$(MARGIN_DIR)/routed.log,$(call timing_env,slow,func,propagated,$<) \
	  CHECK_OUT=$(MARGIN_DIR)/routed.txt $(OPENROAD) -exit -no_init scripts/endpoint_slacks.tcl)
	$(call run_check,$(MARGIN_DIR)/judge.log,$(PYTHON) scripts/stage_margins.py \
	  --settings flow/settings.tcl --stage route=$(MARGIN_DIR)/route.txt \
	  --routed $(MARGIN_DIR)/routed.txt --list $(MARGIN_DIR)/over_margin.txt)

eco-own-checks: $(ECO_GDS)
	$(ECO_CHECKS) own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)"

# The route margin's own bad input: an endpoint that meets the margin on
# the ECO's global route and fails routed
ECO_OWN_CHECKS_FAIL := $(if $(ECO_JOINS),$(filter-out check-stage-margins-fails,$(OWN_CHECKS_FAIL)) \
  spare-paths-fails,$(OWN_CHECKS_FAIL) check-route-margin-fails)

check-route-margin-fails:
	$(call expect_failure,$(BAD_DIR)/route_margin.log,$(PYTHON) scripts/stage_margins.py \
	  --settings $(CHECK_CASES)/route_margin_bad/settings.tcl \
	  --stage route=$(CHECK_CASES)/route_margin_bad/route.txt \
	  --routed $(CHECK_CASES)/route_margin_bad/routed.txt --list $(BAD_DIR)/route_over_margin.txt, \
	  'escape route  u_a/D' 'FAIL  route')

eco-own-checks-fail:
	$(ECO_CHECKS) own-checks-fail OWN_CHECKS_FAIL="$(ECO_OWN_CHECKS_FAIL)"

eco-stage-margins:
	$(ECO_CHECKS) check-route-margin

.PHONY: check-route-margin check-route-margin-fails

# --------------------------------------------------------------------
# Views
# --------------------------------------------------------------------

ECO_VIEWS = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  FLOW_DIR=$(ECO_FLOW_DIR) FINAL_STAGE=$(ECO_STAGE) VIEWS_DIR=$(ECO_DIR)/views \
  VIEW_CHECKS_DIR=$(ECO_DIR)/checks/views CHECKS_DIR=$(ECO_DIR)/checks

eco-views: $(ECO_GDS)
	$(ECO_VIEWS) views

# Every port arc of the ECO's models against those of the base release
ECO_MODEL_BASE      ?= runs/excerpts/033_port_figures.txt
ECO_MODEL_BASE_NAME ?= release 1.6

eco-model-changes: $(ECO_GDS)
	$(ECO_VIEWS) model-changes MODEL_BASE_FIGURES=$(ECO_MODEL_BASE) MODEL_BASE_NAME="$(ECO_MODEL_BASE_NAME)" \
	  MODEL_NEW_NAME="ECO $(ECO)"

.PHONY: eco-model-changes

# The ECO moves no pin, so its abstract must equal the base release's
ECO_LEF_CHECK = $(PYTHON) scripts/views/compare_lef.py --base $(BUILD)/views/tdec.lef

eco-check-lef: $(ECO_GDS) $(BUILD)/views/tdec.lef
	$(ECO_VIEWS) $(ECO_DIR)/views/tdec.lef
	$(call run_check,$(ECO_DIR)/checks/views/lef_base.log,$(ECO_LEF_CHECK) --lef $(ECO_DIR)/views/tdec.lef)

# The bad abstract blocks met5 over the whole outline
eco-check-lef-fails: $(BUILD)/views/tdec.lef
	$(call expect_failure,$(ECO_DIR)/checks/views/bad/lef_base.log,$(ECO_LEF_CHECK) \
	  --lef tests/cases/views/tdec_met5_blocked.lef,'FAIL  abstract differs from the base')

eco-check-views: $(ECO_GDS)
	@status=0; \
	$(ECO_VIEWS) check-views || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check-lef || status=1; \
	exit $$status

eco-check-views-fail: $(ECO_GDS)
	@status=0; \
	$(ECO_VIEWS) check-views-fail || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check-lef-fails || status=1; \
	exit $$status

.PHONY: eco-check-lef eco-check-lef-fails

# --------------------------------------------------------------------
# Frozen-layout table of the ECO's sign-off
# --------------------------------------------------------------------

# The removed base cells and the added clock sinks come from the ECO
# stage's lists. The table is committed, and sign-off's frozen check
# fails if a later ECO run removes or adds other cells.
eco-frozen: $(ECO_DB)
	cd $(TDEC_ROOT) && $(PYTHON) scripts/eco_frozen.py --eco $(ECO) \
	  --start build/flow/$(ECO_BASE_STAGE).def --removed $(ECO_FLOW_DIR)/$(ECO_STAGE)_removed.txt \
	  --plan $(ECO_FLOW_DIR)/$(ECO_STAGE)_plan.txt --clock-cells $(ECO_FLOW_DIR)/$(ECO_STAGE)_clock_cells.txt \
	  --out signoff/tdec_$(ECO)_frozen.toml

.PHONY: eco-frozen

# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

# The ECO layout's placement with the cells it added in red, committed
# beside the base layout's picture. OpenROAD cannot highlight cells
# without its window, so the picture is drawn from the DEF. A metal-only
# change marks its used spares and draws its new wiring, over the whole
# die and close up.
ifeq ($(ECO_JOINS),)
eco-picture: $(ECO_DEF) $(TDEC_ROOT)/scripts/eco_picture.py
	cd $(TDEC_ROOT) && $(PYTHON) scripts/eco_picture.py --def $(ECO_DEF) --lef $(FLOW_SRAM_LEF) \
	  --added $(ECO_FLOW_DIR)/$(ECO_STAGE)_added.txt --resolution 4 --out doc/tdec_$(ECO)_layout.png
else
ECO_PICTURE = cd $(TDEC_ROOT) && $(PYTHON) scripts/eco_picture.py --def $(ECO_DEF) --lef $(FLOW_SRAM_LEF) \
  --used $(ECO_USED_SPARES) --nets $(ECO_FLOW_DIR)/wired_nets.txt --wires-def $(ECO_FLOW_DIR)/spare_routed.def

eco-picture: $(ECO_DEF) $(TDEC_ROOT)/scripts/eco_picture.py
	$(ECO_PICTURE) --resolution 4 --wire-colour single --wire-width 5 --out doc/tdec_$(ECO)_layout.png
	$(ECO_PICTURE) --resolution 0.25 --zoom 15 --used-ring 8 --out doc/tdec_$(ECO)_detail.png
endif

# --------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------

# The block's worst paths on the ECO layout, and those of its new logic
# that the ECO's document names
ECO_WORST_REPORTS ?= setup:clk_core setup:hclk

eco-worst-paths: $(ECO_GDS)
	$(ECO_CHECKS) worst-paths worst_reports_slow_func="$(ECO_WORST_REPORTS)"

.PHONY: eco-worst-paths

# --------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------

# The base nets and clock nets whose wires the ECO changed, against the
# base layout's DEF
eco-wires: $(ECO_DEF) $(TDEC_ROOT)/scripts/eco_wires.py
	@mkdir -p $(ECO_DIR)/checks
	cd $(TDEC_ROOT) && $(PYTHON) scripts/eco_wires.py --base $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).def \
	  --eco $(ECO_DEF) --out $(ECO_DIR)/checks/wires.txt

.PHONY: eco-wires

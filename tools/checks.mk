# ====================================================================
# checks.mk    the project's own sign-off scripts
# ====================================================================

TDEC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD     ?= $(TDEC_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
PYTHON    ?= python3
OPENROAD  ?= openroad
ROUTER    ?= laypnr
POPPY     ?= poppy

FLOW_DIR      ?= $(BUILD)/flow
TECH_DIR      ?= $(BUILD)/tech
FINAL_STAGE   ?= final
FLOW_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
FLOW_CELL_LEF ?= $(TECH_DIR)/sky130_fd_sc_hd_merged.lef
FLOW_SRAM_LEF ?= $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SRAM_LIB ?= $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# --------------------------------------------------------------------
# Inputs and targets
# --------------------------------------------------------------------

# The stage under check, and where its layout is read from
CHECK_STAGE    ?= $(FINAL_STAGE)
CHECK_FLOW_DIR ?= $(FLOW_DIR)
CHECK_THREADS  ?= 4
CHECK_DESIGN   ?= design.json

CHECKS_DIR     := $(BUILD)/checks
CHECK_WORK     := $(CHECKS_DIR)/$(CHECK_STAGE)
CHECK_NETLIST  := $(CHECK_FLOW_DIR)/$(CHECK_STAGE).v
CHECK_LAYOUT   := $(CHECK_FLOW_DIR)/$(CHECK_STAGE).def
CHECK_CHAINS   := $(CHECK_FLOW_DIR)/scan_chains.txt
CHECK_LEFS     := $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEF)
CHECK_CASES    := $(TDEC_ROOT)/tests/cases/checks

KIT_MODELS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_LIBS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_RULES      := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SRAM_MODEL     := $(TDEC_ROOT)/tb/sram_macro_model.sv

# Targets: placed cells, utilization at the floorplan, clock slew and
# skew, macro pin slew, estimate against extraction. The placed logic
# cells are judged against the corrected plan (tdec specification,
# section 10.1), not the requirements' estimate of 36,000, with the spare
# cells and their ties counted apart by their name. The macro pin limit
# is the one that the technology set-up derives (section 7.4).
PLANNED_CELLS           := 22220
PLANNED_CELLS_TOLERANCE := 10
SPARE_PREFIX            := spare_
FLOORPLAN_DEF      ?= $(CHECK_FLOW_DIR)/scan.def
CLOCK_SLEW_LIMIT   := 0.6
MACRO_PIN_SLEW     := $(TECH_DIR)/macro_pin_slew.txt
MACRO_PIN_COUNT    := 104
CLOCK_SKEW_LIMIT   := 0.7
RC_PATHS           := 1000
RC_TOLERANCE       := 5.0
RC_CORNERS         ?= slow

# Corners: cell library and extraction rules
CORNERS         := slow fast typical
MODES           := func shift
corner_lib_slow    := ss_100C_1v60
corner_lib_fast    := ff_n40C_1v95
corner_lib_typical := tt_025C_1v80
corner_rc_slow     := max
corner_rc_fast     := min
corner_rc_typical  := nom

# Only a routed stage has wires to extract, so an earlier stage is timed
# on the placement estimate
ROUTED_STAGES := route final eco
check_routed  := $(filter $(CHECK_STAGE),$(ROUTED_STAGES))

# --------------------------------------------------------------------
# Tool commands
# --------------------------------------------------------------------

# The simulator takes a file list after these options
SIM_FLUSH      = $(POPPY) sim --top scan_flush_tb --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify -f
SIM_FOUR_STATE = $(POPPY) sim --top four_state_tb --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify -f

# One corner and mode for the timing scripts: $(1) corner, $(2) mode,
# $(3) clocks, $(4) parasitics (a SPEF, placement or global_routing)
timing_env = CHECK_LEFS="$(CHECK_LEFS)" \
  CHECK_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__$(corner_lib_$(1)).lib $(FLOW_SRAM_LIB)" \
  CHECK_SDC=constraints/tdec_$(2).sdc CHECK_CORNER=$(1) CHECK_MODE=$(2) \
  CHECK_CLOCKS=$(3) CHECK_PARASITICS=$(4) CHECK_RC=$(TECH_DIR)/layer_rc_$(corner_rc_$(1)).tcl \
  CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_LAYOUT) CHECK_THREADS=$(CHECK_THREADS)

# The layout's own parasitics at a corner
stage_parasitics = $(if $(check_routed),$(CHECK_WORK)/$(1).spef,placement)

# Runs a check into its log, shows its verdicts and figures, and keeps
# its status: $(1) log, $(2) command
define run_check
	@mkdir -p $(dir $(1))
	@cd $(TDEC_ROOT) && $(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE|Error|over|beyond|escape|lost|unannotated|drift|routed|registers|macros|paths)' $(1); \
	  [ $$status -eq 0 ] || echo "see $(1)"; exit $$status
endef

# Runs a check on a bad input, which must fail for the reasons given:
# $(1) log, $(2) command, $(3) lines that must appear
define expect_failure
	@mkdir -p $(dir $(1))
	@cd $(TDEC_ROOT) && $(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE|Error)' $(1); missing=""; \
	  for line in $(3); do grep -q "^$$line" $(1) || missing="$$missing '$$line'"; done; \
	  if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
	    echo "failed on the bad input, as it must"; \
	  else \
	    echo "the check did not fail on the bad input as it must (status $$status, lines missing:$$missing)"; false; \
	  fi
endef

# --------------------------------------------------------------------
# Scan flush and four-state simulation
# --------------------------------------------------------------------

check-scan-flush:
	$(call run_check,$(CHECK_WORK)/scan_flush.log,$(PYTHON) scripts/scan_flush.py \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --sram-model $(SRAM_MODEL) \
	  --cells $(KIT_MODELS) --work $(CHECK_WORK)/scan_flush --simulator "$(SIM_FLUSH)")

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(call run_check,$(CHECKS_DIR)/rtl/four_state.log,$(PYTHON) scripts/four_state_reset.py --core-period-ns $(CLK_CORE_PERIOD) \
	  --design $(CHECK_DESIGN) --sram-model $(SRAM_MODEL) --cells $(KIT_MODELS) \
	  --work $(CHECKS_DIR)/rtl/four_state --simulator "$(SIM_FOUR_STATE)")

check-four-state-netlist:
	$(call run_check,$(CHECK_WORK)/four_state.log,$(PYTHON) scripts/four_state_reset.py --core-period-ns $(CLK_CORE_PERIOD) \
	  --netlist $(CHECK_NETLIST) --sram-model $(SRAM_MODEL) --cells $(KIT_MODELS) \
	  --work $(CHECK_WORK)/four_state --simulator "$(SIM_FOUR_STATE)")

# --------------------------------------------------------------------
# Outline, utilization and placed cells
# --------------------------------------------------------------------

check-block-size:
	$(call run_check,$(CHECK_WORK)/block_size.log,$(PYTHON) scripts/block_size.py \
	  --def $(CHECK_LAYOUT) --floorplan $(FLOORPLAN_DEF) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --cells $(PLANNED_CELLS) \
	  --cells-tolerance $(PLANNED_CELLS_TOLERANCE) --spare-prefix $(SPARE_PREFIX))

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

# Groups, wiring and reach, judged against the Spares settings and not
# against the stage's own list. SPARES_USED names the spares that a
# change in metal takes, one instance a line, and the spares left are
# then reported with their reach from the units of SPARE_REACH_UNITS.
SPARES_USED       ?=
SPARE_REACH_UNITS := bank record
SPARE_CHECK = $(PYTHON) scripts/check_spares.py $(foreach lef,$(CHECK_LEFS),--lef $(lef))
SPARE_USED_ARGS = --used $(1) $(foreach unit,$(SPARE_REACH_UNITS),--reach-from $(unit))

check-spares:
	$(call run_check,$(CHECK_WORK)/spares.log,$(SPARE_CHECK) --settings flow/settings.tcl \
	  --def $(CHECK_LAYOUT) --chains $(CHECK_CHAINS) $(if $(SPARES_USED),$(call SPARE_USED_ARGS,$(SPARES_USED))))

# --------------------------------------------------------------------
# Interface cells at their port pins
# --------------------------------------------------------------------

# The distance from each port pin to its interface cells, and the routed
# length of the nets between them. htrans[0] has no load, because the
# slave decodes htrans[1] alone. A stage before routing is judged on the
# distance alone.
PORT_CELL_REACH  ?= 100
PORT_WIRE_LENGTH ?= 300
PORT_CELL_EXEMPT ?= clk_core hclk rst_n hresetn scan_en scan_mode scan_in* scan_out* htrans[0]
PORT_CELL_CHECK   = $(PYTHON) scripts/check_port_cells.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
  --reach $(PORT_CELL_REACH) --length $(PORT_WIRE_LENGTH) \
  $(foreach pattern,$(PORT_CELL_EXEMPT),--exempt '$(pattern)')
PORT_CELL_MOVED   = $(BAD_DIR)/port_cells_moved.def
PORT_WIRE_LONG    = $(BAD_DIR)/port_wire_long.def

check-port-cells:
	$(call run_check,$(CHECK_WORK)/port_cells.log,$(PORT_CELL_CHECK) --def $(CHECK_LAYOUT) \
	  $(if $(check_routed),,--placed) --out $(CHECK_WORK)/port_cells.txt)

# Two copies of the checked layout: one with the register of its case
# moved far from the pin, and one with a long wire added to the port net
# of its case. A copy is refused unless exactly one statement changed,
# because an unchanged copy would fail for the wrong reason.
check-port-cells-fails:
	@mkdir -p $(BAD_DIR)
	@awk 'FNR == NR { if ($$1 == "instance") name = $$2; if ($$1 == "dy") dy = $$2; next } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 == name { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 2) += dy; moved++; break } } \
	  { print } END { exit (moved != 1 || dy == 0) }' \
	  $(CHECK_CASES)/port_cells_moved.txt $(CHECK_LAYOUT) > $(PORT_CELL_MOVED) \
	  || { echo "port_cells_moved.txt moves no single component of $(CHECK_LAYOUT)"; false; }
	@awk 'FNR == NR { if ($$1 == "port") name = $$2; if ($$1 == "length") extra = $$2; next } \
	  /^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && $$1 == "-" { net = $$2 } \
	  inside && net == name && $$1 == "+" && $$2 == "ROUTED" && !added { \
	    sub(/\+ ROUTED /, "+ ROUTED met4 ( " $$5 " " $$6 " ) ( * " ($$6 - extra) " )\n      NEW "); added++ } \
	  { print } END { exit (added != 1 || extra <= 0) }' \
	  $(CHECK_CASES)/port_wire_long.txt $(CHECK_LAYOUT) > $(PORT_WIRE_LONG) \
	  || { echo "port_wire_long.txt adds no wire to a port net of $(CHECK_LAYOUT)"; false; }
	$(call expect_failure,$(BAD_DIR)/port_cells_moved.log,$(PORT_CELL_CHECK) --def $(PORT_CELL_MOVED) \
	  --out $(BAD_DIR)/port_cells_moved.txt,'FAIL  port rec_data\[15\] .* from the pin' 'FAIL  reach')
	$(call expect_failure,$(BAD_DIR)/port_wire_long.log,$(PORT_CELL_CHECK) --def $(PORT_WIRE_LONG) \
	  --out $(BAD_DIR)/port_wire_long.txt,'FAIL  port rec_ready .* routed' 'FAIL  length')

.PHONY: check-port-cells check-port-cells-fails

# --------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------

$(CHECK_WORK)/%.spef: $(CHECK_LAYOUT) $(TDEC_ROOT)/scripts/extract_rc.tcl
	@mkdir -p $(dir $@)
	cd $(TDEC_ROOT) && CHECK_DEF=$(CHECK_LAYOUT) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_RULES=$(KIT_RULES).$(corner_rc_$*).calibre CHECK_OUT=$@ CHECK_THREADS=$(CHECK_THREADS) \
	  $(OPENROAD) -exit -no_init scripts/extract_rc.tcl > $(CHECK_WORK)/extract_$*.log 2>&1 \
	  || (tail -5 $(CHECK_WORK)/extract_$*.log; false)

# --------------------------------------------------------------------
# Clock-tree slew, every corner and mode
# --------------------------------------------------------------------

CLOCK_SLEW_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),clock-slew-$(corner)-$(mode)))
run_corner = $(word 1,$(subst -, ,$(1)))
run_mode   = $(word 2,$(subst -, ,$(1)))

check-clock-slew: $(CLOCK_SLEW_RUNS)

$(CLOCK_SLEW_RUNS): clock-slew-%: $(if $(check_routed),$(foreach corner,$(CORNERS),$(CHECK_WORK)/$(corner).spef))
	$(call run_check,$(CHECK_WORK)/clock_slew_$*.log,$(call timing_env,$(call run_corner,$*),$(call run_mode,$*),propagated,$(call stage_parasitics,$(call run_corner,$*))) \
	  CHECK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(OPENROAD) -exit -no_init scripts/clock_slew.tcl)

# --------------------------------------------------------------------
# Macro address and mask pin slew, every corner and mode
# --------------------------------------------------------------------

MACRO_PIN_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),macro-pin-slew-$(corner)-$(mode)))

# Every corner and mode runs, so that each figure is seen where one fails
check-macro-pin-slew:
	@failed=""; \
	for run in $(MACRO_PIN_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "macro pin slew over or unread at:$$failed"; false; }

$(MACRO_PIN_RUNS): macro-pin-slew-%: $(if $(check_routed),$(foreach corner,$(CORNERS),$(CHECK_WORK)/$(corner).spef))
	$(call run_check,$(CHECK_WORK)/macro_pin_slew_$*.log,$(call timing_env,$(call run_corner,$*),$(call run_mode,$*),propagated,$(call stage_parasitics,$(call run_corner,$*))) \
	  CHECK_PIN_SLEW_FILE=$(MACRO_PIN_SLEW) CHECK_PIN_COUNT=$(MACRO_PIN_COUNT) $(ROUTER) -exit scripts/macro_pin_slew.tcl)

# --------------------------------------------------------------------
# Scan data exceptions, functional and shift modes
# --------------------------------------------------------------------

# Exceptions and case analysis do not change with the corner, so the
# slow corner on the placement estimate is enough at any stage. Clocks
# are ideal before the clock tree is built.
SCAN_EXCEPTION_RUNS   := scan-exception-func scan-exception-shift
scan_exception_clocks := $(if $(filter floorplan pdn scan place,$(CHECK_STAGE)),ideal,propagated)

check-scan-exception: $(SCAN_EXCEPTION_RUNS)

$(SCAN_EXCEPTION_RUNS): scan-exception-%:
	$(call run_check,$(CHECK_WORK)/scan_exception_$*.log,$(call timing_env,slow,$*,$(scan_exception_clocks),placement) \
	  CHECK_OUT=$(CHECK_WORK)/scan_exception_$*.sdc $(OPENROAD) -exit -no_init scripts/scan_exception.tcl)

# --------------------------------------------------------------------
# Skew within clk_core, every corner
# --------------------------------------------------------------------

CLOCK_SKEW_RUNS := $(foreach corner,$(CORNERS),clock-skew-$(corner))

check-clock-skew: $(CLOCK_SKEW_RUNS)

$(CLOCK_SKEW_RUNS): clock-skew-%: $(if $(check_routed),$(CHECK_WORK)/%.spef)
	$(call run_check,$(CHECK_WORK)/clock_skew_$*.log,$(call timing_env,$*,func,propagated,$(call stage_parasitics,$*)) \
	  CHECK_CLOCK=clk_core CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(OPENROAD) -exit -no_init scripts/clock_skew.tcl)

# --------------------------------------------------------------------
# Clock-gate lead on the built tree
# --------------------------------------------------------------------

# The lead of each gate ahead of its registers at the slow corner, fitted
# and set against the lead that placement plans. A measurement for the
# run records and the settings, not one of the own checks.
clock-gate-lead: $(if $(check_routed),$(CHECK_WORK)/slow.spef)
	$(call run_check,$(CHECK_WORK)/clock_gate_lead.log,$(call timing_env,slow,func,propagated,$(call stage_parasitics,slow)) \
	  $(OPENROAD) -exit -no_init scripts/clock_gate_lead.tcl)

.PHONY: clock-gate-lead

# --------------------------------------------------------------------
# Per-layer RC against extraction
# --------------------------------------------------------------------

# The worst paths and their extracted delays come from OpenROAD, since
# the router lacks OpenSTA's inner commands. The estimate is the
# router's own, on its global routes, as the flow sees it.
RC_RUNS := $(foreach corner,$(RC_CORNERS),rc-correlation-$(corner))

check-rc-correlation: $(RC_RUNS)

$(CHECK_WORK)/rc_paths_%.txt: $(CHECK_WORK)/%.spef $(TDEC_ROOT)/scripts/rc_correlation.tcl
	$(call run_check,$(CHECK_WORK)/rc_paths_$*.log,$(call timing_env,$*,func,propagated,$<) \
	  CHECK_STEP=extracted CHECK_CLOCK=clk_core CHECK_PATHS=$(RC_PATHS) \
	  CHECK_PATHS_FILE=$@ $(OPENROAD) -exit -no_init scripts/rc_correlation.tcl)

$(RC_RUNS): rc-correlation-%: $(CHECK_WORK)/rc_paths_%.txt
	$(call run_check,$(CHECK_WORK)/rc_correlation_$*.log,$(call timing_env,$*,func,propagated,global_routing) \
	  CHECK_STEP=estimated CHECK_TOLERANCE=$(RC_TOLERANCE) CHECK_OUT=$(CHECK_WORK)/rc_compared_$*.txt \
	  CHECK_PATHS_FILE=$< $(ROUTER) -exit scripts/rc_correlation.tcl)

# The worst setup path from each input and to each output of the
# interfaces, and the scan input path that the per-layer values fit
# worst, timed in mode shift, since mode func takes scan data out of
# timing. A measurement for the run records, not one of the own checks,
# so a path beyond the tolerance is listed but fails nothing. htrans[0]
# is left out, since the slave decodes htrans[1] alone and no path
# starts at it.
RC_PORT_CORNERS := slow fast
RC_PORTS_func   := trc0_valid trc0_sync trc0_data* trc0_ready trc1_valid trc1_sync trc1_data* trc1_ready \
  rec_ready rec_valid rec_data* hsel haddr* htrans[1] hwrite hsize* hwdata* hready hreadyout hresp hrdata*
RC_PORTS_shift  := scan_in[1]
RC_PORT_RUNS    := $(foreach corner,$(RC_PORT_CORNERS),$(foreach mode,$(MODES),rc-port-$(corner)-$(mode)))
RC_PORT_TABLE   := $(CHECK_WORK)/rc_port.txt

$(CHECK_WORK)/rc_port_paths_%.txt: $(foreach corner,$(RC_PORT_CORNERS),$(CHECK_WORK)/$(corner).spef) \
    $(TDEC_ROOT)/scripts/rc_correlation.tcl
	$(call run_check,$(CHECK_WORK)/rc_port_paths_$*.log,$(call timing_env,$(call run_corner,$*),$(call run_mode,$*),propagated,$(CHECK_WORK)/$(call run_corner,$*).spef) \
	  CHECK_STEP=extracted CHECK_PORTS='$(RC_PORTS_$(call run_mode,$*))' \
	  CHECK_PATHS_FILE=$@ $(OPENROAD) -exit -no_init scripts/rc_correlation.tcl)

$(RC_PORT_RUNS): rc-port-%: $(CHECK_WORK)/rc_port_paths_%.txt
	$(call run_check,$(CHECK_WORK)/rc_port_$*.log,$(call timing_env,$(call run_corner,$*),$(call run_mode,$*),propagated,global_routing) \
	  CHECK_STEP=estimated CHECK_PORTS='$(RC_PORTS_$(call run_mode,$*))' CHECK_TOLERANCE=$(RC_TOLERANCE) \
	  CHECK_OUT=$(CHECK_WORK)/rc_port_$*.txt CHECK_PATHS_FILE=$< $(ROUTER) -exit scripts/rc_correlation.tcl)

rc-port: $(RC_PORT_RUNS)
	@( echo "# Per-layer RC of the port paths of the $(CHECK_STAGE) layout of commit" \
	     "$$(git -C $(TDEC_ROOT) describe --always --dirty), estimate against extraction"; \
	   echo "# Generated by make rc-port (scripts/rc_correlation.tcl); do not edit."; \
	   for run in $(RC_PORT_RUNS:rc-port-%=%); do echo; cat $(CHECK_WORK)/rc_port_$$run.txt; done ) \
	  > $(RC_PORT_TABLE).partial
	@mv $(RC_PORT_TABLE).partial $(RC_PORT_TABLE)
	@echo "port paths written to $(RC_PORT_TABLE)"

# A port that no path reaches, and a paths file cut short in its second
# line
RC_PORT_BAD_PATHS := $(CHECK_CASES)/rc_port_bad.txt

rc-port-fails: $(CHECK_WORK)/slow.spef
	$(call expect_failure,$(BAD_DIR)/rc_port_no_path.log,$(call timing_env,slow,func,propagated,$(CHECK_WORK)/slow.spef) \
	  CHECK_STEP=extracted CHECK_PORTS='rec_ready htrans[0]' CHECK_PATHS_FILE=$(BAD_DIR)/rc_port_paths.txt \
	  $(OPENROAD) -exit -no_init scripts/rc_correlation.tcl,'Error: .*no setup path from port htrans\[0\]')
	$(call expect_failure,$(BAD_DIR)/rc_port_cut.log,$(call timing_env,slow,func,propagated,global_routing) \
	  CHECK_STEP=estimated CHECK_PORTS='rec_ready rec_data[79]' CHECK_TOLERANCE=$(RC_TOLERANCE) \
	  CHECK_OUT=$(BAD_DIR)/rc_port.txt CHECK_PATHS_FILE=$(RC_PORT_BAD_PATHS) $(ROUTER) -exit scripts/rc_correlation.tcl, \
	  'Error: .*rc_port_bad.txt:2: not a path of 10 fields')

.PHONY: rc-port rc-port-fails $(RC_PORT_RUNS)

# --------------------------------------------------------------------
# Stage setup margins against routed extraction
# --------------------------------------------------------------------

# Placement and clock-tree slack as the router saw it at those stages,
# the route stage on its global routes, and the routed layout extracted
MARGIN_DIR := $(CHECK_WORK)/margins

check-stage-margins: $(CHECK_WORK)/slow.spef
	$(call run_check,$(MARGIN_DIR)/place.log,$(call timing_env,slow,func,ideal,placement) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/place.def CHECK_OUT=$(MARGIN_DIR)/place.txt \
	  $(ROUTER) -exit scripts/endpoint_slacks.tcl)
	$(call run_check,$(MARGIN_DIR)/cts.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/cts.def CHECK_OUT=$(MARGIN_DIR)/cts.txt \
	  $(ROUTER) -exit scripts/endpoint_slacks.tcl)
	$(call run_check,$(MARGIN_DIR)/route.log,$(call timing_env,slow,func,propagated,global_routing) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/route.def CHECK_OUT=$(MARGIN_DIR)/route.txt \
	  $(ROUTER) -exit scripts/endpoint_slacks.tcl)
	$(call run_check,$(MARGIN_DIR)/routed.log,$(call timing_env,slow,func,propagated,$<) \
	  CHECK_OUT=$(MARGIN_DIR)/routed.txt $(OPENROAD) -exit -no_init scripts/endpoint_slacks.tcl)
	$(call run_check,$(MARGIN_DIR)/judge.log,$(PYTHON) scripts/stage_margins.py \
	  --settings flow/settings.tcl --stage place=$(MARGIN_DIR)/place.txt \
	  --stage cts=$(MARGIN_DIR)/cts.txt --stage route=$(MARGIN_DIR)/route.txt \
	  --routed $(MARGIN_DIR)/routed.txt --list $(MARGIN_DIR)/over_margin.txt)

# --------------------------------------------------------------------
# Stage setup drift by cause
# --------------------------------------------------------------------

# The worst path of every endpoint on the stage margins' own inputs, and
# each endpoint's drift split into clock, inserted or resized cells, and
# the same cells and nets. It reports and judges nothing, so it fails
# only when a stage cannot be timed or read.
DRIFT_DIR := $(CHECK_WORK)/drift

stage-drift: $(CHECK_WORK)/slow.spef
	$(call run_check,$(DRIFT_DIR)/place.log,$(call timing_env,slow,func,ideal,placement) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/place.def CHECK_OUT=$(DRIFT_DIR)/place.txt \
	  $(ROUTER) -exit scripts/stage_paths.tcl)
	$(call run_check,$(DRIFT_DIR)/cts.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/cts.def CHECK_OUT=$(DRIFT_DIR)/cts.txt \
	  $(ROUTER) -exit scripts/stage_paths.tcl)
	$(call run_check,$(DRIFT_DIR)/route.log,$(call timing_env,slow,func,propagated,global_routing) \
	  CHECK_DEF=$(CHECK_FLOW_DIR)/route.def CHECK_OUT=$(DRIFT_DIR)/route.txt \
	  $(ROUTER) -exit scripts/stage_paths.tcl)
	$(call run_check,$(DRIFT_DIR)/routed.log,$(call timing_env,slow,func,propagated,$<) \
	  CHECK_OUT=$(DRIFT_DIR)/routed.txt $(OPENROAD) -exit -no_init scripts/stage_paths.tcl)
	$(call run_check,$(DRIFT_DIR)/split.log,$(PYTHON) scripts/stage_drift.py \
	  --settings flow/settings.tcl --stage place=$(DRIFT_DIR)/place.txt \
	  --stage cts=$(DRIFT_DIR)/cts.txt --stage route=$(DRIFT_DIR)/route.txt \
	  --routed $(DRIFT_DIR)/routed.txt --table $(DRIFT_DIR)/drift_table.txt)

# A sound placement file beside a clock-tree file whose slack disagrees
# with its times, a route-stage point without its delay and a routed
# file cut short
stage-drift-fails:
	$(call expect_failure,$(BAD_DIR)/stage_drift.log,$(PYTHON) scripts/stage_drift.py \
	  --settings $(CHECK_CASES)/drift_bad/settings.tcl \
	  --stage place=$(CHECK_CASES)/drift_bad/place.txt --stage cts=$(CHECK_CASES)/drift_bad/cts.txt \
	  --stage route=$(CHECK_CASES)/drift_bad/route.txt --routed $(CHECK_CASES)/drift_bad/routed.txt \
	  --table $(BAD_DIR)/drift_table.txt, \
	  'FAIL  stage drift cannot be measured: .*cts.txt:3: slack is not' \
	  'FAIL  stage drift cannot be measured: .*route.txt:8: unread line' \
	  'FAIL  stage drift cannot be measured: .*routed.txt: no endpoint count')

.PHONY: stage-drift stage-drift-fails

# --------------------------------------------------------------------
# Placed cells by kind and by stage
# --------------------------------------------------------------------

# Every placed cell of the final layout by its kind and by the stage that
# added it, with what each stage removed and resized. It judges nothing,
# so it fails only when a stage DEF cannot be read or a cell has no kind.
cell-kinds:
	$(call run_check,$(CHECK_WORK)/cell_kinds.log,$(PYTHON) scripts/cell_kinds.py \
	  --flow $(CHECK_FLOW_DIR) --spare-prefix $(SPARE_PREFIX))

# A cell that no kind matches, components short of their count, a DEF
# cut off before its end, and a missing final stage
cell-kinds-fails:
	$(call expect_failure,$(BAD_DIR)/cell_kinds.log,$(PYTHON) scripts/cell_kinds.py \
	  --flow $(CHECK_CASES)/cell_kinds_bad, \
	  'FAIL  cell kinds cannot be counted: .*place.def:12: cell u_ch0/stray7 ' \
	  'FAIL  cell kinds cannot be counted: .*cts.def: 4 of 5 declared components read' \
	  'FAIL  cell kinds cannot be counted: .*route.def: no END COMPONENTS' \
	  'FAIL  cell kinds cannot be counted: .*final.def: No such file')

.PHONY: cell-kinds cell-kinds-fails

# --------------------------------------------------------------------
# Worst paths on record
# --------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, on the layout's own
# extraction, as report_checks prints them. A report is a check and a
# path group, or "all" for the worst endpoints of every group together.
WORST_PATHS      := $(CHECK_WORK)/worst_paths.txt
WORST_PATH_DIR   := $(CHECK_WORK)/worst_paths
WORST_PATH_COUNT := 5
WORST_PATH_RUNS  := worst-paths-slow-func worst-paths-slow-shift worst-paths-fast-func worst-paths-fast-shift

# Port groups of mode func, for setup and for hold: trace in to any
# register, trace ready out, record out, rec_ready in, AHB-Lite in and
# AHB-Lite out. hresetn only resets, so it is no AHB-Lite input here.
WORST_PORT_GROUPS := ports:trc0_*,trc1_*>* >ports:trc0_ready,trc1_ready >ports:rec_data*,rec_valid \
  ports:rec_ready> ports:hsel,haddr*,htrans*,hwrite,hsize*,hwdata*,hready> >ports:hrdata*,hreadyout,hresp

worst_reports_slow_func  := setup:clk_core setup:hclk \
  $(foreach channel,0 1,setup:u_ch$(channel)/u_sram*/u_macro>u_ch$(channel)/u_walker/window_data_q* \
    setup:u_ch$(channel)/u_walker/window_data_q*>u_ch$(channel)/u_walker/end_* \
    setup:u_ch$(channel)/u_walker/end_*>u_ch$(channel)/u_sram*/u_macro/addr0*) \
  setup:u_reg_bank/stall_count*>u_reg_bank/stall_count* \
  setup:u_reg_bank/record_stall*>u_reg_bank/u_stall_gate/u_cell \
  setup:u_reg_bank/stall_count*>u_reg_bank/bridge_rdata* \
  setup:*>u_reg_bank/record_stall* \
  $(addprefix setup:,$(WORST_PORT_GROUPS))
worst_reports_slow_shift := setup:all
worst_reports_fast_func  := hold:all $(addprefix hold:,$(WORST_PORT_GROUPS))
worst_reports_fast_shift := hold:all

$(WORST_PATH_RUNS): worst-paths-%: $(CHECK_WORK)/slow.spef $(CHECK_WORK)/fast.spef
	@rm -f $(WORST_PATHS) $(WORST_PATH_DIR)/$*.txt
	$(call run_check,$(WORST_PATH_DIR)/$*.log,$(call timing_env,$(call run_corner,$*),$(call run_mode,$*),propagated,$(CHECK_WORK)/$(call run_corner,$*).spef) \
	  CHECK_PATH_COUNT=$(WORST_PATH_COUNT) CHECK_REPORTS="$(worst_reports_$(subst -,_,$*))" \
	  CHECK_OUT=$(WORST_PATH_DIR)/$*.txt $(ROUTER) -exit scripts/worst_paths.tcl)

worst-paths: $(WORST_PATH_RUNS)
	@rm -f $(WORST_PATHS)
	@( echo "# Worst timing paths of the $(CHECK_STAGE) layout of commit $$(git -C $(TDEC_ROOT) describe --always --dirty)," \
	     "on its own extraction"; \
	   echo "# Generated by make worst-paths (scripts/worst_paths.tcl); do not edit."; \
	   echo; \
	   cat $(WORST_PATH_RUNS:worst-paths-%=$(WORST_PATH_DIR)/%.txt) ) > $(WORST_PATHS).partial
	@mv $(WORST_PATHS).partial $(WORST_PATHS)
	@echo "worst paths: $$(grep -c '^Startpoint: ' $(WORST_PATHS)) written to $(WORST_PATHS)"

# --------------------------------------------------------------------
# Paths through used spares
# --------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one through every output
# of the spares that a metal-only change used, on the layout's own
# extraction. SPARES_USED lists them, one instance a line.
SPARE_PATH_DIR  := $(CHECK_WORK)/spare_paths
SPARE_PATH_RUNS := spare-paths-slow-func spare-paths-slow-shift spare-paths-fast-func spare-paths-fast-shift

$(SPARE_PATH_RUNS): spare-paths-%: $(CHECK_WORK)/slow.spef $(CHECK_WORK)/fast.spef
	$(call run_check,$(SPARE_PATH_DIR)/$*.log,$(call timing_env,$(call run_corner,$*),$(call run_mode,$*),propagated,$(CHECK_WORK)/$(call run_corner,$*).spef) \
	  CHECK_SPARES=$(SPARES_USED) CHECK_OUT=$(SPARE_PATH_DIR)/$*.txt $(ROUTER) -exit scripts/spare_paths.tcl)

spare-paths: $(SPARE_PATH_RUNS)

# An unused spare, whose output drives nothing, has no path to judge
spare-paths-fails: $(CHECK_WORK)/slow.spef
	$(call expect_failure,$(BAD_DIR)/spare_paths.log,$(call timing_env,slow,func,propagated,$(CHECK_WORK)/slow.spef) \
	  CHECK_SPARES=$(CHECK_CASES)/spare_paths_unused.txt CHECK_OUT=$(BAD_DIR)/spare_paths.txt \
	  $(ROUTER) -exit scripts/spare_paths.tcl,'FAIL  no setup path through spare_bank_2_nand_1/Y' \
	  'FAIL  spare paths at slow corner')

.PHONY: spare-paths spare-paths-fails $(SPARE_PATH_RUNS)

# --------------------------------------------------------------------
# Base layer digest
# --------------------------------------------------------------------

# Die area, rows and every component of the final layout, without its
# wiring. A release commits the record, and a metal-only change must
# start from a layout that reproduces it.
DIGEST_DEF    ?= $(FLOW_DIR)/$(FINAL_STAGE).def
DIGEST_FILE   := $(CHECKS_DIR)/digest/layout_digest.txt
DIGEST_RECORD ?= $(TDEC_ROOT)/runs/layout_digest.txt
DIGEST_MOVED   = $(BAD_DIR)/layout_digest_moved.def
DIGEST         = $(PYTHON) scripts/layout_digest.py

layout-digest:
	@mkdir -p $(dir $(DIGEST_FILE))
	cd $(TDEC_ROOT) && $(DIGEST) --def $(DIGEST_DEF) --out $(DIGEST_FILE)

layout-digest-record: layout-digest
	cp $(DIGEST_FILE) $(DIGEST_RECORD)

check-layout-digest:
	$(call run_check,$(CHECKS_DIR)/digest/check.log,$(DIGEST) --def $(DIGEST_DEF) --check $(DIGEST_RECORD))

# The bad layout is a copy of the built one with the case's cell moved by
# its dx. The copy is refused unless exactly one component line moved,
# because an unmoved copy would pass for the wrong reason.
check-layout-digest-fails: layout-digest
	@mkdir -p $(dir $(DIGEST_MOVED))
	@awk 'FNR == NR { if ($$1 == "instance") name = $$2; if ($$1 == "dx") dx = $$2; next } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 == name { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += dx; moved++; break } } \
	  { print } END { exit (moved != 1 || dx == 0) }' \
	  $(CHECK_CASES)/digest_moved.txt $(DIGEST_DEF) > $(DIGEST_MOVED) \
	  || { echo "digest_moved.txt moves no single component of $(DIGEST_DEF)"; false; }
	$(call expect_failure,$(BAD_DIR)/layout_digest.log,$(DIGEST) --def $(DIGEST_MOVED) \
	  --check $(DIGEST_FILE),'FAIL  cells' 'FAIL  whole' 'PASS  rows' 'PASS  macros' 'PASS  taps' \
	  'PASS  fill')

.PHONY: layout-digest layout-digest-record check-layout-digest check-layout-digest-fails

# --------------------------------------------------------------------
# Wire digest and net-by-net wiring comparison
# --------------------------------------------------------------------

# Every wire, via, pin shape and fill of the final layout, hashed by
# layer, and the nets whose wiring differs between two layouts. A
# metal-only change must keep the wiring of every net it does not name.
# WIRE_EXPECT lists those names, one a line, and is optional.
WIRE_DEF      ?= $(FLOW_DIR)/$(FINAL_STAGE).def
WIRE_RECORD   ?= $(TDEC_ROOT)/runs/wire_digest.txt
WIRE_LAYOUT   ?= $(FLOW_DIR)/eco.def
WIRE_BASE     ?= $(FLOW_DIR)/$(FINAL_STAGE).def
WIRE_EXPECT   ?=
WIRE_DIR      := $(CHECKS_DIR)/wire
WIRE_FILE     := $(WIRE_DIR)/wire_digest.txt
WIRE_COMPARED := $(WIRE_DIR)/compare.txt
WIRE_CASES    := $(CHECK_CASES)/wire_digest_bad
WIRE_DIGEST    = $(PYTHON) scripts/wire_digest.py $(foreach lef,$(CHECK_LEFS),--lef $(lef))

# The hand-written cases use the technology LEF's layers and vias alone
WIRE_CASE_DIGEST = $(PYTHON) scripts/wire_digest.py --lef $(FLOW_TECH_LEF)

wire-digest:
	@mkdir -p $(WIRE_DIR)
	cd $(TDEC_ROOT) && $(WIRE_DIGEST) --def $(WIRE_DEF) --out $(WIRE_FILE)

wire-digest-record: wire-digest
	cp $(WIRE_FILE) $(WIRE_RECORD)

check-wire-digest:
	$(call run_check,$(WIRE_DIR)/check.log,$(WIRE_DIGEST) --def $(WIRE_DEF) --check $(WIRE_RECORD))

wire-compare:
	@mkdir -p $(WIRE_DIR)
	cd $(TDEC_ROOT) && $(WIRE_DIGEST) --def $(WIRE_LAYOUT) --against $(WIRE_BASE) \
	  --nets-out $(WIRE_COMPARED) $(if $(WIRE_EXPECT),--expect $(WIRE_EXPECT))

# Copies of one small layout against its own digest: a met2 wire moved
# by one track, a via swapped for another, a spare net routed beside a
# net that the list does not name, an unknown routing option, an unknown
# via and a missing SPECIALNETS section
check-wire-digest-fails:
	@mkdir -p $(BAD_DIR)
	@cd $(TDEC_ROOT) && $(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/base.def --out $(BAD_DIR)/wire_digest_base.txt
	$(call expect_failure,$(BAD_DIR)/wire_moved.log,$(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/wire_moved.def \
	  --check $(BAD_DIR)/wire_digest_base.txt,'FAIL  met2 ' 'FAIL  whole ' 'PASS  met1 ' 'PASS  via ' \
	  'PASS  via2 ' 'PASS  met3 ')
	$(call expect_failure,$(BAD_DIR)/wire_via_swapped.log,$(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/via_swapped.def \
	  --check $(BAD_DIR)/wire_digest_base.txt,'FAIL  met1 ' 'FAIL  via ' 'FAIL  met2 ' 'PASS  li1 ' \
	  'PASS  via2 ' 'PASS  met3 ')
	$(call expect_failure,$(BAD_DIR)/wire_rerouted.log,$(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/rerouted.def \
	  --against $(WIRE_CASES)/base.def --nets-out $(BAD_DIR)/wire_rerouted.txt \
	  --expect $(WIRE_CASES)/rerouted_expect.txt,'FAIL  changed nets  *1 nets differ that the list does not name: n1$$' \
	  'PASS  listed nets')
	$(call expect_failure,$(BAD_DIR)/wire_net_unread.log,$(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/net_unread.def \
	  --check $(BAD_DIR)/wire_digest_base.txt,'FAIL  wire digest cannot be made: .*net_unread.def:64: net n1: unread option .ROTUED.')
	$(call expect_failure,$(BAD_DIR)/wire_via_unknown.log,$(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/via_unknown.def \
	  --check $(BAD_DIR)/wire_digest_base.txt,'FAIL  wire digest cannot be made: .*via M2M3_PR_X is in neither')
	$(call expect_failure,$(BAD_DIR)/wire_special_missing.log,$(WIRE_CASE_DIGEST) --def $(WIRE_CASES)/special_missing.def \
	  --check $(BAD_DIR)/wire_digest_base.txt,'FAIL  wire digest cannot be made: .*special_missing.def: no SPECIALNETS$$')

.PHONY: wire-digest wire-digest-record check-wire-digest wire-compare check-wire-digest-fails

# --------------------------------------------------------------------
# Pins against the pin plan
# --------------------------------------------------------------------

# Shapes, order, tracks and clock room of every pin, and the router's
# markers near them where the layout is the final one. CI passes the
# placed DEF, which has no DRC report.
PINS_DEF  ?= $(FLOW_DIR)/$(FINAL_STAGE).def
PINS_DRC  ?= $(if $(filter $(FLOW_DIR)/$(FINAL_STAGE).def,$(PINS_DEF)),$(FLOW_DIR)/$(FINAL_STAGE)_drc.rpt)
PIN_PLAN  := flow/pin_plan.txt
PINS_DIR  := $(CHECKS_DIR)/pins
PIN_CHECK  = $(PYTHON) scripts/check_pins.py --plan $(PIN_PLAN)

check-pins:
	$(call run_check,$(PINS_DIR)/$(notdir $(basename $(PINS_DEF))).log,$(PIN_CHECK) --def $(PINS_DEF) \
	  $(if $(PINS_DRC),--drc $(PINS_DRC)))

# A bad layout is a copy of the built one with the case's pins moved by
# their dx and dy. The copy is refused unless each named pin moved once,
# because an unmoved copy would pass for the wrong reason.
define pins_moved
	@mkdir -p $(BAD_DIR)
	@awk 'FNR == NR { if (NF == 3 && $$1 !~ /^#/ && $$1 != "pin") { dx[$$1] = $$2; dy[$$1] = $$3; wanted++ } next } \
	  /^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
	  inside && $$1 == "-" { pin = $$2 } \
	  inside && (pin in dx) && ($$2 == "PLACED" || $$2 == "FIXED") && $$3 == "(" { \
	    $$4 += dx[pin]; $$5 += dy[pin]; moved[pin]++ } \
	  { print } \
	  END { for (name in dx) if (moved[name] != 1 || (dx[name] == 0 && dy[name] == 0)) bad = 1; exit (bad || !wanted) }' \
	  $(CHECK_CASES)/pins_$(1).txt $(PINS_DEF) > $(BAD_DIR)/pins_$(1).def \
	  || { echo "pins_$(1).txt does not move each of its pins once in $(PINS_DEF)"; false; }
endef

# Two bits of a bus swapped, a signal pin 2 tracks from a clock pin and
# router markers beside two pins
check-pins-fails:
	$(call pins_moved,swapped)
	$(call expect_failure,$(BAD_DIR)/pins_swapped.log,$(PIN_CHECK) --def $(BAD_DIR)/pins_swapped.def, \
	  'FAIL  pins  *262 of 264' 'FAIL  order  *3 steps' 'PASS  tracks' 'PASS  clock room')
	$(call pins_moved,clock_neighbour)
	$(call expect_failure,$(BAD_DIR)/pins_clock_neighbour.log,$(PIN_CHECK) --def $(BAD_DIR)/pins_clock_neighbour.def, \
	  'FAIL  pins  *263 of 264' 'FAIL  clock room  *1 signal pins' 'PASS  order' 'PASS  tracks')
	$(call expect_failure,$(BAD_DIR)/pins_drc.log,$(PIN_CHECK) --def $(PINS_DEF) \
	  --drc $(CHECK_CASES)/pins_drc.rpt,'FAIL  drc  *2 markers of 3' 'PASS  pins' 'PASS  clock room')

# Every pin that the plan moves from the pins of releases 1.1 and 1.3,
# which commit c40d67e holds. The die comes from PINS_DEF.
PIN_BASE_COMMIT := c40d67e
PIN_CHANGES     := runs/excerpts/025_pin_changes.txt

pin-changes:
	cd $(TDEC_ROOT) && $(PYTHON) scripts/pin_changes.py --plan $(PIN_PLAN) --def $(PINS_DEF) \
	  --commit $(PIN_BASE_COMMIT) --places flow/pin_places.txt --releases "1.1 and 1.3" --out $(PIN_CHANGES)

.PHONY: check-pins check-pins-fails pin-changes

# --------------------------------------------------------------------
# Cells on the reset ports after placement
# --------------------------------------------------------------------

RESET_PORTS  := rst_n hresetn
RESET_STAGES := place cts route $(CHECK_STAGE)
RESET_STAGE_DEFS ?= $(foreach stage,$(RESET_STAGES),$(stage)=$(CHECK_FLOW_DIR)/$(stage).def)
RESET_CHECK   = $(PYTHON) scripts/reset_cells.py $(foreach port,$(RESET_PORTS),--port $(port))

check-reset-cells:
	$(call run_check,$(CHECK_WORK)/reset_cells.log,$(RESET_CHECK) \
	  $(foreach stage,$(RESET_STAGE_DEFS),--stage $(stage)))

# A delay cell added on rst_n at the route stage
check-reset-cells-fails:
	$(call expect_failure,$(BAD_DIR)/reset_cells.log,$(PYTHON) scripts/reset_cells.py --port rst_n \
	  --stage place=$(CHECK_CASES)/reset_cells_bad/place.def --stage route=$(CHECK_CASES)/reset_cells_bad/route.def,\
	  'FAIL  rst_n route: 1 cells added after place')

.PHONY: check-reset-cells check-reset-cells-fails

# --------------------------------------------------------------------
# All checks, and each on its bad input
# --------------------------------------------------------------------

OWN_CHECKS := check-floorplan check-scan-flush check-four-state-rtl check-four-state-netlist check-block-size \
  check-clock-slew check-macro-pin-slew check-scan-exception check-clock-skew check-rc-correlation \
  check-layer-capacitance check-stage-margins check-spares check-port-cells check-pins check-reset-cells

# Every check runs, and the summary names those that failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; false; else echo "own checks passed"; fi

BAD_DIR := $(CHECKS_DIR)/bad

check-scan-flush-fails:
	$(call expect_failure,$(BAD_DIR)/scan_flush.log,$(PYTHON) scripts/scan_flush.py \
	  --netlist $(CHECK_CASES)/tdec_bad.v --chains $(CHECK_CASES)/scan_chains_bad.txt \
	  --sram-model $(SRAM_MODEL) --cells $(KIT_MODELS) --work $(BAD_DIR)/scan_flush \
	  --simulator "$(SIM_FLUSH)",'FAIL  chain 2' 'FAIL  chain 5')

# The layout's own chains with rst_n pulsed low for one cycle in the
# middle of the shift, against the test protocol
check-scan-flush-reset-fails:
	$(call expect_failure,$(BAD_DIR)/scan_flush_reset.log,$(PYTHON) scripts/scan_flush.py \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --sram-model $(SRAM_MODEL) \
	  --cells $(KIT_MODELS) --work $(BAD_DIR)/scan_flush_reset --simulator "$(SIM_FLUSH)" \
	  --reset-pulse 300,'FAIL  reset low with scan_mode high' 'FAIL  scan flush: 1 reset changes')

check-four-state-fails:
	$(call expect_failure,$(BAD_DIR)/four_state.log,$(PYTHON) scripts/four_state_reset.py --core-period-ns $(CLK_CORE_PERIOD) \
	  --netlist $(CHECK_CASES)/tdec_bad.v --sram-model $(SRAM_MODEL) --cells $(KIT_MODELS) \
	  --work $(BAD_DIR)/four_state --simulator "$(SIM_FOUR_STATE)",'FAIL  hresp')

check-block-size-fails:
	$(call expect_failure,$(BAD_DIR)/block_size.log,$(PYTHON) scripts/block_size.py \
	  --def $(CHECK_CASES)/block_size_bad.def --floorplan $(CHECK_CASES)/block_size_bad.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --cells $(PLANNED_CELLS) \
	  --cells-tolerance $(PLANNED_CELLS_TOLERANCE),'FAIL  aspect ratio' \
	  'FAIL  utilization' 'FAIL  placed cells')

check-clock-slew-fails:
	$(call expect_failure,$(BAD_DIR)/clock_slew.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_DEF=$(CHECK_CASES)/clock_bad.def CHECK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  $(OPENROAD) -exit -no_init scripts/clock_slew.tcl,'FAIL  clock slew')

# One pin of the bad layout is driven by a clkbuf_1 from far across the die
check-macro-pin-slew-fails:
	$(call expect_failure,$(BAD_DIR)/macro_pin_slew.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_DEF=$(CHECK_CASES)/macro_pin_bad.def CHECK_PIN_SLEW_FILE=$(MACRO_PIN_SLEW) \
	  CHECK_PIN_COUNT=$(MACRO_PIN_COUNT) $(ROUTER) -exit scripts/macro_pin_slew.tcl,'over   sram_5/addr0\[3\]' \
	  'FAIL  macro pin slew at slow func')

check-clock-skew-fails:
	$(call expect_failure,$(BAD_DIR)/clock_skew.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_DEF=$(CHECK_CASES)/clock_bad.def CHECK_CLOCK=clk_core CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(OPENROAD) -exit -no_init scripts/clock_skew.tcl,'FAIL  skew')

# The wide exception also takes in a D pin and a macro pin, the unheld
# constraints leave scan_en free, and the shift constraints carry the
# functional scan data exceptions
check-scan-exception-fails:
	$(call expect_failure,$(BAD_DIR)/scan_exception_wide.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_SDC=$(CHECK_CASES)/scan_exception_wide.sdc CHECK_OUT=$(BAD_DIR)/scan_exception_wide.sdc \
	  $(OPENROAD) -exit -no_init scripts/scan_exception.tcl,'FAIL  D pins in scan data exceptions: 1' \
	  'FAIL  macro pins in scan data exceptions: 1')
	$(call expect_failure,$(BAD_DIR)/scan_exception_unheld.log,$(call timing_env,slow,func,propagated,placement) \
	  CHECK_SDC=$(CHECK_CASES)/scan_exception_unheld.sdc CHECK_OUT=$(BAD_DIR)/scan_exception_unheld.sdc \
	  $(OPENROAD) -exit -no_init scripts/scan_exception.tcl,'FAIL  SCE held at 0')
	$(call expect_failure,$(BAD_DIR)/scan_exception_shift.log,$(call timing_env,slow,shift,propagated,placement) \
	  CHECK_SDC=$(CHECK_CASES)/scan_exception_shift.sdc CHECK_OUT=$(BAD_DIR)/scan_exception_shift.sdc \
	  $(OPENROAD) -exit -no_init scripts/scan_exception.tcl,'FAIL  no exception at shift names' \
	  'FAIL  every SCD pin timed at shift')

# The bad per-layer table puts every layer at twice its capacitance, on
# the layout and paths of the real run
check-rc-correlation-fails: $(CHECK_WORK)/rc_paths_slow.txt
	$(call expect_failure,$(BAD_DIR)/rc_correlation.log,$(call timing_env,slow,func,propagated,global_routing) \
	  CHECK_RC=$(CHECK_CASES)/layer_rc_bad.tcl CHECK_STEP=estimated CHECK_TOLERANCE=$(RC_TOLERANCE) \
	  CHECK_OUT=$(BAD_DIR)/rc_compared.txt \
	  CHECK_PATHS_FILE=$(CHECK_WORK)/rc_paths_slow.txt $(ROUTER) -exit scripts/rc_correlation.tcl,'FAIL  $(RC_PATHS) paths')

# Every endpoint of the bad input passes after routing, so only the drift
# against the margins can fail it
check-stage-margins-fails:
	$(call expect_failure,$(BAD_DIR)/stage_margins.log,$(PYTHON) scripts/stage_margins.py \
	  --settings $(CHECK_CASES)/margins_bad/settings.tcl \
	  --stage place=$(CHECK_CASES)/margins_bad/place.txt --stage cts=$(CHECK_CASES)/margins_bad/cts.txt \
	  --stage route=$(CHECK_CASES)/margins_bad/route.txt --routed $(CHECK_CASES)/margins_bad/routed.txt \
	  --list $(BAD_DIR)/over_margin.txt, \
	  'over   place  u_a/D' 'over   cts    u_a/D' 'FAIL  place' 'FAIL  cts' 'PASS  route')

# A gate input off its tie, a flop clock behind a clock gate and a group
# without its xor, then settings that hold a computed value, then used
# spares out of their chain or clock, unlisted or not spares at all
check-spares-fails:
	$(call expect_failure,$(BAD_DIR)/spares.log,$(SPARE_CHECK) --settings flow/settings.tcl \
	  --def $(CHECK_CASES)/spares_bad/layout.def --chains $(CHECK_CASES)/spares_bad/scan_chains.txt, \
	  'FAIL  group mix .*spare_walker0_1 has 0 xor' 'FAIL  gate inputs .*spare_bank_1_nand_1/B on' \
	  'FAIL  flop clocks .*behind clock gate')
	$(call expect_failure,$(BAD_DIR)/spares_plan.log,$(SPARE_CHECK) \
	  --settings $(CHECK_CASES)/spares_bad/settings.tcl --def $(CHECK_CASES)/spares_bad/layout.def \
	  --chains $(CHECK_CASES)/spares_bad/scan_chains.txt,'FAIL  plan .*cannot parse')
	$(call expect_failure,$(BAD_DIR)/spares_used.log,$(SPARE_CHECK) --settings flow/settings.tcl \
	  --def $(CHECK_CASES)/spares_used_bad/layout.def --chains $(CHECK_CASES)/spares_used_bad/scan_chains.txt \
	  $(call SPARE_USED_ARGS,$(CHECK_CASES)/spares_used_bad/used.txt), \
	  'FAIL  used list .*u_record_arbiter/logic is not a spare' \
	  'FAIL  used scan links .*spare_walker1_1_reset_2 no longer reaches spare_walker1_1_set_1/SCD' \
	  'FAIL  flop clocks .*spare_stream0_1_reset_2/CLK behind clock gate' \
	  'FAIL  gate inputs .*spare_stream1_1_nor_2/B on .*not listed as used' \
	  'PASS  used gates' 'PASS  used flop data')

OWN_CHECKS_FAIL := check-floorplan-fails check-scan-flush-fails check-scan-flush-reset-fails check-four-state-fails check-block-size-fails \
  check-clock-slew-fails check-macro-pin-slew-fails check-scan-exception-fails check-clock-skew-fails \
  check-rc-correlation-fails check-layer-capacitance-fails check-stage-margins-fails check-spares-fails \
  check-port-cells-fails check-pins-fails check-reset-cells-fails

own-checks-fail:
	@failed=""; \
	for check in $(OWN_CHECKS_FAIL); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not caught:$$failed"; false; else echo "every check failed on its bad input"; fi

.PHONY: own-checks own-checks-fail check-scan-flush check-four-state check-four-state-rtl \
  check-four-state-netlist check-block-size check-clock-slew check-macro-pin-slew check-clock-skew \
  check-rc-correlation check-stage-margins check-scan-exception \
  check-scan-flush-fails check-scan-flush-reset-fails check-four-state-fails check-block-size-fails check-clock-slew-fails \
  check-macro-pin-slew-fails check-clock-skew-fails check-rc-correlation-fails check-stage-margins-fails \
  check-scan-exception-fails check-spares check-spares-fails \
  worst-paths $(CLOCK_SLEW_RUNS) $(MACRO_PIN_RUNS) $(CLOCK_SKEW_RUNS) $(RC_RUNS) $(WORST_PATH_RUNS) \
  $(SCAN_EXCEPTION_RUNS)

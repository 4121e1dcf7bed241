# ====================================================================
# synth.mk    technology set-up, synthesis and equivalence check
# ====================================================================

TDEC_ROOT    := $(or $(TDEC_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))..))
BUILD        ?= $(TDEC_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
THREADS      ?= 4
SYNTH_EFFORT ?= -effort high

TECH_DIR     := $(BUILD)/tech
SYNTH_DIR    := $(BUILD)/synth
EQCHECK_DIR  := $(BUILD)/eqcheck

SYNTH_NETLIST := $(SYNTH_DIR)/1_2_yosys.v
SYNTH_SDC     := $(SYNTH_DIR)/1_synth.sdc

TDEC_KIT_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# A stage runs again when the content of its inputs changes: each stamp holds
# a hash of its inputs and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(dir $@)
	@( $(foreach file,$(1),sha256sum $(file) &&) $(2) true ) > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(patsubst $(BUILD)/%,%,$(@D)): inputs changed"; fi
endef

.PHONY: tech synth eqcheck FORCE
FORCE:

# --------------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------------

TECH_INPUTS := $(TDEC_ROOT)/tech/setup.py $(TDEC_ROOT)/tech/layer_capacitance.txt \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$(corner).tlef) \
  $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

$(TECH_DIR)/inputs.sha: FORCE
	$(call stamp,$(TECH_INPUTS),)

$(TECH_DIR)/tech.mk: $(TECH_DIR)/inputs.sha
	python3 $(TDEC_ROOT)/tech/setup.py --out $(TECH_DIR)

tech: $(TECH_DIR)/tech.mk

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# The flow's variables come from flow/config.mk; these steer the synthesis
# tool in its ORFS mode.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TDEC_ROOT)/flow/config.mk \
  WORK_HOME=$(SYNTH_DIR) \
  RESULTS_DIR=$(SYNTH_DIR) \
  REPORTS_DIR=$(SYNTH_DIR)/reports \
  LOG_DIR=$(SYNTH_DIR)/logs \
  OBJECTS_DIR=$(SYNTH_DIR)/objects \
  NUM_CORES=$(THREADS) \
  YOSYS_EXE=gatesyn \
  PNR_TOOL=laypnr \
  SYNTH_GATESYN_TCL=$(TDEC_ROOT)/tools/synth_hook.tcl \
  SYNTH_GATESYN_STAGES=$(SYNTH_DIR)/stages \
  SYNTH_REGISTER_RECORD=1 \
  SYNTH_GATESYN_ARGS="$(SYNTH_EFFORT)" \
  $(if $(SYNTH_SOURCES),VERILOG_FILES="$(SYNTH_SOURCES)")

SYNTH_FILES = $(shell cd $(TDEC_ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = $(TDEC_ROOT)/design.json \
  $(if $(SYNTH_SOURCES),$(SYNTH_SOURCES),$(addprefix $(TDEC_ROOT)/,$(SYNTH_FILES))) \
  $(wildcard $(TDEC_ROOT)/constraints/*.sdc $(TDEC_ROOT)/constraints/*.tcl) \
  $(TDEC_ROOT)/flow/config.mk $(TDEC_ROOT)/tools/synth.mk $(TDEC_ROOT)/tools/synth_hook.tcl \
  $(TDEC_ROOT)/tools/cell_counts.py $(TECH_DIR)/inputs.sha

# The constraints read the grade's clk_core period from CLK_CORE_PERIOD,
# which the stamp therefore holds too
$(SYNTH_DIR)/inputs.sha: $(TECH_DIR)/tech.mk FORCE
	$(call stamp,$(SYNTH_INPUTS),gatesyn --version && echo 'clk_core period $(CLK_CORE_PERIOD)' &&)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/reports $(SYNTH_DIR)/logs $(SYNTH_DIR)/stages $(SYNTH_NETLIST) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)/reports $(SYNTH_DIR)/logs
	cd $(TDEC_ROOT) && $(ORFS) run-yosys RUN_YOSYS_ARGS="--orfs" > $(SYNTH_DIR)/logs/1_2_yosys.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/logs/1_2_yosys.log; false)
	python3 $(TDEC_ROOT)/tools/cell_counts.py --lib $(TDEC_KIT_SLOW_LIB) --lib $(TDEC_SRAM_LIB) --top tdec $(SYNTH_NETLIST) > $(SYNTH_DIR)/reports/cell_counts.txt

synth: $(SYNTH_NETLIST)

# --------------------------------------------------------------------
# Equivalence check
# --------------------------------------------------------------------

# NETLIST names the netlist to prove against the RTL, the synthesized one by
# default. A netlist with scan chains needs SCAN=1: scan_en is then held at 0
# and scan_out is taken off the reference and off a copy of the netlist.
NETLIST   ?= $(SYNTH_NETLIST)
SCAN      ?= 0
EQ_NAME   ?= $(if $(filter $(SYNTH_NETLIST),$(abspath $(NETLIST))),synth,$(basename $(notdir $(NETLIST))))
EQ_RUN    := $(EQCHECK_DIR)/$(EQ_NAME)

$(EQ_RUN)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SYNTH_DIR)/inputs.sha $(TDEC_ROOT)/tools/eqcheck_job.py,echo $(SCAN) && eqcheck --version &&)

$(EQ_RUN)/in/ref.v: $(SYNTH_DIR)/inputs.sha $(EQ_RUN)/inputs.sha
	mkdir -p $(EQ_RUN)/in
	cd $(TDEC_ROOT) && $(ORFS) run-yosys RUN_YOSYS_ARGS="--orfs -ref $(EQ_RUN)/in/ref.v" \
	  $(if $(filter 1,$(SCAN)),SYNTH_CANONICALIZE_TCL=$(TDEC_ROOT)/tools/eqcheck_scan_ports.tcl) \
	  > $(EQ_RUN)/ref.log 2>&1 || (tail -20 $(EQ_RUN)/ref.log; false)

$(EQ_RUN)/result.txt: $(EQ_RUN)/in/ref.v $(EQ_RUN)/inputs.sha
	python3 $(TDEC_ROOT)/tools/eqcheck_job.py --run $(EQ_RUN) --netlist $(NETLIST) --scan $(SCAN) \
	  --stages $(SYNTH_DIR)/stages --threads $(THREADS) \
	  --lib $(TDEC_KIT_SLOW_LIB) --lib $(TDEC_SRAM_LIB)
	cd $$(realpath $(EQ_RUN)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; echo "exit $$status" > result.new; tail -5 eqcheck.log; \
	  if [ $$status -eq 0 ]; then mv result.new result.txt; else rm -f result.new; exit 1; fi

eqcheck: $(EQ_RUN)/result.txt
	@cat $(EQ_RUN)/result.txt

# Cell lists and macro views, once the set-up has run
-include $(TECH_DIR)/tech.mk

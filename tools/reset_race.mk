# ====================================================================
# reset_race.mk    core reset release race on the timed netlist
# ====================================================================

TDEC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD     ?= $(TDEC_ROOT)/build
PYTHON    ?= python3
POPPY     ?= poppy
STA       ?= sta
PDK_ROOT  ?= /opt/pdk

# --------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------

# Each run sweeps the rst_n rise from 0.05 to 0.9 ns before the first
# hclk edge after the hresetn release, and the clk_core phase in
# RACE_PHASE_STEP. A run takes one corner's SDF and one skew, a delay
# added on rst_n into the core's reset synchronizer alone.
RACE_DIR        := $(BUILD)/reset_race
RACE_CORNERS    := slow fast
race_lib_slow   := ss_100C_1v60
race_lib_fast   := ff_n40C_1v95
RACE_SKEWS      := 0 0.3 1.0
RACE_PHASE_STEP := 0.01
RACE_JOBS       ?= 4

RACE_KIT_LIBS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RACE_KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RACE_SRAM_LIB   := $(BUILD)/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# Timing checks are off: the synchronizer flops sample inside their
# windows on purpose, and a flop takes the value that its D holds at
# the clock edge.
RACE_SIM = $(POPPY) sim --top reset_race_tb --timescale 1ns/1ps --threads 1 -notimingchecks -f

# One sweep of every corner and skew: $(1) netlist, $(2) folder of its
# SDFs and runs
race_sweep = $(PYTHON) scripts/reset_race.py --netlist $(1) \
  $(foreach corner,$(RACE_CORNERS),--sdf $(corner)=$(2)/$(corner).sdf) \
  $(foreach skew,$(RACE_SKEWS),--skew $(skew)) --port rst_n --scope u_reset_sync \
  --bench tb/reset_race_tb.sv --sram-model tb/sram_macro_model.sv --cells $(RACE_KIT_MODELS) \
  --work $(2)/sweep --simulator "$(RACE_SIM)" --jobs $(RACE_JOBS) --core-period-ns $(CLK_CORE_PERIOD) \
  --phase-step-ns $(RACE_PHASE_STEP)

# The SDF of a netlist at one corner: $(1) netlist
define race_sdf
	@mkdir -p $(dir $@)
	cd $(TDEC_ROOT) && RACE_LIBS="$(RACE_KIT_LIBS)/sky130_fd_sc_hd__$(race_lib_$*).lib $(RACE_SRAM_LIB)" \
	  RACE_NETLIST=$(1) RACE_SDF=$@.new $(STA) -exit scripts/reset_race_sdf.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; false; }
	mv $@.new $@
endef

.PHONY: check-reset-race check-reset-race-fails

# --------------------------------------------------------------------
# The synthesized netlist
# --------------------------------------------------------------------

RACE_MENDED_DIR := $(RACE_DIR)/mended

$(RACE_MENDED_DIR)/%.sdf: $(SYNTH_NETLIST) $(TDEC_ROOT)/scripts/reset_race_sdf.tcl
	$(call race_sdf,$(SYNTH_NETLIST))

# Every first read must get ERROR, since it starts before the slave
# takes the core as up
check-reset-race: $(foreach corner,$(RACE_CORNERS),$(RACE_MENDED_DIR)/$(corner).sdf)
	$(call run_check,$(RACE_MENDED_DIR)/reset_race.log,$(call race_sweep,$(SYNTH_NETLIST),$(RACE_MENDED_DIR)) \
	  --first-response ERROR)

# --------------------------------------------------------------------
# The netlist with the slave reset by hresetn
# --------------------------------------------------------------------

# Synthesized in a folder of its own from copies of rtl/ with the patch
# applied, on the technology set-up of the base build
RACE_FAULT_DIR     := $(RACE_DIR)/unmended
RACE_FAULT_PATCH   := tests/cases/reset_overlap/mutants/slave_reset_on_hresetn.patch
RACE_FAULT_NETLIST := $(RACE_FAULT_DIR)/synth/1_2_yosys.v
RACE_FAULT_FILES    = $(shell cd $(TDEC_ROOT) && $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(RACE_FAULT_DIR)/sources.sha: FORCE
	@mkdir -p $(dir $@)
	@( cd $(TDEC_ROOT) && sha256sum rtl/*.sv $(RACE_FAULT_PATCH) ) > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "reset race: unmended sources changed"; fi

$(RACE_FAULT_DIR)/sources.done: $(RACE_FAULT_DIR)/sources.sha
	rm -rf $(RACE_FAULT_DIR)/rtl $@
	cp -r $(TDEC_ROOT)/rtl $(RACE_FAULT_DIR)/
	patch -s -p1 -d $(RACE_FAULT_DIR) --no-backup-if-mismatch < $(TDEC_ROOT)/$(RACE_FAULT_PATCH)
	@touch $@

$(RACE_FAULT_DIR)/tech:
	@mkdir -p $(RACE_FAULT_DIR)
	ln -sfn ../../tech $@

$(RACE_FAULT_NETLIST): $(RACE_FAULT_DIR)/sources.done $(BUILD)/tech/tech.mk FORCE | $(RACE_FAULT_DIR)/tech
	$(MAKE) --no-print-directory -f $(TDEC_ROOT)/tools/synth.mk BUILD=$(RACE_FAULT_DIR) \
	  SYNTH_SOURCES="$(addprefix $(RACE_FAULT_DIR)/,$(RACE_FAULT_FILES))" synth

$(RACE_FAULT_DIR)/%.sdf: $(RACE_FAULT_NETLIST) $(TDEC_ROOT)/scripts/reset_race_sdf.tcl
	$(call race_sdf,$(RACE_FAULT_NETLIST))

# The hang needs the skew to pass the clock-to-Q of the slave's request
# flop, 0.21 ns at the fast corner and 0.67 ns at the slow one, by the
# lead of the rst_n rise. Without skew it never hangs.
check-reset-race-fails: $(foreach corner,$(RACE_CORNERS),$(RACE_FAULT_DIR)/$(corner).sdf)
	$(call expect_failure,$(RACE_FAULT_DIR)/reset_race.log,$(call race_sweep,$(RACE_FAULT_NETLIST),$(RACE_FAULT_DIR)), \
	  'PASS  slow skew 0.000 ns: .* 0 hangs' 'PASS  fast skew 0.000 ns: .* 0 hangs' \
	  'FAIL  fast skew 0.300 ns: .* [1-9][0-9]* hangs' 'FAIL  slow skew 1.000 ns: .* [1-9][0-9]* hangs')

# ====================================================================
# sim.mk    testbench runs in Verilator and Poppy
# ====================================================================

TDEC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD     ?= $(TDEC_ROOT)/build
PYTHON    ?= python3
THREADS   ?= 4

SIM_DIR     := $(BUILD)/sim
SIM_PERIOD  := $(CLK_CORE_PERIOD)
SIM_MODELS  := tb/sram_macro_model.sv tb/cell_models.sv
SIM_DESIGN  ?= design.json

# RTL, bench and runs as design.json lists them
sim_json = $(shell cd $(TDEC_ROOT) && $(PYTHON) -c "import json; design = json.load(open('$(SIM_DESIGN)')); $(1)")

SIM_RTL      := $(call sim_json,print(*design['files']))
SIM_BENCH    := $(call sim_json,print(*design['bench']['files']))
SIM_RUN_LIST := $(call sim_json,print(*[p.split()[0].split('=')[1] for p in design['bench']['plusargs']]))
SIM_SOURCES  := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# Plusargs of one run, by the name after +test=
sim_plusargs = $(call sim_json,print(*[p for p in design['bench']['plusargs'] if p.split()[0] == '+test=$(1)']))

# A run passes only when the last line of its own is BENCH PASS. The
# closing report lines of Verilator start with a dash.
define sim_judge
	@grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep -E 'FAIL|%Error|Assertion' $(1) | head -20; echo "$(2): failed, see $(1)"; exit 1; }
	@echo "$(2): passed"
endef

.PHONY: sim sim-build sim-poppy sim-random

# --------------------------------------------------------------------
# Verilator, as the sign-off runs it
# --------------------------------------------------------------------

SIM_VERILATOR     := $(SIM_DIR)/verilator/Vtdec_tb
SIM_VERILATOR_OPT := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     --top-module tdec_tb --build-jobs $(THREADS)

$(SIM_VERILATOR): $(addprefix $(TDEC_ROOT)/,$(SIM_SOURCES)) $(TDEC_ROOT)/design.json
	@mkdir -p $(SIM_DIR)
	@echo "verilator: building $@"
	@cd $(TDEC_ROOT) && verilator $(SIM_VERILATOR_OPT) -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || { grep -A3 '%Error' $(SIM_DIR)/verilator_build.log | head -40; exit 1; }

sim-build: $(SIM_VERILATOR)

sim: $(addprefix sim-,$(SIM_RUN_LIST))

$(addprefix sim-,$(SIM_RUN_LIST)): sim-%: $(SIM_VERILATOR)
	cd $(TDEC_ROOT) && $(SIM_VERILATOR) $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1; true
	$(call sim_judge,$(SIM_DIR)/$*.log,$*)

# --------------------------------------------------------------------
# Verilator from a random start state
# --------------------------------------------------------------------

SIM_RANDOM       := $(SIM_DIR)/verilator_random/Vtdec_tb
SIM_RANDOM_SEEDS ?= 1 2 3

$(SIM_RANDOM): $(addprefix $(TDEC_ROOT)/,$(SIM_SOURCES)) $(TDEC_ROOT)/design.json
	@mkdir -p $(SIM_DIR)
	@echo "verilator: building $@"
	@cd $(TDEC_ROOT) && verilator $(SIM_VERILATOR_OPT) --x-initial unique --x-assign unique \
	  -Mdir $(SIM_DIR)/verilator_random $(SIM_SOURCES) > $(SIM_DIR)/verilator_random_build.log 2>&1 \
	  || { grep -A3 '%Error' $(SIM_DIR)/verilator_random_build.log | head -40; exit 1; }

sim-random: $(addprefix sim-random-,$(SIM_RANDOM_SEEDS))

sim-random-%: $(SIM_RANDOM)
	cd $(TDEC_ROOT) && $(SIM_RANDOM) $(call sim_plusargs,reset_min) +period_ns=$(SIM_PERIOD) \
	  +verilator+rand+reset+2 +verilator+seed+$* > $(SIM_DIR)/random_$*.log 2>&1; true
	$(call sim_judge,$(SIM_DIR)/random_$*.log,reset_min from random state $*)

# --------------------------------------------------------------------
# Poppy, four states
# --------------------------------------------------------------------

sim-poppy: $(addprefix sim-poppy-,$(SIM_RUN_LIST))

$(addprefix sim-poppy-,$(SIM_RUN_LIST)): sim-poppy-%:
	@mkdir -p $(SIM_DIR)/poppy
	cd $(TDEC_ROOT) && poppy sim $(SIM_SOURCES) --top tdec_tb --timescale 1ns/1ps --threads 1 \
	  $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$*.log 2> $(SIM_DIR)/poppy/$*.err; true
	$(call sim_judge,$(SIM_DIR)/poppy/$*.log,$* in Poppy)

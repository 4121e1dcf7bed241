# ====================================================================
# config.mk    flow variables of tdec
# ====================================================================

TDEC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TDEC_BUILD := $(TDEC_ROOT)/build
TDEC_KIT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Cell lists, limits and macro views of the technology set-up
-include $(TDEC_BUILD)/tech/tech.mk

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

export DESIGN_NAME        = tdec
export DESIGN_NICKNAME    = tdec
export PLATFORM           = sky130hd
export VERILOG_FILES      = $(addprefix $(TDEC_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TDEC_ROOT)/design.json'))['files']))"))
export SDC_FILE           = $(TDEC_ROOT)/constraints/tdec_func.sdc
export NUM_CORES          = 4

# --------------------------------------------------------------------
# Technology
# --------------------------------------------------------------------

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(TDEC_KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TDEC_SRAM_LIB)
export FAST_LIB_FILES        = $(TDEC_KIT)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TDEC_SRAM_LIB)
export ADDITIONAL_LIBS       = $(TDEC_SRAM_LIB)
export ADDITIONAL_LEFS       = $(TDEC_SRAM_LEF)
export LAYER_PARASITICS_FILE = $(TDEC_LAYER_RC)
export DONT_USE_CELLS        = $(TDEC_DONT_USE_CELLS)
export CTS_BUF_LIST          = $(TDEC_CLOCK_BUFFERS)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

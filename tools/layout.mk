# ====================================================================
# layout.mk    floorplan, power grid, scan and placement
# ====================================================================

TDEC_ROOT := $(or $(TDEC_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))..))
BUILD     ?= $(TDEC_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
TECH_DIR  ?= $(BUILD)/tech
ROUTER    ?= laypnr
OPENROAD  ?= openroad
PYTHON    ?= python3

FLOW_DIR  := $(BUILD)/flow
KIT_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Inputs, each of which may be given on the command line
FLOW_NETLIST   ?= $(BUILD)/synth/1_2_yosys.v
FLOW_SDC       ?= $(TDEC_ROOT)/constraints/tdec_func.sdc
FLOW_TECH_LEF  ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
FLOW_CELL_LEF  ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
FLOW_SRAM_LEF  ?= $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SRAM_LIB  ?= $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
FLOW_SLOW_LIBS ?= $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(FLOW_SRAM_LIB)
FLOW_FAST_LIBS ?= $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FLOW_SRAM_LIB)
FLOW_RC        ?= $(TECH_DIR)/layer_rc.tcl
FLOW_DONT_USE  ?= $(TECH_DIR)/dont_use.txt

export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_TECH_LEF FLOW_CELL_LEF FLOW_SRAM_LEF \
  FLOW_SLOW_LIBS FLOW_FAST_LIBS FLOW_RC FLOW_DONT_USE

PLACED_DEF := $(FLOW_DIR)/place.def

# The technology set-up writes the macro views, wire model and cell bars
ifdef TECH_INPUTS
$(FLOW_SRAM_LEF) $(FLOW_SRAM_LIB) $(FLOW_RC) $(FLOW_DONT_USE): | $(TECH_DIR)/tech.mk
endif

.PHONY: floorplan pdn scan place place-picture check-floorplan check-floorplan-fails \
  eqcheck-placed FORCE
FORCE:

# --------------------------------------------------------------------
# Stage runs
# --------------------------------------------------------------------

# A stage runs again when the content of its inputs changes. Its stamp
# holds the hashes of its input files and of its sections of the settings,
# and is rewritten only when they differ.
define flow_stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(1) && awk -v sections='|$(2)|' \
	  '/^# [A-Z]/ { section = substr($$0, 3) } index(sections, "|" section "|") { print }' \
	  $(TDEC_ROOT)/flow/settings.tcl ) > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow $(notdir $(basename $@)): inputs changed"; fi
endef

define flow_run
	@mkdir -p $(FLOW_DIR)/logs
	cd $(TDEC_ROOT) && $(ROUTER) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/$(2).log; false)
	@grep -h '^\(outline\|utilization\|scan\|report\|taps\):' $(FLOW_DIR)/logs/$(2).log || true
endef

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEF) \
  $(FLOW_SLOW_LIBS) $(TDEC_ROOT)/flow/floorplan.tcl
PDN_INPUTS       := $(FLOW_DIR)/floorplan.odb $(TDEC_ROOT)/flow/pdn.tcl
SCAN_INPUTS      := $(FLOW_DIR)/pdn.odb $(TDEC_ROOT)/flow/scan_replace.tcl
PLACE_INPUTS     := $(FLOW_DIR)/scan.odb $(TDEC_ROOT)/flow/place.tcl \
  $(TDEC_ROOT)/flow/scan_stitch.tcl $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC) \
  $(FLOW_DONT_USE) $(FLOW_SDC) $(wildcard $(TDEC_ROOT)/constraints/*.tcl)

$(FLOW_DIR)/stamps/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS),Common|Floorplan)

$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/stamps/floorplan.sha
	$(call flow_run,floorplan,floorplan)

$(FLOW_DIR)/stamps/pdn.sha: $(PDN_INPUTS) FORCE
	$(call flow_stamp,$(PDN_INPUTS),Common|Power grid)

$(FLOW_DIR)/pdn.odb $(FLOW_DIR)/pdn.def &: $(FLOW_DIR)/stamps/pdn.sha
	$(call flow_run,pdn,pdn)

$(FLOW_DIR)/stamps/scan.sha: $(SCAN_INPUTS) FORCE
	$(call flow_stamp,$(SCAN_INPUTS),Common|Scan)

$(FLOW_DIR)/scan.odb $(FLOW_DIR)/scan.def &: $(FLOW_DIR)/stamps/scan.sha
	$(call flow_run,scan_replace,scan)

$(FLOW_DIR)/stamps/place.sha: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,$(PLACE_INPUTS),Common|Scan|Placement)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/stamps/place.sha
	$(call flow_run,place,place)

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb

# --------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders them from the DEF
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def $(TDEC_ROOT)/flow/picture.tcl
	cd $(TDEC_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ \
	  FLOW_PICTURE_RESOLUTION=2.5 $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(FLOW_DIR)/logs/picture_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/picture_$*.log; false)

place-picture: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

FLOORPLAN_CHECK = $(PYTHON) $(TDEC_ROOT)/scripts/check_floorplan.py \
  --settings $(TDEC_ROOT)/flow/settings.tcl \
  --limits $(TDEC_ROOT)/signoff/tdec.limits.toml \
  --lef $(FLOW_CELL_LEF) --lef $(FLOW_SRAM_LEF)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# The bad case turns one macro and puts one pin on the wrong edge. The
# check must fail on it, and for those two reasons.
check-floorplan-fails:
	@mkdir -p $(FLOW_DIR)
	@$(FLOORPLAN_CHECK) --def $(TDEC_ROOT)/tests/cases/floorplan_bad.def > $(FLOW_DIR)/floorplan_bad.log; \
	  status=$$?; cat $(FLOW_DIR)/floorplan_bad.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  macro orientation' $(FLOW_DIR)/floorplan_bad.log \
	    && grep -q '^FAIL  pin sides' $(FLOW_DIR)/floorplan_bad.log; then \
	    echo "check_floorplan failed on tests/cases/floorplan_bad.def, as it must"; \
	  else \
	    echo "check_floorplan did not fail on tests/cases/floorplan_bad.def as it must"; false; \
	  fi

# The placed netlist holds the scan chains, so the proof holds scan_en low
eqcheck-placed: $(FLOW_DIR)/place.v
	$(MAKE) --no-print-directory -f $(TDEC_ROOT)/tools/synth.mk eqcheck NETLIST=$(FLOW_DIR)/place.v SCAN=1

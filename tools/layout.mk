# ====================================================================
# layout.mk    floorplan to routed layout, GDS and ECO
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
FLOW_SHIFT_SDC ?= $(TDEC_ROOT)/constraints/tdec_shift.sdc
FLOW_TECH_LEF  ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
FLOW_CELL_LEF  ?= $(TECH_DIR)/sky130_fd_sc_hd_merged.lef
FLOW_SRAM_LEF  ?= $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SRAM_LIB  ?= $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
FLOW_SLOW_LIBS ?= $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(FLOW_SRAM_LIB)
FLOW_FAST_LIBS ?= $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FLOW_SRAM_LIB)
FLOW_RC        ?= $(TECH_DIR)/layer_rc.tcl
# One set of wire values for every corner: with differing values the
# router estimates global routes between gcell centres with a met1 wire
# from each pin, and taut and weighted by crowding only with one set
FLOW_RC_SETUP  ?= $(TECH_DIR)/layer_rc_max.tcl
FLOW_DONT_USE  ?= $(TECH_DIR)/dont_use.txt
FLOW_CLOCK_CELLS ?= $(TECH_DIR)/clock_cells.txt
FLOW_CELL_GDS  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
FLOW_SRAM_GDS  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
FLOW_LYT       ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FLOW_RCX_RULES ?= $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# laypnr's own settings, which OpenROAD lacks. Its repair buffers nets
# against crosstalk that no limit asks for, and would swap the input
# buffers for inverter pairs, which sign-off takes for logic at the port.
# Its tree builder spends skew on timing unless -max_skew bounds it.
# Sign-off allows 0.15 ns of clock slew at the typical corner. A sink slew
# of 0.3 ns at the slow corner came to 0.1504 ns there on 7 pins, and
# 0.27 ns leaves room.
FLOW_TOOL_SETTINGS ?= {set_signoff_parts -noise_cures 0} {set_opt_config -keep_port_buffers 1}
FLOW_CTS_OPTIONS   ?= -max_skew 0.5 -max_sink_slew 0.27
# After placement, setup repair changes only the cells of paths under their
# margin, where the router would otherwise size every cell for area too
FLOW_REPAIR_OPTIONS ?= -few_cells

# The stage whose layout is handed to sign-off: final, or eco once it runs
FINAL_STAGE ?= final

# Parasitics that the ECO reads, from sign-off's last timing run
ECO_SPEF_DIR ?= $(BUILD)/signoff/timing_try/parasitics

export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_TECH_LEF FLOW_CELL_LEF FLOW_SRAM_LEF \
  FLOW_SLOW_LIBS FLOW_FAST_LIBS FLOW_RC FLOW_RC_SETUP FLOW_DONT_USE FLOW_CLOCK_CELLS \
  FLOW_TOOL_SETTINGS FLOW_CTS_OPTIONS FLOW_REPAIR_OPTIONS FLOW_RCX_RULES ECO_SPEF_DIR

PLACED_DEF := $(FLOW_DIR)/place.def

# The technology set-up writes the macro views, wire model and cell bars
ifdef TECH_INPUTS
$(FLOW_CELL_LEF) $(FLOW_SRAM_LEF) $(FLOW_SRAM_LIB) $(FLOW_RC) $(FLOW_RC_SETUP) $(FLOW_DONT_USE): | $(TECH_DIR)/tech.mk
endif

.PHONY: floorplan pdn scan place place-picture check-floorplan check-floorplan-fails \
  equiv-placed cts route final gds eco route-picture layout timing-try FORCE
FORCE:

# --------------------------------------------------------------------
# Stage runs
# --------------------------------------------------------------------

# A stage runs again when the content of its inputs changes. Its stamp
# holds the hashes of its input files, the grade's clk_core period, which
# the constraints read from CLK_CORE_PERIOD, and its sections of the
# settings, and is rewritten only when they differ.
define flow_stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(1) && echo 'clk_core period $(CLK_CORE_PERIOD)' && awk -v sections='|$(2)|' \
	  '/^# -+$$/ { ruler = NR; next } /^# [A-Z]/ && NR == ruler + 1 { section = substr($$0, 3) } index(sections, "|" section "|") { print }' \
	  $(TDEC_ROOT)/flow/settings.tcl ) > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow $(notdir $(basename $@)): inputs changed"; fi
endef

define flow_run
	@mkdir -p $(FLOW_DIR)/logs
	cd $(TDEC_ROOT) && $(ROUTER) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/$(2).log; rm -f $(FLOW_DIR)/stamps/$(2).sha; false)
	@grep -h '^\(outline\|utilization\|scan\|report\|taps\):' $(FLOW_DIR)/logs/$(2).log || true
endef

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEF) \
  $(FLOW_SLOW_LIBS) $(TDEC_ROOT)/flow/floorplan.tcl \
  $(TDEC_ROOT)/flow/pin_plan.txt $(TDEC_ROOT)/scripts/pin_plan.py
PDN_INPUTS       := $(FLOW_DIR)/floorplan.odb $(TDEC_ROOT)/flow/pdn.tcl
SCAN_INPUTS      := $(FLOW_DIR)/pdn.odb $(TDEC_ROOT)/flow/scan_replace.tcl
PLACE_INPUTS     := $(FLOW_DIR)/scan.odb $(TDEC_ROOT)/flow/place.tcl $(TDEC_ROOT)/flow/clock_plan.tcl \
  $(TDEC_ROOT)/flow/spares.tcl $(TDEC_ROOT)/flow/scan_stitch.tcl $(TDEC_ROOT)/flow/macro_pins.tcl $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC) \
  $(FLOW_DONT_USE) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(wildcard $(TDEC_ROOT)/constraints/*.tcl)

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
	$(call flow_stamp,$(PLACE_INPUTS),Common|Scan|Placement|Spares|Clock tree)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/stamps/place.sha
	$(call flow_run,place,place)

CTS_INPUTS   := $(FLOW_DIR)/place.odb $(TDEC_ROOT)/flow/cts.tcl $(TDEC_ROOT)/flow/load.tcl $(FLOW_DIR)/stamps/tool.txt \
  $(wildcard $(TDEC_ROOT)/flow/clock_*.tcl) \
  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC) $(FLOW_DONT_USE) $(FLOW_CLOCK_CELLS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
  $(wildcard $(TDEC_ROOT)/constraints/*.tcl)
ROUTE_INPUTS := $(FLOW_DIR)/cts.odb $(TDEC_ROOT)/flow/route.tcl $(TDEC_ROOT)/flow/long_nets.tcl \
  $(TDEC_ROOT)/tools/net_routing.tcl $(TDEC_ROOT)/flow/load.tcl $(FLOW_DIR)/stamps/tool.txt \
  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC) $(FLOW_RC_SETUP) $(FLOW_DONT_USE) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
  $(wildcard $(TDEC_ROOT)/constraints/*.tcl)
FINAL_INPUTS := $(FLOW_DIR)/route.odb $(TDEC_ROOT)/flow/final.tcl $(TDEC_ROOT)/flow/load.tcl $(FLOW_SLOW_LIBS) \
  $(FLOW_FAST_LIBS) $(FLOW_RC) $(FLOW_RCX_RULES) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
  $(wildcard $(TDEC_ROOT)/constraints/*.tcl)
ECO_INPUTS   := $(FLOW_DIR)/final.odb $(TDEC_ROOT)/flow/eco.tcl $(TDEC_ROOT)/flow/final.tcl $(TDEC_ROOT)/flow/load.tcl \
  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC) $(FLOW_RCX_RULES) $(FLOW_DONT_USE) \
  $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(wildcard $(TDEC_ROOT)/constraints/*.tcl) \
  $(wildcard $(ECO_SPEF_DIR)/*.spef)

# The tool settings change the tree and the repairs, so they are an input
$(FLOW_DIR)/stamps/tool.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(FLOW_TOOL_SETTINGS) | $(FLOW_CTS_OPTIONS) | $(FLOW_REPAIR_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/stamps/cts.sha: $(CTS_INPUTS) FORCE
	$(call flow_stamp,$(CTS_INPUTS),Common|Placement|Clock tree)

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def &: $(FLOW_DIR)/stamps/cts.sha
	$(call flow_run,cts,cts)

$(FLOW_DIR)/stamps/route.sha: $(ROUTE_INPUTS) FORCE
	$(call flow_stamp,$(ROUTE_INPUTS),Common|Placement|Clock tree|Routing)

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/stamps/route.sha
	$(call flow_run,route,route)

$(FLOW_DIR)/stamps/final.sha: $(FINAL_INPUTS) FORCE
	$(call flow_stamp,$(FINAL_INPUTS),Common|Final)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/stamps/final.sha
	$(call flow_run,final,final)

$(FLOW_DIR)/stamps/eco.sha: $(ECO_INPUTS) FORCE
	$(call flow_stamp,$(ECO_INPUTS),Common|Clock tree|Routing|Final|ECO)

$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v &: $(FLOW_DIR)/stamps/eco.sha
	$(call flow_run,eco,eco)

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.png
eco: $(FLOW_DIR)/eco.gds $(FLOW_DIR)/eco.png
gds: $(FLOW_DIR)/final.gds
layout: $(FLOW_DIR)/$(FINAL_STAGE).gds $(FLOW_DIR)/$(FINAL_STAGE).png

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------

# The .lyt names its LEFs relative to the DEF's folder, which holds none,
# and the vias are then lost with a warning only. The merge is given every
# LEF with its full path and fails unless the DEF's vias all arrive.
$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.def $(TDEC_ROOT)/scripts/merge_gds.py $(FLOW_LYT)
	$(PYTHON) $(TDEC_ROOT)/scripts/merge_gds.py --def $< --lyt $(FLOW_LYT) \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(FLOW_SRAM_LEF) \
	  --gds $(FLOW_CELL_GDS) --gds $(FLOW_SRAM_GDS) --out $@ \
	  > $(FLOW_DIR)/logs/gds_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/gds_$*.log; false)
	@grep -h '^report:' $(FLOW_DIR)/logs/gds_$*.log || true

# --------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders them from the DEF
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def $(TDEC_ROOT)/flow/picture.tcl
	cd $(TDEC_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ \
	  FLOW_PICTURE_RESOLUTION=2.5 $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(FLOW_DIR)/logs/picture_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/picture_$*.log; false)

place-picture: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png
route-picture: $(FLOW_DIR)/cts.png $(FLOW_DIR)/route.png

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

FLOORPLAN_CHECK = $(PYTHON) $(TDEC_ROOT)/scripts/check_floorplan.py \
  --settings $(TDEC_ROOT)/flow/settings.tcl \
  --limits $(TDEC_ROOT)/signoff/tdec.limits.toml \
  --lef $(FLOW_CELL_LEF) --lef $(FLOW_SRAM_LEF)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# The first bad case turns one macro and puts one pin on the wrong edge.
# The check must fail on it, and for those two reasons. In the second,
# chain 0 ends on a register whose data come from hclk through a buffer.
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
	$(call expect_failure,$(FLOW_DIR)/chain_end_bad.log,$(FLOORPLAN_CHECK) \
	  --def $(TDEC_ROOT)/tests/cases/chain_end_bad.def,'FAIL  chain ends .*u_bank/payload_q (data from another clock)')

# Sign-off's timing checks, on the stage that the configuration names as
# it stands, so that a change upstream does not start a new layout
timing-try:
	@test -f $(FLOW_DIR)/$(FINAL_STAGE).def -a -f $(FLOW_DIR)/$(FINAL_STAGE).gds || \
	  (echo "build/flow/$(FINAL_STAGE).def or .gds is missing"; false)
	@grep -q 'build/flow/$(FINAL_STAGE).def' $(TDEC_ROOT)/signoff/tdec.toml || \
	  (echo "signoff/tdec.toml does not name build/flow/$(FINAL_STAGE).def"; false)
	cd $(TDEC_ROOT) && $(or $(SIGNOFF),signoff) run signoff/tdec.toml \
	  --only slack,electrical,clocks --out $(BUILD)/signoff/timing_try

# The placed netlist holds the scan chains, so the proof holds scan_en low
equiv-placed: $(FLOW_DIR)/place.v
	$(MAKE) --no-print-directory -f $(TDEC_ROOT)/tools/synth.mk eqcheck NETLIST=$(FLOW_DIR)/place.v SCAN=1

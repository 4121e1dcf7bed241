# ====================================================================
# views.mk    hand-off views of the signed-off layout, and their checks
# ====================================================================

TDEC_ROOT := $(or $(TDEC_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))..))
BUILD     ?= $(TDEC_ROOT)/build
PDK_ROOT  ?= /opt/pdk
PYTHON    ?= python3
ROUTER    ?= laypnr
STA       ?= sta

VIEWS_NAME      := tdec
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_DB        := $(FLOW_DIR)/$(FINAL_STAGE).odb
VIEWS_DEF       := $(FLOW_DIR)/$(FINAL_STAGE).def
VIEWS_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_CELL_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_MODES     := func shift
VIEWS_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SUPPLY_LAYER := met5

# Extraction rules of each corner; the macro has a typical view only,
# which serves at every corner
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min

views_libs = $(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(FLOW_SRAM_LIB)
views_spef = $(VIEWS_DIR)/$(VIEWS_NAME)_$(VIEWS_RC_$(1)).spef

VIEWS_INPUTS     := $(VIEWS_DB) $(TDEC_ROOT)/flow/views.tcl $(TDEC_ROOT)/flow/settings.tcl
VIEWS_SDC_INPUTS := $(TDEC_ROOT)/scripts/handoff_sdc.py $(wildcard $(TDEC_ROOT)/constraints/*.tcl)
VIEWS_SPEFS      := $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner)))

.PHONY: views view-figures check-views check-views-fail

# --------------------------------------------------------------------
# Views
# --------------------------------------------------------------------

# One session a step: $(1) step, $(2) log, $(3) its settings
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	cd $(TDEC_ROOT) && VIEWS_STEP=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(3) \
	  $(ROUTER) -exit flow/views.tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	  || (grep -h '^views:\|Error' $(VIEWS_DIR)/logs/$(2).log; tail -20 $(VIEWS_DIR)/logs/$(2).log; false)
	@grep -h '^views:' $(VIEWS_DIR)/logs/$(2).log || true
endef

$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pwr.v &: $(VIEWS_INPUTS)
	$(call views_run,abstract,abstract)

$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_INPUTS)
	$(call views_run,extract,extract_$*,VIEWS_RULES=$(VIEWS_RULES_DIR)/rules.openrcx.sky130A.$*.calibre VIEWS_SPEF=$@)

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(FLOW_DIR)/$(FINAL_STAGE).gds
	@mkdir -p $(dir $@)
	cp $< $@

# The reference pin of each clock's port budgets, with every corner loaded
$(VIEWS_DIR)/budgets_%.txt: $(TDEC_ROOT)/constraints/$(VIEWS_NAME)_%.sdc $(VIEWS_INPUTS) $(VIEWS_SPEFS) \
  $(wildcard $(TDEC_ROOT)/constraints/*.tcl) $(FLOW_SRAM_LIB)
	$(call views_run,budgets,budgets_$*,VIEWS_SDC=$< VIEWS_BUDGETS=$@ VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs,$(corner))" \
	  VIEWS_SPEF_$(corner)=$(call views_spef,$(corner))))

$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(TDEC_ROOT)/constraints/$(VIEWS_NAME)_%.sdc $(VIEWS_DIR)/budgets_%.txt $(VIEWS_SDC_INPUTS)
	$(PYTHON) $(TDEC_ROOT)/scripts/handoff_sdc.py --root $(TDEC_ROOT) --budgets $(VIEWS_DIR)/budgets_$*.txt --out $@ $<

# The timing model counts the driving cell of the clock port into every
# arc, so its SDC leaves set_driving_cell out.
$(VIEWS_DIR)/model/$(VIEWS_NAME)_%.sdc: $(TDEC_ROOT)/constraints/$(VIEWS_NAME)_%.sdc $(VIEWS_DIR)/budgets_%.txt $(VIEWS_SDC_INPUTS)
	@mkdir -p $(dir $@)
	$(PYTHON) $(TDEC_ROOT)/scripts/handoff_sdc.py --root $(TDEC_ROOT) --budgets $(VIEWS_DIR)/budgets_$*.txt \
	  --drop set_driving_cell --out $@ $<

# One timing model a session, each with one corner loaded
define views_model
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2).lib: $(VIEWS_INPUTS) $(VIEWS_DIR)/model/$(VIEWS_NAME)_$(1).sdc $(call views_spef,$(2)) $(FLOW_SRAM_LIB)
	$$(call views_run,model,model_$(1)_$(2),VIEWS_LIBS="$(call views_libs,$(2))" \
	  VIEWS_SDC=$(VIEWS_DIR)/model/$(VIEWS_NAME)_$(1).sdc VIEWS_SPEF=$(call views_spef,$(2)) VIEWS_LIB=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode)_$(corner).lib))
VIEWS_SDCS   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc)
VIEWS := $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v \
  $(VIEWS_DIR)/$(VIEWS_NAME)_pwr.v $(VIEWS_SPEFS) $(VIEWS_MODELS) $(VIEWS_SDCS)

views: $(VIEWS)

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/budgets_$(mode).txt)

# --------------------------------------------------------------------
# View checks
# --------------------------------------------------------------------

VIEW_CHECKS_DIR := $(BUILD)/checks/views
VIEW_CASES      := $(TDEC_ROOT)/tests/cases/views
VIEW_NETLIST    := $(VIEWS_DIR)/$(VIEWS_NAME).v
VIEW_POWERED    := $(VIEWS_DIR)/$(VIEWS_NAME)_pwr.v
VIEW_LEF        := $(VIEWS_DIR)/$(VIEWS_NAME).lef
VIEW_GDS        := $(VIEWS_DIR)/$(VIEWS_NAME).gds

GDS_CHECK     = $(PYTHON) scripts/views/check_gds.py --def $(VIEWS_DEF) --lef $(VIEW_LEF)
NETLIST_CHECK = $(PYTHON) scripts/views/check_netlist.py --netlist $(VIEW_NETLIST) --abstract $(VIEW_LEF) \
  --cell-lef $(FLOW_CELL_LEF) --cell-lef $(FLOW_SRAM_LEF) --def $(VIEWS_DEF)
SPEF_CHECK    = $(PYTHON) scripts/views/check_spef.py --netlist $(VIEW_NETLIST)
LEF_CHECK     = $(PYTHON) scripts/views/check_lef.py --def $(VIEWS_DEF) --gds $(VIEW_GDS) \
  --netlist $(VIEW_NETLIST) --supply-layer $(VIEWS_SUPPLY_LAYER) --pin-plan flow/pin_plan.txt
LIBERTY_CHECK = $(PYTHON) scripts/views/check_liberty.py --netlist $(VIEW_NETLIST) --sta $(STA)
SDC_CHECK     = $(PYTHON) scripts/views/check_sdc.py --netlist $(VIEW_NETLIST) --sta $(STA)

# Models of one mode, from the slowest corner to the fastest
view_models = $(1) $(VIEWS_DIR)/$(VIEWS_NAME)_$(1).sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(corner).lib)

check-view-gds: $(VIEW_GDS) $(VIEW_LEF)
	$(call run_check,$(VIEW_CHECKS_DIR)/gds.log,$(GDS_CHECK) --gds $(VIEW_GDS))

check-view-netlist: $(VIEW_NETLIST) $(VIEW_POWERED) $(VIEW_LEF)
	$(call run_check,$(VIEW_CHECKS_DIR)/netlist.log,$(NETLIST_CHECK) --powered $(VIEW_POWERED))

check-view-spef: $(VIEW_NETLIST) $(VIEWS_SPEFS)
	$(call run_check,$(VIEW_CHECKS_DIR)/spef.log,$(SPEF_CHECK) \
	  $(foreach rc,min nom max,--spef $(VIEWS_DIR)/$(VIEWS_NAME)_$(rc).spef))

check-view-lef: $(VIEW_LEF) $(VIEW_GDS) $(VIEW_NETLIST)
	$(call run_check,$(VIEW_CHECKS_DIR)/lef.log,$(LEF_CHECK) --lef $(VIEW_LEF))

check-view-liberty: $(VIEW_NETLIST) $(VIEWS_MODELS) $(VIEWS_SDCS)
	$(call run_check,$(VIEW_CHECKS_DIR)/liberty.log,$(LIBERTY_CHECK) --work $(VIEW_CHECKS_DIR)/liberty \
	  $(foreach mode,$(VIEWS_MODES),--model $(call view_models,$(mode))))

# Each hand-off SDC in a plain session of every corner
VIEW_SDC_RUNS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),check-view-sdc-$(mode)-$(corner)))
view_mode   = $(word 1,$(subst -, ,$(1)))
view_corner = $(word 2,$(subst -, ,$(1)))

check-view-sdc: $(VIEW_SDC_RUNS)

$(VIEW_SDC_RUNS): check-view-sdc-%: $(VIEW_NETLIST) $(VIEWS_SDCS) $(VIEWS_SPEFS)
	$(call run_check,$(VIEW_CHECKS_DIR)/sdc_$*.log,$(SDC_CHECK) --work $(VIEW_CHECKS_DIR)/sdc_$* \
	  --sdc $(VIEWS_DIR)/$(VIEWS_NAME)_$(call view_mode,$*).sdc \
	  $(foreach lib,$(call views_libs,$(call view_corner,$*)),--lib $(lib)) --spef $(call views_spef,$(call view_corner,$*)))

VIEW_CHECKS := check-view-gds check-view-netlist check-view-spef check-view-lef check-view-liberty check-view-sdc

check-views:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; false; else echo "view checks passed"; fi

# Figures of the integration notes, from the timing models
VIEW_FIGURE_GROUPS := 'trace-inputs=trc*_data*,trc*_valid,trc*_sync' 'trace-ready=trc*_ready' \
  'record-ready=rec_ready' 'records=rec_valid,rec_data*' \
  'ahb-inputs=hresetn,hsel,haddr*,htrans*,hwrite,hsize*,hwdata*,hready' \
  'ahb-outputs=hreadyout,hresp,hrdata*' 'scan-inputs=scan_en,scan_mode,scan_in*' \
  'scan-outputs=scan_out*' 'core-reset=rst_n'

view-figures: $(VIEWS_MODELS)
	@cd $(TDEC_ROOT) && $(PYTHON) scripts/views/model_figures.py --clock clk_core --clock hclk \
	  $(foreach group,$(VIEW_FIGURE_GROUPS),--group $(group)) \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	    --model $(mode) $(corner) $(VIEWS_DIR)/$(VIEWS_NAME)_$(mode)_$(corner).lib))

# Every port's arcs at every corner and mode, and those that moved by
# more than 20 ps against the release before
MODEL_BASE_FIGURES ?= runs/excerpts/030_port_figures.txt
MODEL_BASE_NAME    ?= release 1.5
MODEL_NEW_NAME     ?= this layout

model-changes: $(VIEWS_MODELS)
	@mkdir -p $(VIEW_CHECKS_DIR)
	cd $(TDEC_ROOT) && $(PYTHON) scripts/views/model_figures.py --clock clk_core --clock hclk --each-port \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	    --model $(mode) $(corner) $(VIEWS_DIR)/$(VIEWS_NAME)_$(mode)_$(corner).lib)) \
	  > $(VIEW_CHECKS_DIR)/port_figures.txt
	cd $(TDEC_ROOT) && $(PYTHON) scripts/views/model_changes.py --base $(MODEL_BASE_FIGURES) \
	  --new $(VIEW_CHECKS_DIR)/port_figures.txt --base-name "$(MODEL_BASE_NAME)" --new-name "$(MODEL_NEW_NAME)" \
	  --out $(VIEW_CHECKS_DIR)/model_changes.txt

.PHONY: model-changes

# --------------------------------------------------------------------
# View checks on their bad inputs
# --------------------------------------------------------------------

VIEW_BAD_DIR := $(VIEW_CHECKS_DIR)/bad

# A GDS of another top cell, with a cell it never defines, no labels and
# a short outline
check-view-gds-fails: $(VIEW_LEF)
	$(call expect_failure,$(VIEW_BAD_DIR)/gds.log,$(GDS_CHECK) --gds $(VIEW_CASES)/tdec_bad.gds.txt,\
	  'FAIL  top cell' 'FAIL  cells defined' 'FAIL  pins' 'FAIL  die box')

check-view-netlist-fails: $(VIEW_NETLIST) $(VIEW_LEF)
	$(call expect_failure,$(VIEW_BAD_DIR)/netlist.log,$(NETLIST_CHECK) \
	  --powered $(VIEW_CASES)/tdec_missing_supply_pwr.v,'FAIL  supply pins')

# The bad parasitics stand as the typical corner between the real ones
check-view-spef-fails: $(VIEW_NETLIST) $(VIEWS_SPEFS)
	$(call expect_failure,$(VIEW_BAD_DIR)/spef.log,$(SPEF_CHECK) --spef $(VIEWS_DIR)/$(VIEWS_NAME)_min.spef \
	  --spef $(VIEW_CASES)/tdec_bad.spef --spef $(VIEWS_DIR)/$(VIEWS_NAME)_max.spef,\
	  'FAIL  design' 'FAIL  annotation' 'FAIL  corner order')

# The first abstract handed off blocks met5 over the whole outline, and
# its pins predate the pin plan
check-view-lef-fails: $(VIEW_GDS) $(VIEW_NETLIST)
	$(call expect_failure,$(VIEW_BAD_DIR)/lef.log,$(LEF_CHECK) --lef $(VIEW_CASES)/tdec_met5_blocked.lef,\
	  'FAIL  $(VIEWS_SUPPLY_LAYER) obstructions' 'FAIL  $(VIEWS_SUPPLY_LAYER) pins open' 'FAIL  pin plan')

# The bad model stands as the slow corner of mode func
check-view-liberty-fails: $(VIEW_NETLIST) $(VIEWS_MODELS) $(VIEWS_SDCS)
	$(call expect_failure,$(VIEW_BAD_DIR)/liberty.log,$(LIBERTY_CHECK) --work $(VIEW_BAD_DIR)/liberty \
	  --model func $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc $(VIEW_CASES)/tdec_missing_ports.lib \
	  $(VIEWS_DIR)/$(VIEWS_NAME)_func_tt_025C_1v80.lib,'FAIL  ports')

check-view-sdc-fails: $(VIEW_NETLIST) $(VIEWS_SPEFS)
	$(call expect_failure,$(VIEW_BAD_DIR)/sdc.log,$(SDC_CHECK) --work $(VIEW_BAD_DIR)/sdc \
	  --sdc $(VIEW_CASES)/tdec_sources_outside.sdc \
	  $(foreach lib,$(call views_libs,ss_100C_1v60),--lib $(lib)) --spef $(call views_spef,ss_100C_1v60),\
	  'FAIL  stand-alone' 'FAIL  plain session')

VIEW_CHECKS_FAIL := $(addsuffix -fails,$(VIEW_CHECKS))

check-views-fail:
	@failed=""; \
	for check in $(VIEW_CHECKS_FAIL); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not caught:$$failed"; false; else echo "every view check failed on its bad input"; fi

.PHONY: $(VIEW_CHECKS) $(VIEW_CHECKS_FAIL) $(VIEW_SDC_RUNS)

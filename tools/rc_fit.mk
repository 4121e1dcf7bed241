# ====================================================================
# rc_fit.mk    per-layer capacitance fit and long-net layers
# ====================================================================

# Included after checks.mk, whose layout, corners, extraction and timing
# settings it shares. The layout is the routed stage CHECK_STAGE.

FIT_WORK      := $(CHECK_WORK)/fit
FIT_TABLE     ?= $(TDEC_ROOT)/tech/layer_capacitance.txt
FIT_SOURCE    ?= the $(CHECK_STAGE) layout of commit $(shell git -C $(TDEC_ROOT) rev-parse --short HEAD)
FIT_BAD_TABLE := $(CHECK_CASES)/layer_capacitance_bad.txt
LONG_NET_SPAN ?= 300

# Extraction of each rules set: min, nom and max
FIT_SPEFS := $(CHECK_WORK)/fast.spef $(CHECK_WORK)/typical.spef $(CHECK_WORK)/slow.spef
.SECONDARY: $(FIT_SPEFS)

FIT_LENGTHS := $(foreach layer,met1 met2 met3 met4,$(FIT_WORK)/length_$(layer).spef)

# Check folders of other layouts whose nets join this one's in the fit
FIT_POOL ?=
fit_layout = --lengths $(1)/fit/length --kinds $(1)/fit/kinds.txt --spef-min $(1)/fast.spef \
  --spef-nom $(1)/typical.spef --spef-max $(1)/slow.spef
FIT_COMMAND = $(PYTHON) scripts/layer_capacitance.py $(call fit_layout,$(CHECK_WORK)) \
  $(foreach folder,$(FIT_POOL),$(call fit_layout,$(folder)))

.PHONY: net-layers layer-capacitance check-layer-capacitance check-layer-capacitance-fails

# --------------------------------------------------------------------
# Wire by layer
# --------------------------------------------------------------------

# The global route is the one that the RC check's estimate makes at the
# slow corner, with the nets of its worst paths and the length on each
# layer that the estimate counts
$(FIT_WORK)/global.txt $(FIT_WORK)/kinds.txt $(FIT_WORK)/path_nets.txt $(FIT_LENGTHS) &: $(CHECK_LAYOUT) \
    $(CHECK_WORK)/rc_paths_slow.txt $(TDEC_ROOT)/scripts/net_layers.tcl $(TDEC_ROOT)/scripts/timing_load.tcl \
    $(TDEC_ROOT)/flow/long_nets.tcl $(TDEC_ROOT)/tools/net_routing.tcl $(TDEC_ROOT)/flow/settings.tcl \
    $(TECH_DIR)/layer_rc_max.tcl
	$(call run_check,$(FIT_WORK)/global.log,$(call timing_env,slow,func,propagated,global_routing) \
	  LAYERS_STEP=global LAYERS_OUT=$(FIT_WORK)/global.txt LAYERS_KINDS=$(FIT_WORK)/kinds.txt \
	  LAYERS_PATH_NETS=$(FIT_WORK)/path_nets.txt CHECK_PATHS_FILE=$(CHECK_WORK)/rc_paths_slow.txt \
	  LAYERS_ESTIMATE=$(FIT_WORK)/length \
	  $(ROUTER) -exit scripts/net_layers.tcl)

$(FIT_WORK)/drawn.txt: $(CHECK_LAYOUT) $(TDEC_ROOT)/scripts/net_layers.tcl
	$(call run_check,$(FIT_WORK)/drawn.log,LAYERS_STEP=drawn LAYERS_OUT=$@ \
	  CHECK_DEF=$(CHECK_LAYOUT) CHECK_LEFS="$(CHECK_LEFS)" $(ROUTER) -threads 1 -exit scripts/net_layers.tcl)

# Global-route layer against drawn layer of every net over LONG_NET_SPAN um
net-layers: $(FIT_WORK)/drawn.txt $(FIT_WORK)/global.txt $(FIT_LENGTHS)
	@cd $(TDEC_ROOT) && $(PYTHON) scripts/net_layers.py --drawn $(FIT_WORK)/drawn.txt \
	  --global-route $(FIT_WORK)/global.txt --kinds $(FIT_WORK)/kinds.txt \
	  --path-nets $(FIT_WORK)/path_nets.txt --min-length $(LONG_NET_SPAN) --counted $(FIT_WORK)/length \
	  --out $(FIT_WORK)/long_nets.txt | tee $(FIT_WORK)/net_layers.log

# --------------------------------------------------------------------
# Capacitance fit
# --------------------------------------------------------------------

# Writes the table that the technology set-up reads; FIT_DAMPED=1 writes
# the mean of the fit and the table in force
layer-capacitance: $(FIT_LENGTHS) $(FIT_SPEFS)
	cd $(TDEC_ROOT) && $(FIT_COMMAND) --source "$(FIT_SOURCE)" --built-with $(FIT_TABLE) --out $(FIT_TABLE) \
	  $(if $(FIT_DAMPED),--mean-with $(FIT_TABLE))

# The committed table must come out of a refit of the given layout
check-layer-capacitance: $(FIT_LENGTHS) $(FIT_SPEFS)
	$(call run_check,$(FIT_WORK)/check.log,$(FIT_COMMAND) --source "$(FIT_SOURCE)" \
	  --out $(FIT_WORK)/layer_capacitance.txt --compare $(FIT_TABLE))

# The bad table holds met3 at the max rules 0.010 fF/um too high
check-layer-capacitance-fails: $(FIT_LENGTHS) $(FIT_SPEFS)
	$(call expect_failure,$(BAD_DIR)/layer_capacitance.log,$(FIT_COMMAND) --source "$(FIT_SOURCE)" \
	  --out $(BAD_DIR)/layer_capacitance.txt --compare $(FIT_BAD_TABLE),'FAIL  met3 max')

# --------------------------------------------------------------------
# Estimated against extracted capacitance of chosen nets
# --------------------------------------------------------------------

# The write data paths of channel 1's macros (worst routed path of each
# din0 endpoint, from make stage-drift) and the nets that channel 1's
# second macro reads through to the walker's window registers
NET_CAPS_SETS ?= --path-set din0_ch1 'u_ch1/u_sram*/u_macro/din0*' \
  --read-set dout0_ch1_sram1 'u_ch1/u_sram1/u_macro/dout0*' 'u_ch1/u_walker/window_data_q*'
NET_CAPS_ARGS = --def $(CHECK_LAYOUT) --macro-lef $(FLOW_SRAM_LEF) --extracted $(CHECK_WORK)/slow.spef \
  --estimate $(FIT_WORK)/estimate.spef --lengths $(FIT_WORK)/length --global-route $(FIT_WORK)/global.txt \
  --kinds $(FIT_WORK)/kinds.txt --layer-rc $(TECH_DIR)/layer_rc_max.tcl --paths $(CHECK_WORK)/drift/routed.txt

$(FIT_WORK)/estimate.spef: $(CHECK_LAYOUT) $(TDEC_ROOT)/scripts/net_estimate.tcl $(TDEC_ROOT)/scripts/timing_load.tcl \
    $(TDEC_ROOT)/flow/long_nets.tcl $(TDEC_ROOT)/flow/settings.tcl $(TECH_DIR)/layer_rc_max.tcl
	$(call run_check,$(FIT_WORK)/estimate.log,$(call timing_env,slow,func,propagated,global_routing) \
	  ESTIMATE_SPEF=$@ $(ROUTER) -exit scripts/net_estimate.tcl)

net-caps: $(FIT_WORK)/estimate.spef $(FIT_WORK)/global.txt $(FIT_LENGTHS) $(CHECK_WORK)/slow.spef
	$(call run_check,$(FIT_WORK)/net_caps.log,$(PYTHON) scripts/net_caps.py $(NET_CAPS_ARGS) \
	  $(NET_CAPS_SETS) --out $(FIT_WORK)/net_caps.txt)

net-caps-fails:
	$(call expect_failure,$(BAD_DIR)/net_caps.log,$(PYTHON) scripts/net_caps.py \
	  $(foreach f,def:layout.def macro-lef:macro.lef extracted:extracted.spef estimate:estimate.spef \
	  global-route:global.txt kinds:kinds.txt layer-rc:layer_rc.tcl paths:paths.txt,\
	  --$(word 1,$(subst :, ,$(f))) $(CHECK_CASES)/net_caps_bad/$(word 2,$(subst :, ,$(f)))) \
	  --lengths $(CHECK_CASES)/net_caps_bad/length --path-set wire 'u_second/*' --out $(BAD_DIR)/net_caps.txt, \
	  'FAIL  net capacitance table cannot be made: .*extracted.spef:22: unread line')

.PHONY: net-caps net-caps-fails

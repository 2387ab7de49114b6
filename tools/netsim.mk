# Netlist simulations of the clock switches and of reset in four states

# Netlists of one stage of both levels: synth, or final once the levels are routed
NETSIM_STAGE ?= synth
NETSIM_SEED  ?= 1
NETSIM_ENV    = LANE_NETLIST=$(BUILD)/lane/$(NETSIM_STAGE).v QUAD_NETLIST=$(BUILD)/quad/$(NETSIM_STAGE).v

switch-sim: $(BUILD)/lane/$(NETSIM_STAGE).v $(BUILD)/quad/$(NETSIM_STAGE).v
	$(NETSIM_ENV) tools/run_switch.sh --seed $(NETSIM_SEED) --build $(BUILD)/netsim/switch

xprop-sim: $(BUILD)/lane/$(NETSIM_STAGE).v $(BUILD)/quad/$(NETSIM_STAGE).v
	$(NETSIM_ENV) tools/run_xprop.sh --seed $(NETSIM_SEED) --build $(BUILD)/netsim/xprop

.PHONY: switch-sim xprop-sim

# Scan shift through every chain of both levels, and the same with one chain broken
# Only stitched netlists have chains. The default is final once both levels are routed, else netlists
# written from the stitched databases. NETSIM_STAGE, when given, names the stage (final, or a database
# such as 6_stitch).
SCAN_THREADS ?= 2
SCAN_DIR      = $(BUILD)/netsim/scan
ifeq ($(origin NETSIM_STAGE),file)
SCAN_STAGE    = $(if $(and $(wildcard $(BUILD)/lane/final.v),$(wildcard $(BUILD)/quad/final.v)),final,6_stitch)
else
SCAN_STAGE    = $(NETSIM_STAGE)
endif
scan_netlist  = $(if $(filter final,$(SCAN_STAGE)),$(BUILD)/$(1)/final.v,$(SCAN_DIR)/$(SCAN_STAGE)/$(1).v)
SCAN_ENV      = LANE_NETLIST=$(call scan_netlist,lane) QUAD_NETLIST=$(call scan_netlist,quad)

$(SCAN_DIR)/%/lane.v: $(BUILD)/lane/%.odb
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(SCAN_THREADS) MACRO_LEFS="$(lane_MACRO_LEFS)" SCAN_DB=$< SCAN_NETLIST=$@ \
	  $(LAYOUT_RUN) tools/scan_netlist.tcl 2>&1 | tee $(@D)/lane_netlist.log

$(SCAN_DIR)/%/quad.v: $(BUILD)/quad/%.odb
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(SCAN_THREADS) MACRO_LEFS="$(quad_MACRO_LEFS)" SCAN_DB=$< SCAN_NETLIST=$@ \
	  $(LAYOUT_RUN) tools/scan_netlist.tcl 2>&1 | tee $(@D)/quad_netlist.log

scan-sim: $(call scan_netlist,lane) $(call scan_netlist,quad)
	@echo "scan-sim: $(SCAN_STAGE) netlists"
	$(SCAN_ENV) tools/run_scan.sh --seed $(NETSIM_SEED) --threads $(SCAN_THREADS) --build $(SCAN_DIR)/shift

# Expected to fail: the runner passes only when the simulation fails on the broken chain alone
scan-sim-broken: $(call scan_netlist,lane) $(call scan_netlist,quad)
	@echo "scan-sim-broken: $(SCAN_STAGE) netlists, one chain of each level broken"
	$(SCAN_ENV) tools/run_scan.sh --break --seed $(NETSIM_SEED) --threads $(SCAN_THREADS) --build $(SCAN_DIR)/broken

.PHONY: scan-sim scan-sim-broken

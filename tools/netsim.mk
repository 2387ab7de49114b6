# Netlist simulations of the clock switches and of reset in four states

# Netlists of one stage of both levels: synth, or final once the levels are routed
NETSIM_STAGE ?= synth
NETSIM_SEED  ?= 1
NETSIM_DIR   ?= $(BUILD)/netsim
NETSIM_ENV    = LANE_NETLIST=$(BUILD)/lane/$(NETSIM_STAGE).v QUAD_NETLIST=$(BUILD)/quad/$(NETSIM_STAGE).v

# The switch simulation of routed levels runs with their delays at each corner
# It takes the maximum delays at SS and the minimum at FF, with path delays
# on and timing checks off (see tools/run_switch.sh). Synthesized levels
# have no clock trees, so they run without delays (corner none) and check
# only the switches' logic.
SWITCH_CORNERS ?= $(if $(filter final,$(NETSIM_STAGE)),SS FF,none)
SWITCH_SDF      = $(foreach level,lane quad,$(foreach corner,$(filter-out none,$(SWITCH_CORNERS)),$(SDF_DIR)/$(level)_$(corner).sdf))
SWITCH_ENV      = $(NETSIM_ENV) SDF_DIR=$(SDF_DIR)

switch-sim: $(BUILD)/lane/$(NETSIM_STAGE).v $(BUILD)/quad/$(NETSIM_STAGE).v $(SWITCH_SDF)
	$(SWITCH_ENV) tools/run_switch.sh --seed $(NETSIM_SEED) --corners "$(SWITCH_CORNERS)" --build $(NETSIM_DIR)/switch

# Expected to fail: one mux leg of each routed level rises 60 ps late, at SS
switch-sim-slow-leg: $(BUILD)/lane/final.v $(BUILD)/quad/final.v $(SDF_DIR)/lane_SS.sdf $(SDF_DIR)/quad_SS.sdf
	LANE_NETLIST=$(BUILD)/lane/final.v QUAD_NETLIST=$(BUILD)/quad/final.v SDF_DIR=$(SDF_DIR) \
	  tools/run_switch.sh --slow-leg --seed $(NETSIM_SEED) --corners SS --build $(NETSIM_DIR)/switch_slow_leg

xprop-sim: $(BUILD)/lane/$(NETSIM_STAGE).v $(BUILD)/quad/$(NETSIM_STAGE).v
	$(NETSIM_ENV) tools/run_xprop.sh --seed $(NETSIM_SEED) --build $(NETSIM_DIR)/xprop

.PHONY: switch-sim switch-sim-slow-leg xprop-sim

# Scan shift through every chain of both levels, and the same with one chain broken
# Only stitched netlists have chains. The default is final once both levels are routed, else netlists
# written from the stitched databases. NETSIM_STAGE, when given, names the stage (final, or a database
# such as 6_stitch).
SCAN_THREADS ?= 2
SCAN_DIR      = $(NETSIM_DIR)/scan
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

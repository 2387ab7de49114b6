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

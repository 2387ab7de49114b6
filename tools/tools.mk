# Tool commands and options

# Synthesis reads its own Tcl script
SYNTH       := gatesyn
SYNTH_RUN    = $(SYNTH) tools/synth.tcl

# Layout takes OpenROAD's Tcl
LAYOUT      := laypnr
LAYOUT_RUN   = $(LAYOUT) -exit

# Equivalence
EQUIV       := eqcheck
EQUIV_WALL  := 900

# Equivalence of the lane's placed netlist against its RTL
# The checker refuses inputs behind a symbolic link or in its own folder,
# so it runs in the build folder's real path with its inputs one level down.
EQ_DIR = $(realpath $(BUILD))/lane/eq
EQ_CLOCKS := core_clk, a_rclk, b_rclk

equiv-lane: $(BUILD)/lane/6_stitch.odb $(BUILD)/lane/synth.v
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "equivalence: reference from the RTL"
	$(SYNTH) ref --top snt_lane $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQ_DIR)/in/ref.v $(lane_RTL) 2>&1 | tee $(EQ_DIR)/ref.log
	@echo "equivalence: placed netlist without scan outputs"
	LEVEL=lane BUILD_DIR=$(BUILD)/lane THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) EQ_NETLIST=$(EQ_DIR)/in/netlist.v \
	  MACRO_LEFS= MACRO_LIBS_SS= $(LAYOUT_RUN) tools/eq_netlist.tcl 2>&1 | tee $(EQ_DIR)/netlist.log
	@cp -r $(BUILD)/lane/synth_stages $(EQ_DIR)/in/stages
	@# Name the reset, without which the checker relates no registers, and hold scan_en off.
	@# Hold test_mode off too, because layout ties the inferred clock gates' test enables to it,
	@# and let the checker read the inferred gates as the enables of the RTL, as the hints ask.
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'snt_lane'"; \
	   echo "verilog_design2_top: 'snt_lane'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(SS_LIBS))]"; \
	   echo "mode: replace"; \
	   echo "reset: {core_rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(EQ_CLOCKS)]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   if [ "$(lane_CLOCK_GATING)" = 1 ]; then echo "clock_gates: as_enables"; fi; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; } > $(EQ_DIR)/job.yaml
	@echo "equivalence: checking"
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml 2>&1 | tee check.log

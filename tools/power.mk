# Power of the routed levels from netlist simulation

POWER_DIR      = $(BUILD)/power
POWER_SIM      = tools/run_power_sim.sh
POWER_STA      = sta -no_splash -threads 1 -exit
POWER_THREADS ?= 4
POWER_CORNERS ?= TT FF
POWER_MODES   := func22 func12 shift
POWER_MIN_PCT ?= 95
POWER_SRAM_MW ?= 3
POWER_LANES   := u_lane0 u_lane1 u_lane2 u_lane3
POWER_PROGRESS = grep --line-buffered -E '^(load|power|units|table|saif_pins|run_power_sim):|^(PASS|FAIL)'

# The bench run that gives each mode its activity, and that run's scope in the pin file
power_run    = $(if $(filter func22,$(1)),workload22,$(if $(filter func12,$(1)),workload12,shift))
power_scope  = $(if $(filter shift,$(2)),$(1)_scan_tb/dut,$(if $(filter lane,$(1)),snt_quad_tb/dut/u_lane0,snt_quad_tb/dut))
power_mode   = $(word 2,$(subst _, ,$(1)))
power_corner = $(word 3,$(subst _, ,$(1)))
power_level  = $(word 1,$(subst _, ,$(1)))

# Take the routed files as they are
# The final netlists and parasitics are checked and hashed here, never made, so
# that no power target can start a layout. A missing file stops the run.
POWER_LAYOUT = $(BUILD)/lane/final.v $(BUILD)/lane/final.spef $(BUILD)/quad/final.v $(BUILD)/quad/final.spef
$(POWER_DIR)/layout.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_LAYOUT); do \
	  test -s $$file || { echo "power: $$file is missing; build the level's layout first"; exit 1; }; \
	done
	@sha256sum $(POWER_LAYOUT) > $@.$$$$ && mv $@.$$$$ $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@ && echo "power: layout files changed"; fi

# Simulate each level and run, and write the pin activity
$(POWER_DIR)/sim/%.saif: $(POWER_DIR)/layout.sum $(POWER_SIM) scripts/saif_pins.tcl
	@mkdir -p $(@D)
	LANE_NETLIST=$(BUILD)/lane/final.v QUAD_NETLIST=$(BUILD)/quad/final.v \
	  $(POWER_SIM) --level $(word 1,$(subst _, ,$*)) --run $(word 2,$(subst _, ,$*)) \
	  --threads $(POWER_THREADS) --build $(@D) 2>&1 | tee $(@D)/$*.out | $(POWER_PROGRESS)

# Sort the cells of each netlist into units
$(POWER_DIR)/lane_units.tsv: $(POWER_DIR)/layout.sum scripts/power_units.tcl
	tclsh scripts/power_units.tcl $(BUILD)/lane/final.v $@
$(POWER_DIR)/quad_units.tsv: $(POWER_DIR)/layout.sum scripts/power_units.tcl
	tclsh scripts/power_units.tcl $(BUILD)/quad/final.v $@

# Analyse one level in one mode at one corner
POWER_LANE_ENV = TOP=snt_lane NETLISTS=$(BUILD)/lane/final.v SPEFS="- $(BUILD)/lane/final.spef" MACRO_LIBS= FLAT_LANES=
POWER_QUAD_ENV = TOP=snt_quad NETLISTS="$(BUILD)/quad/final.v $(BUILD)/lane/final.v" \
  SPEFS="- $(BUILD)/quad/final.spef $(foreach lane,$(POWER_LANES),$(lane) $(BUILD)/lane/final.spef)" \
  MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib FLAT_LANES="$(POWER_LANES)"

.SECONDEXPANSION:
$(POWER_DIR)/%.instances.tsv: $(POWER_DIR)/sim/$$(call power_level,$$*)_$$(call power_run,$$(call power_mode,$$*)).saif \
    scripts/power.tcl scripts/load_design.tcl
	@mkdir -p $(@D) && rm -f $@
	$(if $(filter lane,$(call power_level,$*)),$(POWER_LANE_ENV),$(POWER_QUAD_ENV)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(call power_corner,$*) MODE=$(call power_mode,$*) CLOCK_TREE_BUILT=1 \
	  SDC=constraints/$(call power_level,$*)/$(call power_mode,$*).sdc ACTIVITY=$< \
	  ACTIVITY_SCOPE=$(call power_scope,$(call power_level,$*),$(call power_mode,$*)) POWER_OUT=$(POWER_DIR)/$* \
	  SRAM_MW=$(POWER_SRAM_MW) MIN_ANNOTATED_PCT=$(POWER_MIN_PCT) \
	  $(POWER_STA) scripts/power.tcl > $(POWER_DIR)/$*.log 2>&1 || { tail -n 5 $(POWER_DIR)/$*.log; exit 1; }
	@$(POWER_PROGRESS) $(POWER_DIR)/$*.log

# Tables of each run
$(POWER_DIR)/%.tsv: $(POWER_DIR)/%.instances.tsv $(POWER_DIR)/$$(call power_level,$$*)_units.tsv \
    $(POWER_DIR)/lane_units.tsv scripts/power_table.tcl
	tclsh scripts/power_table.tcl --level $(call power_level,$*) --run $(POWER_DIR)/$* \
	  --units $(POWER_DIR)/$(call power_level,$*)_units.tsv --lane-units $(POWER_DIR)/lane_units.tsv \
	  --sram-mw $(POWER_SRAM_MW)

power_tables = $(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(1)_$(mode)_$(corner).tsv))

power-lane: $(call power_tables,lane)
power-quad: $(call power_tables,quad)
power: power-lane power-quad
	tclsh scripts/power_table.tcl --summary $(POWER_DIR) $(sort $(call power_tables,lane) $(call power_tables,quad))
power-%: $(POWER_DIR)/%.tsv
	@cat $(POWER_DIR)/$*.txt

# Tables of the baseline for a run record
power-record: power
	tclsh scripts/power_table.tcl --record $(POWER_DIR) > $(POWER_DIR)/record.rst
	@echo "power: wrote $(POWER_DIR)/record.rst"

# Feed the analysis bad inputs, each of which it must fail
POWER_BAD = $(POWER_DIR)/bad
power-bad: $(POWER_DIR)/sim/lane_workload22.saif $(POWER_DIR)/lane_func22_TT.tsv
	@mkdir -p $(POWER_BAD)
	@echo "power-bad: activity file missing"
	@if $(POWER_LANE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=TT MODE=func22 CLOCK_TREE_BUILT=1 \
	  SDC=constraints/lane/func22.sdc ACTIVITY=$(POWER_BAD)/none.saif ACTIVITY_SCOPE=snt_quad_tb/dut/u_lane0 \
	  POWER_OUT=$(POWER_BAD)/missing SRAM_MW=$(POWER_SRAM_MW) MIN_ANNOTATED_PCT=$(POWER_MIN_PCT) \
	  $(POWER_STA) scripts/power.tcl > $(POWER_BAD)/missing.log 2>&1; then \
	  echo "power-bad: the analysis passed without activity"; exit 1; fi
	@grep -h "^Error" $(POWER_BAD)/missing.log
	@echo "power-bad: activity of the routed lane read onto its synthesized netlist"
	@if TOP=snt_lane NETLISTS=$(BUILD)/lane/synth.v SPEFS= MACRO_LIBS= FLAT_LANES= PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNER=TT MODE=func22 CLOCK_TREE_BUILT=1 SDC=constraints/lane/func22.sdc \
	  ACTIVITY=$(POWER_DIR)/sim/lane_workload22.saif ACTIVITY_SCOPE=snt_quad_tb/dut/u_lane0 \
	  POWER_OUT=$(POWER_BAD)/synth SRAM_MW=$(POWER_SRAM_MW) MIN_ANNOTATED_PCT=$(POWER_MIN_PCT) \
	  $(POWER_STA) scripts/power.tcl > $(POWER_BAD)/synth.log 2>&1; then \
	  echo "power-bad: the analysis passed on activity of another netlist"; exit 1; fi
	@grep -h "^Error" $(POWER_BAD)/synth.log
	@echo "power-bad: activity whose scope names no instance of the bench"
	@sed 's/^ *(INSTANCE u_lane0$$/(INSTANCE u_lane9/' $(POWER_DIR)/sim/lane_workload22.saif > $(POWER_BAD)/renamed.saif
	@if $(POWER_LANE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=TT MODE=func22 CLOCK_TREE_BUILT=1 \
	  SDC=constraints/lane/func22.sdc ACTIVITY=$(POWER_BAD)/renamed.saif ACTIVITY_SCOPE=snt_quad_tb/dut/u_lane0 \
	  POWER_OUT=$(POWER_BAD)/renamed SRAM_MW=$(POWER_SRAM_MW) MIN_ANNOTATED_PCT=$(POWER_MIN_PCT) \
	  $(POWER_STA) scripts/power.tcl > $(POWER_BAD)/renamed.log 2>&1; then \
	  echo "power-bad: the analysis passed on activity of another scope"; exit 1; fi
	@grep -h "^Error" $(POWER_BAD)/renamed.log
	@echo "power-bad: a run report without its annotation section"
	@head -n 3 $(POWER_DIR)/lane_func22_TT.run.tsv > $(POWER_BAD)/cut.run.tsv
	@cp $(POWER_DIR)/lane_func22_TT.instances.tsv $(POWER_BAD)/cut.instances.tsv
	@if tclsh scripts/power_table.tcl --level lane --run $(POWER_BAD)/cut --units $(POWER_DIR)/lane_units.tsv \
	  --lane-units $(POWER_DIR)/lane_units.tsv --sram-mw $(POWER_SRAM_MW) > $(POWER_BAD)/cut.log 2>&1; then \
	  echo "power-bad: the table passed a cut report"; exit 1; fi
	@cat $(POWER_BAD)/cut.log
	@echo "power-bad: every bad input failed, as it must"

.PHONY: power power-lane power-quad power-record power-bad

# Layout checks beyond sign-off

CHECKS           = $(BUILD)/checks
CHECK_PARTS      = $(CHECKS)/parts
CHECK_STA        = sta -no_splash -threads 1 -exit
CHECK_OPENROAD   = openroad -threads 1 -no_init -no_splash -exit
CHECK_SRAM_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
CHECK_MODES     := func22 func12
CHECK_FLAT_MODES := func22 func12 shift
CHECK_CORNERS   := SS FF
CHECK_LANES     := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_PROGRESS   = grep --line-buffered -E '^(load|estimate|clocks|flat|layout):'

# Views to check, routed or estimated from placed DEFs
# CHECK_FROM=placed reads each level's placed DEF (or CHECK_LANE_DEF and
# CHECK_QUAD_DEF) and estimates its wires as placement does, with ideal
# clocks for timing.
CHECK_FROM ?= final
ifeq ($(CHECK_FROM),final)
CHECK_LANE_DEF   ?= $(BUILD)/lane/final.def
CHECK_QUAD_DEF   ?= $(BUILD)/quad/final.def
CHECK_LANE_VIEW  ?= $(BUILD)/lane/final
CHECK_QUAD_VIEW  ?= $(BUILD)/quad/final
CHECK_VIEW_NEEDS  =
CHECK_TREE_BUILT := 1
CHECK_TRANSMIT   := 1
else ifeq ($(CHECK_FROM),placed)
CHECK_LANE_DEF   ?= $(BUILD)/lane/6_stitch.def
CHECK_QUAD_DEF   ?= $(BUILD)/quad/6_stitch.def
CHECK_LANE_VIEW   = $(CHECKS)/lane/placed
CHECK_QUAD_VIEW   = $(CHECKS)/quad/placed
CHECK_VIEW_NEEDS  = $(CHECKS)/lane/placed.v $(CHECKS)/quad/placed.v
CHECK_TREE_BUILT := 0
CHECK_TRANSMIT   := 0
else
$(error CHECK_FROM must be final or placed)
endif

# Split a run's name into its mode and corner
check_mode   = $(word 1,$(subst _, ,$(1)))
check_corner = $(word 2,$(subst _, ,$(1)))
check_runs   = $(foreach mode,$(1),$(foreach corner,$(CHECK_CORNERS),$(CHECK_PARTS)/$(2)_$(mode)_$(corner).txt))

# Estimate the views of a placed level
# The DEF is read where it lies and never rebuilt from here.
$(CHECKS)/lane/placed.v: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_LANE_DEF) || { echo "estimate: $(CHECK_LANE_DEF) is missing"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECK_LANE_DEF) OUT=$(CHECKS)/lane/placed MACRO_LEFS="$(lane_MACRO_LEFS)" MACRO_LIBS= \
	  $(CHECK_OPENROAD) scripts/estimate_views.tcl 2>&1 | tee $(CHECKS)/lane/estimate.log | $(CHECK_PROGRESS)
$(CHECKS)/quad/placed.v: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_QUAD_DEF) || { echo "estimate: $(CHECK_QUAD_DEF) is missing"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECK_QUAD_DEF) OUT=$(CHECKS)/quad/placed MACRO_LEFS="$(quad_MACRO_LEFS)" \
	  MACRO_LIBS="$(CHECK_SRAM_LIB) $(BUILD)/lane/views/snt_lane_SS.lib" \
	  $(CHECK_OPENROAD) scripts/estimate_views.tcl 2>&1 | tee $(CHECKS)/quad/estimate.log | $(CHECK_PROGRESS)

# Read the lane alone, or the quad flat with the lane's views in every slot
CHECK_LANE_TIMING = LEVEL=lane TOP=snt_lane PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS= NETLISTS=$(CHECK_LANE_VIEW).v \
  SPEFS="- $(CHECK_LANE_VIEW).spef" FLAT_LANES=
CHECK_FLAT_TIMING = LEVEL=quad TOP=snt_quad PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS=$(CHECK_SRAM_LIB) \
  NETLISTS="$(CHECK_QUAD_VIEW).v $(CHECK_LANE_VIEW).v" \
  SPEFS="- $(CHECK_QUAD_VIEW).spef $(foreach lane,$(CHECK_LANES),$(lane) $(CHECK_LANE_VIEW).spef)" \
  FLAT_LANES="$(CHECK_LANES)"

# Time the transmit ports against the PHY's clock in the functional modes
# The PHY's clock takes the insertion that the quad's timing view of the
# corner publishes for the mode's PLL, so flat timing of a routed layout reads
# the hand-off views. The output delay is the specification's.
CHECK_TX_PORTS        := lane*_tx_*
CHECK_TX_OUTPUT_DELAY := 400
check_tx_clock   = $(if $(filter func22,$(call check_mode,$(1))),pll22_clk,pll12_clk)
check_tx_library = $(if $(filter 1,$(CHECK_TRANSMIT)),$(if $(filter func22 func12,$(call check_mode,$(1))),$(BUILD)/handoff/quad/snt_quad_$(1).lib))
ifeq ($(CHECK_TRANSMIT),1)
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(CHECK_PARTS)/flat_$(mode)_$(corner).txt: $(BUILD)/handoff/quad/snt_quad_$(mode)_$(corner).lib)))
endif

# Run one check in one mode at one corner
# A run that stops early leaves its report without the closing count, and
# the collected report fails it, so the run's own status is not needed here.
# The clock runs propagate the clocks themselves and read the constraints as
# before the tree, which spares the port budgets' search for the mean arrival.
$(CHECK_PARTS)/lane_clocks_%.txt: $(CHECK_VIEW_NEEDS) FORCE
	@mkdir -p $(@D) && rm -f $@
	-$(CHECK_LANE_TIMING) MODE=$(call check_mode,$*) CORNER=$(call check_corner,$*) CLOCK_TREE_BUILT=0 \
	  SDC=constraints/lane/$(call check_mode,$*).sdc CLOCK_TARGETS=scripts/clock_targets.tcl PART=$@ \
	  $(CHECK_STA) scripts/check_clocks.tcl 2>&1 | tee $(basename $@).log | $(CHECK_PROGRESS)
$(CHECK_PARTS)/quad_clocks_%.txt: $(CHECK_VIEW_NEEDS) FORCE
	@mkdir -p $(@D) && rm -f $@
	-$(CHECK_FLAT_TIMING) MODE=$(call check_mode,$*) CORNER=$(call check_corner,$*) CLOCK_TREE_BUILT=0 \
	  SDC=constraints/quad/$(call check_mode,$*).sdc CLOCK_TARGETS=scripts/clock_targets.tcl PART=$@ \
	  $(CHECK_STA) scripts/check_clocks.tcl 2>&1 | tee $(basename $@).log | $(CHECK_PROGRESS)
$(CHECK_PARTS)/flat_%.txt: $(CHECK_VIEW_NEEDS) FORCE
	@mkdir -p $(@D) && rm -f $@ $(basename $@).paths
	-$(CHECK_FLAT_TIMING) MODE=$(call check_mode,$*) CORNER=$(call check_corner,$*) CLOCK_TREE_BUILT=$(CHECK_TREE_BUILT) \
	  SDC=constraints/quad/$(call check_mode,$*).sdc PART=$@ TX_LIBRARY=$(call check_tx_library,$*) \
	  TX_CLOCK=$(call check_tx_clock,$*) TX_PORTS='$(CHECK_TX_PORTS)' TX_OUTPUT_DELAY=$(CHECK_TX_OUTPUT_DELAY) \
	  $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(basename $@).log | $(CHECK_PROGRESS)
$(CHECK_PARTS)/lane_layout.txt: FORCE
	@mkdir -p $(@D) && rm -f $@
	-LEVEL=lane PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(lane_MACRO_LEFS)" DEF=$(CHECK_LANE_DEF) PART=$@ \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(basename $@).log | $(CHECK_PROGRESS)
$(CHECK_PARTS)/quad_layout.txt: FORCE
	@mkdir -p $(@D) && rm -f $@
	-LEVEL=quad PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(quad_MACRO_LEFS)" DEF=$(CHECK_QUAD_DEF) \
	  BLOCK_DEFS="snt_lane $(CHECK_LANE_DEF)" PART=$@ \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(basename $@).log | $(CHECK_PROGRESS)

# Collect each check's report, which opens with its verdict
$(CHECKS)/lane_clocks.rpt: $(call check_runs,$(CHECK_MODES),lane_clocks) FORCE
	-@tclsh scripts/collect_report.tcl $@ "lane clock skew and insertion" $(filter %.txt,$^)
$(CHECKS)/quad_clocks.rpt: $(call check_runs,$(CHECK_MODES),quad_clocks) FORCE
	-@tclsh scripts/collect_report.tcl $@ "quad clock skew and insertion, flat" $(filter %.txt,$^)
$(CHECKS)/flat_timing.rpt: $(call check_runs,$(CHECK_FLAT_MODES),flat) FORCE
	-@tclsh scripts/collect_report.tcl $@ "quad flat timing with the four lanes" $(filter %.txt,$^)
$(CHECKS)/lane_layout.rpt: $(CHECK_PARTS)/lane_layout.txt FORCE
	-@tclsh scripts/collect_report.tcl $@ "lane threshold mix, utilization and outline" $(filter %.txt,$^)
$(CHECKS)/quad_layout.rpt: $(CHECK_PARTS)/quad_layout.txt FORCE
	-@tclsh scripts/collect_report.tcl $@ "quad threshold mix and channels" $(filter %.txt,$^)

# Print each report's verdict and fail on any that is not a pass
define check_verdicts
	@status=0; for report in $(1); do \
	  if [ -s $$report ]; then head -n1 $$report; else echo "FAIL $$report was not written"; status=1; continue; fi; \
	  case "$$(head -n1 $$report)" in PASS*) ;; *) status=1 ;; esac; \
	done; exit $$status
endef

# Word, FEC and gearbox paths of the routed lane in func22
# The run at SS gives setup, wire and places, and the run at FF gives hold and
# joins both into the report. Each run's failures reach the report, which the
# verdict then judges, so neither run stops the recipe.
KNOWN_RISK_DEF  ?= $(BUILD)/lane/final.def
KNOWN_RISK_SPEF ?= $(BUILD)/lane/final.spef
KNOWN_RISK_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(KNOWN_RISK_DEF) SPEF=$(KNOWN_RISK_SPEF) SDC=constraints/lane/func22.sdc
$(CHECKS)/known_risk.rpt: FORCE
	@mkdir -p $(CHECK_PARTS) && rm -f $@ $(CHECK_PARTS)/known_risk_*
	-$(KNOWN_RISK_ENV) CORNER=SS PART=$(CHECK_PARTS)/known_risk_SS.txt \
	  $(CHECK_OPENROAD) scripts/known_risk.tcl 2>&1 | tee $(CHECK_PARTS)/known_risk_SS.log | grep --line-buffered '^risk:'
	-$(KNOWN_RISK_ENV) CORNER=FF PART=$(CHECK_PARTS)/known_risk_FF.txt JOIN=$(CHECK_PARTS)/known_risk_SS.txt REPORT=$@ \
	  $(CHECK_OPENROAD) scripts/known_risk.tcl 2>&1 | tee $(CHECK_PARTS)/known_risk_FF.log | grep --line-buffered '^risk:'

known-risk: $(CHECKS)/known_risk.rpt
	$(call check_verdicts,$^)
.PHONY: known-risk

check-lane: $(CHECKS)/lane_clocks.rpt $(CHECKS)/lane_layout.rpt
	$(call check_verdicts,$^)
check-quad: $(CHECKS)/quad_clocks.rpt $(CHECKS)/quad_layout.rpt
	$(call check_verdicts,$^)
flat-timing: $(CHECKS)/flat_timing.rpt
	$(call check_verdicts,$^)
.PHONY: check-lane check-quad flat-timing

# Feed each check a bad input, which it must fail
# A bad run must exit non-zero and name the fault it was given.
CHECK_BAD = $(CHECKS)/bad
define expect_failure
	@if [ -f $(CHECK_BAD)/$(1).ok ]; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- '$(2)' $(CHECK_BAD)/$(1).txt || { echo "$(1): the check did not report '$(2)'"; exit 1; }
	@echo "$(1): reported '$(2)' on the bad input, as it must"
endef
CHECK_SMALL_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS= CORNER=SS MODE=test FLAT_LANES= CLOCK_TREE_BUILT=1

check-bad-clocks:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: two flops twelve buffers apart on one clock"
	-$(CHECK_SMALL_TIMING) LEVEL=test TOP=skewed NETLISTS=tests/checks/skewed.v SPEFS= SDC=tests/checks/skewed.sdc \
	  CLOCK_TARGETS=tests/checks/skewed_targets.tcl PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_STA) scripts/check_clocks.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  skew clk)

check-bad-flat-slack:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: two blocks in a chain, clocked faster than their path"
	-$(CHECK_SMALL_TIMING) LEVEL=test TOP=chain NETLISTS="tests/checks/flat_top.v tests/checks/flat_block.v" \
	  SPEFS="- tests/checks/flat_top.spef u_leaf0 tests/checks/flat_block.spef u_leaf1 tests/checks/flat_block.spef" \
	  SDC=tests/checks/flat_tight.sdc PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  setup)

check-bad-flat-parasitics:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: two blocks in a chain, the second without its parasitics"
	-$(CHECK_SMALL_TIMING) LEVEL=test TOP=chain NETLISTS="tests/checks/flat_top.v tests/checks/flat_block.v" \
	  SPEFS="- tests/checks/flat_top.spef u_leaf0 tests/checks/flat_block.spef" \
	  SDC=tests/checks/flat.sdc PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  parasitics)

check-bad-tx-clock:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: two blocks in a chain, their view publishing a clock insertion 300 ps late"
	-$(CHECK_SMALL_TIMING) LEVEL=test TOP=chain NETLISTS="tests/checks/flat_top.v tests/checks/flat_block.v" \
	  SPEFS="- tests/checks/flat_top.spef u_leaf0 tests/checks/flat_block.spef u_leaf1 tests/checks/flat_block.spef" \
	  SDC=tests/checks/flat.sdc TX_LIBRARY=tests/checks/chain_tx_late.lib TX_CLOCK=clk TX_PORTS=dout \
	  TX_OUTPUT_DELAY=$(CHECK_TX_OUTPUT_DELAY) PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  transmit hold)

check-bad-tx-clock-early:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: two blocks in a chain, their view publishing a clock insertion 700 ps early"
	-$(CHECK_SMALL_TIMING) LEVEL=test TOP=chain NETLISTS="tests/checks/flat_top.v tests/checks/flat_block.v" \
	  SPEFS="- tests/checks/flat_top.spef u_leaf0 tests/checks/flat_block.spef u_leaf1 tests/checks/flat_block.spef" \
	  SDC=tests/checks/flat.sdc TX_LIBRARY=tests/checks/chain_tx_early.lib TX_CLOCK=clk TX_PORTS=dout \
	  TX_OUTPUT_DELAY=$(CHECK_TX_OUTPUT_DELAY) PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  transmit setup)

check-bad-layout-lane:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: a square lane, sparsely filled with SLVT cells"
	-LEVEL=lane PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= DEF=tests/checks/bad_lane.def PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  SLVT share)
	$(call expect_failure,$@,FAIL  utilization)
	$(call expect_failure,$@,FAIL  outline)

check-bad-layout-quad:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: an SRAM 20 um from the core's edge outside every band"
	-LEVEL=quad PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  DEF=tests/checks/bad_quad.def PART=$(CHECK_BAD)/$@.txt \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  channel u_loose_ram west)

check-bad-floorplan-quad:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: the placed quad with one SRAM moved 9 nm north, off its pins' tracks"
	awk '$$2 == "u_log0.u_ram" && $$5 == "FIXED" { $$8 = $$8 + 9 } { print }' $(BUILD)/quad/6_stitch.def > $(CHECK_BAD)/$@.def
	-$(quad_ENV) DEF=$(CHECK_BAD)/$@.def openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_BAD)/$@.txt 2>&1 \
	  && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL  macro u_log0.u_ram)

check-bad-report:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: one run that stopped before its end and one that never wrote its report"
	-tclsh scripts/collect_report.tcl $(CHECK_BAD)/$@.txt "stopped runs" tests/checks/stopped_run.txt \
	  $(CHECK_BAD)/never_written.txt > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,the run stopped before its end)
	$(call expect_failure,$@,never_written.txt is missing)

check-bad-known-risk:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: the lane's placed DEF, whose nets have no routed wire"
	-PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/lane/6_stitch.def SPEF=$(KNOWN_RISK_SPEF) SDC=constraints/lane/func22.sdc \
	  CORNER=SS PART=$(CHECK_BAD)/$@.txt $(CHECK_OPENROAD) scripts/known_risk.tcl > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,have no routed wire)

check-bad: check-bad-report check-bad-clocks check-bad-flat-slack check-bad-flat-parasitics check-bad-tx-clock check-bad-tx-clock-early \
  check-bad-layout-lane check-bad-layout-quad check-bad-known-risk check-bad-cell-budget check-bad-floorplan-quad
.PHONY: check-bad check-bad-report check-bad-clocks check-bad-flat-slack check-bad-flat-parasitics check-bad-tx-clock check-bad-tx-clock-early \
  check-bad-layout-lane check-bad-layout-quad check-bad-known-risk check-bad-cell-budget check-bad-floorplan-quad

# Cells of each level by unit and by kind
# The lane runs first, and the quad adds its four lanes from the lane's report.
CELL_BUDGET     ?= $(CHECKS)/cell_budget
CELL_BUDGET_RUN  = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_OPENROAD) scripts/cell_budget.tcl
cell-budget:
	@mkdir -p $(CELL_BUDGET)
	LEVEL=lane TOP=snt_lane RTL_DIR=rtl/lane COMMON_DIR=rtl/common BLOCKS= NETLIST=$(BUILD)/lane/synth.v DEF=$(CHECK_LANE_DEF) \
	  MACRO_LEFS="$(lane_MACRO_LEFS)" REPORT=$(CELL_BUDGET)/lane.rpt \
	  $(CELL_BUDGET_RUN) 2>&1 | tee $(CELL_BUDGET)/lane.log | grep --line-buffered '^budget:'
	LEVEL=quad TOP=snt_quad RTL_DIR=rtl/quad COMMON_DIR=rtl/common BLOCKS=snt_lane NETLIST=$(BUILD)/quad/synth.v DEF=$(CHECK_QUAD_DEF) \
	  MACRO_LEFS="$(quad_MACRO_LEFS)" BLOCK_REPORTS="snt_lane $(CELL_BUDGET)/lane.rpt" REPORT=$(CELL_BUDGET)/quad.rpt \
	  $(CELL_BUDGET_RUN) 2>&1 | tee $(CELL_BUDGET)/quad.log | grep --line-buffered '^budget:'
.PHONY: cell-budget

check-bad-cell-budget:
	@mkdir -p $(CHECK_BAD) && rm -f $(CHECK_BAD)/$@.*
	@echo "$@: a lane with a cell of no kind and a hold buffer that is an AND gate"
	-LEVEL=lane TOP=snt_lane RTL_DIR=rtl/lane COMMON_DIR=rtl/common BLOCKS= NETLIST=tests/checks/budget_small.v \
	  DEF=tests/checks/budget_bad.def MACRO_LEFS= REPORT=$(CHECK_BAD)/$@.txt \
	  $(CELL_BUDGET_RUN) > $(CHECK_BAD)/$@.log 2>&1 && touch $(CHECK_BAD)/$@.ok
	$(call expect_failure,$@,FAIL instance spare_buffer_0 (BUFx2_ASAP7_75t_R) is of no kind)
	$(call expect_failure,$@,FAIL instance hold2 is taken for hold buffers but its master is AND2x2_ASAP7_75t_R)
.PHONY: check-bad-cell-budget

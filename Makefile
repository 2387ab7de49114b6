# Oarfish-SNT build

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := help

THREADS      ?= 8
BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLVT_MAX_PCT ?= 35
# Parallel tools of each sign-off run; the ASAP7 runs need about 36 GB at 90,000 cells with four
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
CORNERS      := SS TT FF
MODES        := func22 func12

empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner cell views, three thresholds
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))))

# Sources of each level, packages first
PACKAGES  := $(sort $(wildcard rtl/*/*_pkg.sv))
COMMON    := $(sort $(wildcard rtl/common/*.sv))
lane_RTL  := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/lane/*.sv))) $(COMMON)
quad_RTL  := $(PACKAGES) rtl/lane/snt_lane.sv $(filter-out $(PACKAGES),$(sort $(wildcard rtl/quad/*.sv))) $(COMMON)

# What each level is built from
lane_TOP  := snt_lane
lane_BOX  :=
quad_TOP  := snt_quad
quad_BOX  := snt_lane
lane_SYNTH_LIBS :=
quad_SYNTH_LIBS := $(LIB_DIR)/fakeram_256x64.lib
lane_MACRO_LEFS :=
quad_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/lane/views/snt_lane.lef
$(foreach corner,$(CORNERS),$(eval lane_MACRO_LIBS_$(corner) :=))
$(foreach corner,$(CORNERS),$(eval quad_MACRO_LIBS_$(corner) := $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/lane/views/snt_lane_$(corner).lib))
# Clock gates that synthesis infers, and the smallest register group that it gates.
# The lane's gates are written in its RTL, so its own synthesis infers none.
lane_CLOCK_GATING ?= 0
quad_CLOCK_GATING ?= 0
lane_GATE_MIN_BITS ?= 14
quad_GATE_MIN_BITS ?= 8
# The quad's own clock steps around the tree builder
lane_CLOCK_STEPS :=
quad_CLOCK_STEPS := flow/clock_quad.tcl
# Blocks streamed into a level's GDS, as name and file
lane_BLOCK_GDS :=
quad_BLOCK_GDS := snt_lane $(BUILD)/lane/final.gds
# The stage that each level's final views come from: both take a routed ECO
lane_FINAL_STAGE := 10_eco
quad_FINAL_STAGE := 10_eco

include tools/tools.mk
include scripts/sdf.mk
include tools/netsim.mk
include tools/power.mk
include scripts/checks.mk
include flow/handoff.mk

# Make the build folder where the link points, even where the link is dangling
$(shell mkdir -p $$(readlink -m $(BUILD))/lane $$(readlink -m $(BUILD))/quad)

help:
	@echo "make lane-place | quad-place   synthesis through placement and its timing report"
	@echo "make ci-place                  the lane through placement, with the floorplan checks"
	@echo "make equiv-lane                the lane's placed netlist against its RTL"
	@echo "make LEVEL-STAGE               one stage and what it needs: synth floorplan pins pdn"
	@echo "                               scan_swap global_place scan_stitch timing check"
	@echo "make lane-views                the lane's abstract and timing models for the quad"
	@echo "make picture-LEVEL             a picture of the placed level"
	@echo "make LEVEL-final               a level through clock tree, routing and GDS"
	@echo "make signoff                   every level to GDS, its sign-off and the project's checks"
	@echo "make power                     power of the routed levels in every mode, from netlist simulation"
	@echo "make unit                      every unit testbench in tb/unit"

.PHONY: help FORCE lane-place quad-place ci-place equiv-lane
FORCE:

# Inputs of a stage, hashed by content
# A hash file changes only when the content of what it lists changes, so a
# stage is redone for a real change and never for a newer date alone.
.SECONDEXPANSION:
HASHED_SETTINGS = $(THREADS)
%.hash: $$(HASHED) FORCE
	@sha256sum $(HASHED) > $@.new
	@echo "$(HASHED_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi

# Everything one level's layout stages read
define level_rules
$(1)_B        := $(BUILD)/$(1)
$(1)_SDC      := constraints/$(1)/flow.sdc
$(1)_LAYOUT   := flow/common.tcl flow/settings/$(1).tcl $$(sort $$(wildcard constraints/$(1)/*.sdc)) \
                 $$($(1)_MACRO_LEFS) $$(foreach corner,SS,$$($(1)_MACRO_LIBS_$$(corner)))
$(1)_BACK     := flow/settings/$(1)_route.tcl $$(foreach corner,FF,$$($(1)_MACRO_LIBS_$$(corner)))
$(1)_ENV      := LEVEL=$(1) BUILD_DIR=$$($(1)_B) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                 NETLIST=$$($(1)_B)/synth.v FLOW_SDC=$$($(1)_SDC) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
                 $$(foreach corner,$(CORNERS),MACRO_LIBS_$$(corner)="$$($(1)_MACRO_LIBS_$$(corner))") \
                 BLOCK_GDS="$$($(1)_BLOCK_GDS)" FINAL_STAGE=$$($(1)_FINAL_STAGE)

# Synthesis
$$($(1)_B)/synth.hash: HASHED = tools/synth.tcl $$($(1)_RTL) $$($(1)_SDC) $$(sort $$(wildcard constraints/$(1)/*.sdc))
$$($(1)_B)/synth.hash: HASHED_SETTINGS = $$($(1)_TOP) $$($(1)_BOX) $$($(1)_CLOCK_GATING) $$($(1)_GATE_MIN_BITS) \
                                     $(SLVT_MAX_PCT) $$($(1)_SYNTH_LIBS)
$$($(1)_B)/synth.v: $$($(1)_B)/synth.hash
	@echo "synthesis: $(1)"
	SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$($(1)_B) SYNTH_SDC=$$($(1)_SDC) SYNTH_BLACKBOX="$$($(1)_BOX)" \
	  SYNTH_FILES="$$($(1)_RTL)" SYNTH_MACRO_LIBS="$$($(1)_SYNTH_LIBS)" CLOCK_GATING=$$($(1)_CLOCK_GATING) \
	  GATE_MIN_BITS=$$($(1)_GATE_MIN_BITS) SLVT_MAX_PCT=$(SLVT_MAX_PCT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $$(SYNTH_RUN) 2>&1 | tee $$($(1)_B)/synth.log

# Layout stages, each from the database of the one before
$$($(1)_B)/1_floorplan.hash: HASHED = $$($(1)_B)/synth.v flow/floorplan.tcl flow/outline_$(1).tcl $$($(1)_LAYOUT)
$$($(1)_B)/2_pins.hash:      HASHED = $$($(1)_B)/1_floorplan.odb flow/pins.tcl flow/$(1).pins $$($(1)_LAYOUT)
$$($(1)_B)/3_pdn.hash:       HASHED = $$($(1)_B)/2_pins.odb flow/pdn.tcl flow/macro_grid_$(1).tcl $$($(1)_LAYOUT)
$$($(1)_B)/4_scan_swap.hash: HASHED = $$($(1)_B)/3_pdn.odb flow/scan_swap.tcl $$($(1)_LAYOUT)
$$($(1)_B)/5_place.hash:     HASHED = $$($(1)_B)/4_scan_swap.odb flow/place.tcl $$($(1)_LAYOUT)
$$($(1)_B)/6_stitch.hash:    HASHED = $$($(1)_B)/5_place.odb flow/scan_stitch.tcl $$($(1)_LAYOUT)

$$($(1)_B)/7_cts.hash:       HASHED = $$($(1)_B)/6_stitch.odb flow/cts.tcl $$($(1)_CLOCK_STEPS) $$($(1)_BACK) $$($(1)_LAYOUT)
$$($(1)_B)/8_grt.hash:       HASHED = $$($(1)_B)/7_cts.odb flow/global_route.tcl $$($(1)_BACK) $$($(1)_LAYOUT)
$$($(1)_B)/9_route.hash:     HASHED = $$($(1)_B)/8_grt.odb flow/detail_route.tcl $$($(1)_BACK) $$($(1)_LAYOUT)
$$($(1)_B)/10_eco.hash:      HASHED = $$($(1)_B)/9_route.odb flow/eco.tcl $$($(1)_BACK) $$($(1)_LAYOUT)
$$($(1)_B)/final.hash:       HASHED = $$($(1)_B)/$$($(1)_FINAL_STAGE).odb flow/final.tcl $$(filter %.gds,$$($(1)_BLOCK_GDS)) $$($(1)_LAYOUT)

$$($(1)_B)/1_floorplan.odb: $$($(1)_B)/1_floorplan.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $$($(1)_B)/1_floorplan.log
$$($(1)_B)/2_pins.odb: $$($(1)_B)/2_pins.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/pins.tcl 2>&1 | tee $$($(1)_B)/2_pins.log
$$($(1)_B)/3_pdn.odb: $$($(1)_B)/3_pdn.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/pdn.tcl 2>&1 | tee $$($(1)_B)/3_pdn.log
$$($(1)_B)/4_scan_swap.odb: $$($(1)_B)/4_scan_swap.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/scan_swap.tcl 2>&1 | tee $$($(1)_B)/4_scan_swap.log
$$($(1)_B)/5_place.odb: $$($(1)_B)/5_place.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $$($(1)_B)/5_place.log
$$($(1)_B)/6_stitch.odb: $$($(1)_B)/6_stitch.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/scan_stitch.tcl 2>&1 | tee $$($(1)_B)/6_stitch.log
$$($(1)_B)/7_cts.odb: $$($(1)_B)/7_cts.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $$($(1)_B)/7_cts.log
$$($(1)_B)/8_grt.odb: $$($(1)_B)/8_grt.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/global_route.tcl 2>&1 | tee $$($(1)_B)/8_grt.log
$$($(1)_B)/9_route.odb: $$($(1)_B)/9_route.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/detail_route.tcl 2>&1 | tee $$($(1)_B)/9_route.log
$$($(1)_B)/10_eco.odb: $$($(1)_B)/10_eco.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $$($(1)_B)/10_eco.log
$$($(1)_B)/final.gds: $$($(1)_B)/final.hash
	$$($(1)_ENV) $$(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $$($(1)_B)/final.log
$$($(1)_B)/final.def $$($(1)_B)/final.v $$($(1)_B)/final.spef: $$($(1)_B)/final.gds ;

# Timing at placement in each functional mode, and the flow's own constraints
# Static pattern rules name each hash file outright, so make looks for its
# inputs itself and never takes it for an intermediate of a chain.
$$($(1)_B)/timing_%.hash: HASHED = $$($(1)_B)/6_stitch.odb flow/timing.tcl $$($(1)_LAYOUT)
$$(foreach mode,flow $(MODES),$$($(1)_B)/timing_$$(mode).done): $$($(1)_B)/timing_%.done: $$($(1)_B)/timing_%.hash
	$$($(1)_ENV) TIMING_MODE=$$* TIMING_SDC=constraints/$(1)/$$*.sdc \
	  $$(LAYOUT_RUN) flow/timing.tcl 2>&1 | tee $$($(1)_B)/timing_$$*.log
	@touch $$@

# Floorplan and scan checks of the placed level
$$($(1)_B)/check.hash: HASHED = $$($(1)_B)/6_stitch.def scripts/check_floorplan.tcl flow/$(1).pins $$($(1)_LAYOUT)
$$($(1)_B)/check.done: $$($(1)_B)/check.hash
	$$($(1)_ENV) DEF=$$($(1)_B)/6_stitch.def openroad -exit -no_init scripts/check_floorplan.tcl \
	  2>&1 | tee $$($(1)_B)/check.log
	@touch $$@

$(1)-synth:      $$($(1)_B)/synth.v
$(1)-floorplan:  $$($(1)_B)/1_floorplan.odb
$(1)-pins:       $$($(1)_B)/2_pins.odb
$(1)-pdn:        $$($(1)_B)/3_pdn.odb
$(1)-scan_swap:  $$($(1)_B)/4_scan_swap.odb
$(1)-global_place: $$($(1)_B)/5_place.odb
$(1)-scan_stitch: $$($(1)_B)/6_stitch.odb
$(1)-cts:        $$($(1)_B)/7_cts.odb
$(1)-global_route: $$($(1)_B)/8_grt.odb
$(1)-detail_route: $$($(1)_B)/9_route.odb
$(1)-eco:        $$($(1)_B)/10_eco.odb
$(1)-final:      $$($(1)_B)/final.gds
$(1)-timing:     $$(foreach mode,flow $(MODES),$$($(1)_B)/timing_$$(mode).done)
$(1)-check:      $$($(1)_B)/check.done $$($(1)_B)/placed.def
.PHONY: $(1)-synth $(1)-floorplan $(1)-pins $(1)-pdn $(1)-scan_swap $(1)-global_place $(1)-scan_stitch \
        $(1)-cts $(1)-global_route $(1)-detail_route $(1)-eco $(1)-final $(1)-timing $(1)-check
endef
$(foreach level,lane quad,$(eval $(call level_rules,$(level))))

# The stitched database also gives its DEF, which the open tools and the
# sign-off's early run read as the placed level
$(BUILD)/%/6_stitch.def: $(BUILD)/%/6_stitch.odb ;
$(BUILD)/%/placed.def: $(BUILD)/%/6_stitch.def
	cp $< $@

# Lane views for the quad, one corner in each session
$(BUILD)/lane/views.hash: HASHED = $(BUILD)/lane/$(lane_FINAL_STAGE).odb flow/views.tcl $(lane_LAYOUT)
$(foreach corner,$(CORNERS),$(BUILD)/lane/views/snt_lane_$(corner).lib): $(BUILD)/lane/views/snt_lane_%.lib: $(BUILD)/lane/views.hash
	$(lane_ENV) VIEW_CORNER=$* $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/lane/views_$*.log
$(BUILD)/lane/views/snt_lane.lef: $(BUILD)/lane/views/snt_lane_SS.lib ;
lane-views: $(foreach corner,$(CORNERS),$(BUILD)/lane/views/snt_lane_$(corner).lib)
.PHONY: lane-views

# Whole levels
lane-place: lane-timing lane-check lane-views
quad-place: quad-timing quad-check

# CI: the lane through placement, failing on the flow's own checks
ci-place: lane-timing lane-check

# Sign-off checks that need no layout, each run in a folder of its own
SIGNOFF_FAST ?= lock,design,bench,coverage,mutants
signoff-fast-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FAST) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*-fast

# Constraints and taps before routing: the lane on its placed DEF, the quad on its netlist
signoff-early-lane: $(BUILD)/lane/placed.def
	signoff run signoff/lane.toml --early $< --out $(BUILD)/signoff/lane-early
signoff-early-quad: $(BUILD)/quad/synth.v
	signoff run signoff/quad.toml --early $< --out $(BUILD)/signoff/quad-early

# Unit testbenches, each with a build folder of its own
UNIT_BENCHES := $(sort $(wildcard tb/unit/run_*.sh))
UNIT_DIR      = $(abspath $(BUILD))/unit
unit:
	@mkdir -p $(UNIT_DIR); failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sh); \
	  if BUILD_DIR=$(UNIT_DIR)/$$name UNIT_BUILD=$(UNIT_DIR)/$$name bash $$bench > $(UNIT_DIR)/$$name.log 2>&1; then \
	    echo "unit: pass $$name"; \
	  else \
	    echo "unit: FAIL $$name, see $(UNIT_DIR)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$failed of $(words $(UNIT_BENCHES)) benches failed"; \
	test $$failed -eq 0
.PHONY: unit

# The test command of the README and of CI
# The two levels' bench, coverage and mutant runs take most of the time, so the
# lane's placement, its equivalence proof and both levels' early checks run
# beside them.
CI_JOBS ?= 6
ci:
	@start=$$(date +%s); \
	$(MAKE) -j $(CI_JOBS) signoff-fast-lane signoff-fast-quad ci-place equiv-lane signoff-early-lane signoff-early-quad unit && \
	echo "ci: every step passed in $$(( $$(date +%s) - start )) s"
.PHONY: ci signoff-early-lane signoff-early-quad

# Full sign-off of each level, from the routed layouts
# Each level's hand-off views come first, because sign-off compares the committed ones with them.
signoff-lane: lane-final lane-views lane-handoff
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lane
signoff-quad: quad-final quad-handoff
	signoff run signoff/quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/quad

# Every level to GDS, its sign-off, and the project's own checks and netlist simulations
# The power of both levels in every mode runs beside the quad's sign-off, once the quad is routed.
signoff:
	$(MAKE) signoff-lane
	$(MAKE) quad-final quad-handoff
	$(MAKE) -j 3 signoff-quad power
	$(MAKE) lane-check quad-check check-lane check-quad flat-timing
	$(MAKE) switch-sim xprop-sim scan-sim NETSIM_STAGE=final
	@echo "signoff: every level signed off and checked"
.PHONY: signoff signoff-lane signoff-quad

# Pictures of a placed and of a routed level
picture-%: $(BUILD)/%/placed.def
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$($*_MACRO_LEFS)" DEF=$< PNG=$(BUILD)/$*/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
routed-picture-%: $(BUILD)/%/final.def
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$($*_MACRO_LEFS)" DEF=$< PNG=$(BUILD)/$*/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

.SECONDARY:
.DELETE_ON_ERROR:

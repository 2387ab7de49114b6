# Hand-off views of both levels

HANDOFF        = $(BUILD)/handoff
HANDOFF_MODES := func22 func12
HANDOFF_SDC_MODES := func22 func12 shift
HANDOFF_STA    = sta -no_splash -threads 1 -exit

# Runs and commits of the routed layouts that the views come from
# Name the new ones on the command line after a rebuild, for example
# make handoff LANE_RUN=39 LANE_COMMIT=0123abc.
LANE_RUN    ?= 35
LANE_COMMIT ?= f466c94
QUAD_RUN    ?= 38
QUAD_COMMIT ?= 1757a01
lane_RUN     = $(LANE_RUN)
lane_COMMIT  = $(LANE_COMMIT)
quad_RUN     = $(QUAD_RUN)
quad_COMMIT  = $(QUAD_COMMIT)

# The small text views that are committed under views/
handoff_text = $(addprefix $(HANDOFF)/$(1)/$($(1)_TOP),.lef .pins .scan \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_SDC_MODES),_$(mode).sdc)) $(HANDOFF)/$(1)/manifest.txt

# Everything one level hands off
# The views depend on the layout's files through a checksum of their content,
# and never through the layout's own rules, so that a hand-off never starts
# a layout stage.
define handoff_rules
$(1)_HANDOFF_ENV = $$($(1)_ENV) THREADS=1 HANDOFF_DIR=$(HANDOFF)/$(1)
$(1)_HANDOFF_SOURCES = flow/common.tcl flow/settings/$(1).tcl flow/settings/$(1)_route.tcl \
  $$(sort $$(wildcard constraints/$(1)/*.sdc))
$(1)_HANDOFF_LAYOUT = $$($(1)_B)/$$($(1)_FINAL_STAGE).odb $$(addprefix $$($(1)_B)/final,.gds .def .v _pg.v .spef) \
  $$($(1)_MACRO_LEFS) $$(foreach corner,$(CORNERS),$$($(1)_MACRO_LIBS_$$(corner)))

# Checksum of the routed layout and of the views it reads
$(HANDOFF)/$(1)/layout.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_HANDOFF_LAYOUT) > $$@.new || { rm -f $$@.new; echo "handoff: the $(1)'s layout is incomplete"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: the $(1)'s layout is new"; fi

# Abstract, pin order and scan chains of the routed level
$(HANDOFF)/$(1)/$$($(1)_TOP).scan: $(HANDOFF)/$(1)/layout.sum $$($(1)_HANDOFF_SOURCES) flow/handoff.tcl $$($(1)_BLOCK_SCAN)
	@mkdir -p $$(@D)
	$$($(1)_HANDOFF_ENV) BLOCK_SCAN="$$($(1)_BLOCK_SCAN)" $$(LAYOUT_RUN) flow/handoff.tcl \
	  > $(HANDOFF)/$(1)/handoff.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/handoff.log; exit 1; }
	@grep '^handoff:' $(HANDOFF)/$(1)/handoff.log
$(HANDOFF)/$(1)/$$($(1)_TOP).lef $(HANDOFF)/$(1)/$$($(1)_TOP).pins: $(HANDOFF)/$(1)/$$($(1)_TOP).scan ;

# Integrator's constraints of each mode
$(HANDOFF)/$(1)/$$($(1)_TOP)_%.sdc: $(HANDOFF)/$(1)/layout.sum $$($(1)_HANDOFF_SOURCES) flow/handoff_timing.tcl
	@mkdir -p $$(@D)
	$$($(1)_HANDOFF_ENV) VIEW=sdc VIEW_MODE=$$* VIEW_CORNER=SS $$(LAYOUT_RUN) flow/handoff_timing.tcl \
	  > $(HANDOFF)/$(1)/sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/sdc_$$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF)/$(1)/sdc_$$*.log

# Timing model of one mode and corner, each in a session of its own
$(HANDOFF)/$(1)/$$($(1)_MODEL_DIR)$$($(1)_TOP)_%.lib: $(HANDOFF)/$(1)/layout.sum $$($(1)_HANDOFF_SOURCES) flow/handoff_timing.tcl
	@mkdir -p $$(@D)
	$$($(1)_HANDOFF_ENV) HANDOFF_DIR=$$(@D) VIEW=liberty VIEW_MODE=$$(call check_mode,$$*) \
	  VIEW_CORNER=$$(call check_corner,$$*) $$(LAYOUT_RUN) flow/handoff_timing.tcl \
	  > $$(@D)/liberty_$$*.log 2>&1 || { tail -20 $$(@D)/liberty_$$*.log; exit 1; }
	@grep '^handoff:' $$(@D)/liberty_$$*.log

# Copies of the layout's own files
$(HANDOFF)/$(1)/$$($(1)_TOP).gds: $(HANDOFF)/$(1)/layout.sum
	cp $$($(1)_B)/final.gds $$@
$(HANDOFF)/$(1)/$$($(1)_TOP).def: $(HANDOFF)/$(1)/layout.sum
	cp $$($(1)_B)/final.def $$@
$(HANDOFF)/$(1)/$$($(1)_TOP).v: $(HANDOFF)/$(1)/layout.sum
	cp $$($(1)_B)/final.v $$@
$(HANDOFF)/$(1)/$$($(1)_TOP)_pg.v: $(HANDOFF)/$(1)/layout.sum
	cp $$($(1)_B)/final_pg.v $$@
$(HANDOFF)/$(1)/$$($(1)_TOP).spef: $(HANDOFF)/$(1)/layout.sum
	cp $$($(1)_B)/final.spef $$@

$(1)_HANDOFF_VIEWS = $$(filter-out %/manifest.txt,$$(call handoff_text,$(1))) \
  $$(addprefix $(HANDOFF)/$(1)/$$($(1)_TOP),.gds .def .v _pg.v .spef)

# Manifest of the level's views
# Each line names a view, the script and command that wrote it, the run and
# commit of the layout, and the view's checksum.
$(HANDOFF)/$(1)/manifest.txt: $$($(1)_HANDOFF_VIEWS)
	@{ echo "# Hand-off views of $$($(1)_TOP), from the routed layout of run $$($(1)_RUN) (commit $$($(1)_COMMIT))"; \
	   printf "%-28s %-58s %-4s %-8s %s\n" view written_by run commit sha256; \
	   for view in $$(sort $$(notdir $$^)); do \
	     case $$$$view in \
	       *.gds)   writer="flow/final.tcl write_gds" ;; \
	       *.def)   writer="flow/final.tcl write_def" ;; \
	       *_pg.v)  writer="flow/final.tcl write_verilog -include_pwr_gnd" ;; \
	       *.v)     writer="flow/final.tcl write_verilog" ;; \
	       *.spef)  writer="flow/final.tcl extract_parasitics, write_spef" ;; \
	       *.lef)   writer="flow/handoff.tcl write_abstract_lef -bloat_occupied_layers" ;; \
	       *.pins)  writer="flow/handoff.tcl (pin boxes of the database)" ;; \
	       *.scan)  writer="flow/handoff.tcl (chains traced in the database)" ;; \
	       *.sdc)   writer="flow/handoff_timing.tcl write_sdc -no_timestamp" ;; \
	       *.lib)   writer="$$($(1)_LIB_WRITER)" ;; \
	     esac; \
	     printf "%-28s %-58s %-4s %-8s %s\n" $$$$view "$$$$writer" $$($(1)_RUN) $$($(1)_COMMIT) \
	       $$$$(sha256sum $(HANDOFF)/$(1)/$$$$view | cut -d' ' -f1); \
	   done; } > $$@
	@echo "handoff: $$@ names $$(words $$^) views"

$(1)-handoff: $(HANDOFF)/$(1)/manifest.txt
.PHONY: $(1)-handoff
endef

# The quad's chains pass through the lanes, whose chains it reads from the lane's scan description
lane_BLOCK_SCAN :=
quad_BLOCK_SCAN := $(HANDOFF)/lane/snt_lane.scan

# The lane's models are the hand-off views; the quad's get the transmit clock insertion first
lane_MODEL_DIR :=
quad_MODEL_DIR := model/
lane_LIB_WRITER := flow/handoff_timing.tcl write_timing_model
quad_LIB_WRITER := flow/handoff_timing.tcl write_timing_model, flow/tx_clock_liberty.tcl

$(foreach level,lane quad,$(eval $(call handoff_rules,$(level))))

# Clock insertion from each mode's PLL to the lanes' transmit registers, on the flat quad
HANDOFF_FLAT = LEVEL=quad TOP=snt_quad PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS=$(CHECK_SRAM_LIB) \
  NETLISTS="$(BUILD)/quad/final.v $(BUILD)/lane/final.v" FLAT_LANES="$(CHECK_LANES)" \
  SPEFS="- $(BUILD)/quad/final.spef $(foreach lane,$(CHECK_LANES),$(lane) $(BUILD)/lane/final.spef)"
$(HANDOFF)/quad/tx_clock/%.txt: $(HANDOFF)/lane/layout.sum $(HANDOFF)/quad/layout.sum flow/tx_clock.tcl \
    scripts/load_design.tcl scripts/flat_lane_clocks.tcl scripts/flat_lane_paths.tcl $(sort $(wildcard constraints/quad/*.sdc))
	@mkdir -p $(@D)
	$(HANDOFF_FLAT) MODE=$(call check_mode,$*) CORNER=$(call check_corner,$*) CLOCK_TREE_BUILT=0 \
	  SDC=constraints/quad/$(call check_mode,$*).sdc OUT=$@.new \
	  $(HANDOFF_STA) flow/tx_clock.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep '^tx_clock:' $(@D)/$*.log
	@mv $@.new $@

# Quad timing views with the transmit clock insertion of their mode's PLL
$(HANDOFF)/quad/snt_quad_%.lib: $(HANDOFF)/quad/model/snt_quad_%.lib $(HANDOFF)/quad/tx_clock/%.txt flow/tx_clock_liberty.tcl
	tclsh flow/tx_clock_liberty.tcl $(word 1,$^) $(word 2,$^) $@.new && mv $@.new $@

# Every view of both levels
# The sessions are independent, so they run side by side, one thread each.
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(THREADS) lane-handoff quad-handoff && \
	echo "handoff: both levels' views in $(HANDOFF), $$(( $$(date +%s) - start )) s"

# Copy the small text views into the project, where sign-off compares them with fresh ones
handoff-commit: handoff
	@for level in lane quad; do \
	  mkdir -p views/$$level && rm -f views/$$level/*; \
	done
	cp $(call handoff_text,lane) views/lane/
	cp $(call handoff_text,quad) views/quad/
	@echo "handoff: views/lane and views/quad renewed, commit them"
.PHONY: handoff handoff-commit

# Delays of the routed levels for the switch simulation

# One SDF a level and corner, from the routed netlist and its parasitics
# The quad's lanes are timed by the lane's model of the corner.
SDF_DIR     ?= $(BUILD)/sdf
SDF_CORNERS := SS FF
SDF_THREADS ?= 4
SDF_RUN      = sta -no_splash -threads $(SDF_THREADS) -exit

define sdf_rule
$(SDF_DIR)/$(1)_$(2).sdf: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $($(1)_MACRO_LIBS_$(2)) scripts/write_sdf.tcl
	@mkdir -p $$(@D)
	TOP=$($(1)_TOP) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(BUILD)/$(1)/final.v SPEF=$(BUILD)/$(1)/final.spef \
	  MACRO_LIBS="$($(1)_MACRO_LIBS_$(2))" SDF=$$@ \
	  $$(SDF_RUN) scripts/write_sdf.tcl > $$(@D)/$(1)_$(2).log 2>&1 || { tail -20 $$(@D)/$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep '^sdf:' $$(@D)/$(1)_$(2).log
endef
$(foreach level,lane quad,$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_rule,$(level),$(corner)))))

sdf: $(foreach level,lane quad,$(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(level)_$(corner).sdf))
.PHONY: sdf

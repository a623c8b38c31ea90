# Hand-off views of the partition and the top, from their final databases

HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= build/h_work
READBACK_DIR     ?= build/h_readback
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift

# The top reads the partition's hand-off views, one corner a session
HANDOFF_ENGINE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE)_$(corner).lib) \
                        $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef
handoff_vdet_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(VDET_MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib) \
                    $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE)_$(3).lib

handoff_env_$(ENGINE) = $(engine_env) FLOW_THREADS=$(HANDOFF_THREADS)
handoff_env_vdet      = $(vdet_env) FLOW_THREADS=$(HANDOFF_THREADS) \
                        FLOW_LIBS="$(call handoff_vdet_libs,slow_1p08V_125C,slow_1p08V_125C,slow)" \
                        FLOW_TYP_LIBS="$(call handoff_vdet_libs,typ_1p20V_25C,typ_1p20V_25C,typ)" \
                        FLOW_FAST_LIBS="$(call handoff_vdet_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)" \
                        FLOW_LEFS="$(VDET_CELL_LEFS) $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef"
handoff_needs_$(ENGINE) :=
handoff_needs_vdet      := $(HANDOFF_ENGINE_VIEWS)
handoff_blocks_$(ENGINE) :=
handoff_blocks_vdet      := $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib .$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff handoff_readback

handoff: $(HANDOFF_DIR)/$(ENGINE)/MANIFEST.txt $(HANDOFF_DIR)/vdet/MANIFEST.txt handoff_readback

handoff handoff_readback: TOOL_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/% $(HANDOFF_WORK)/% $(READBACK_DIR)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# $(call handoff_level,LEVEL,FINAL): every view of one level
define handoff_level
# Copy the GDS of the final layout
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# Extract the final layout again, with the via resistance that sign-off uses. Layouts finished before
# the flow extracted so carry a lower one in their own SPEF.
$(HANDOFF_WORK)/$(1)/nominal.spef: $(2)/final.odb flow/handoff_extract.tcl $$(handoff_needs_$(1))
	mkdir -p $$(@D)
	$$(handoff_env_$(1)) HANDOFF_DB=$(2)/final.odb HANDOFF_NOMINAL_SPEF=$$@ \
	  $$(call layout,flow/handoff_extract.tcl,$(HANDOFF_WORK)/$(1)/extract.log)
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/extract.log

# Scale the nominal extraction for each corner by the level's settings
$(HANDOFF_DIR)/$(1)/$(1).%.spef: $(HANDOFF_WORK)/$(1)/nominal.spef flow/handoff_spef.tcl
	mkdir -p $$(@D)
	$$(handoff_env_$(1)) tclsh flow/handoff_spef.tcl $$* $$< $$@

# Write the abstract and both netlists. At the top this also checks that the layout holds the
# partition's handed-off abstract, so that no view of the top pairs with another partition.
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(2)/final.odb \
    flow/handoff_abstract.tcl $$(handoff_needs_$(1))
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	$$(handoff_env_$(1)) HANDOFF_DB=$(2)/final.odb HANDOFF_PREFIX=$(HANDOFF_DIR)/$(1)/$(1) \
	  HANDOFF_BLOCK_LEFS="$$(handoff_blocks_$(1))" \
	  $$(call layout,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/$(1)/abstract.log)
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/abstract.log

# Take the driving cell out of the functional constraints, which the timing model would add to every arc
$(HANDOFF_WORK)/$(1)/view.sdc: constraints/$(1).func.sdc
	mkdir -p $$(@D)
	grep -v "set_driving_cell" $$< > $$@

# Write each corner's timing view in a session of its own, so that no other corner's delays mix in
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/final.odb $(HANDOFF_DIR)/$(1)/$(1).%.spef $(HANDOFF_WORK)/$(1)/view.sdc \
    $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff_view.tcl $$(handoff_needs_$(1))
	$$(handoff_env_$(1)) FLOW_SDC=$(HANDOFF_WORK)/$(1)/view.sdc FLOW_CORNERS=$$* HANDOFF_DB=$(2)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$$*.spef HANDOFF_VIEW=$$@ \
	  $$(call layout,flow/handoff_view.tcl,$(HANDOFF_WORK)/$(1)/view_$$*.log)
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/view_$$*.log

# Write each mode's constraints as read on the final database
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(2)/final.odb constraints/$(1).%.sdc flow/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef) $(HANDOFF_DIR)/$(1)/$(1).lef \
    $$(handoff_needs_$(1))
	$$(handoff_env_$(1)) FLOW_SDC=constraints/$(1).$$*.sdc FLOW_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DB=$(2)/final.odb \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/$(1)/$(1).$(corner).spef)" HANDOFF_SDC=$$@ \
	  $$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*.log)
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/sdc_$$*.log

# List the views with the command and database behind each
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call handoff_views,$(1)) flow/handoff_manifest.tcl
	tclsh flow/handoff_manifest.tcl $(1) $(HANDOFF_DIR)/$(1) $(2) $(HANDOFF_WORK)/$(1) \
	  "$$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- flow constraints || echo ', with local changes')" > $$@.new
	mv $$@.new $$@
	@echo "Wrote $$@"
endef

$(eval $(call handoff_level,$(ENGINE),$(ENGINE_DIR)))
$(eval $(call handoff_level,vdet,$(VDET_DIR)))

# Read the top's abstract and slow view back: place the block as a macro in a floorplan of its own
# and time a path into it and one out of it
handoff_readback: $(READBACK_DIR)/readback.log

$(READBACK_DIR)/readback.log: $(HANDOFF_DIR)/vdet/vdet.lef $(HANDOFF_DIR)/vdet/vdet_slow.lib flow/readback.tcl
	mkdir -p $(READBACK_DIR)
	READBACK_DIR=$(READBACK_DIR) READBACK_BLOCK=vdet READBACK_CLOCK=core_clk READBACK_PERIOD=8.417 \
	  READBACK_THREADS=$(HANDOFF_THREADS) READBACK_SITE=CoreSite READBACK_HORIZONTAL=Metal3 READBACK_VERTICAL=Metal4 \
	  READBACK_LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/vdet/vdet.lef" \
	  READBACK_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_DIR)/vdet/vdet_slow.lib" \
	  READBACK_RC=$(KIT_DIR)/setRC.tcl $(call layout,flow/readback.tcl,$@.new)
	mv $@.new $@
	grep -E "^Readback" $@

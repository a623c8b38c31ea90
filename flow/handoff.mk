# Hand-off views of the partition and the top, from their final databases

HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= build/h_work
READBACK_DIR     ?= build/h_readback
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift

# $(call handoff_libs,LEVEL): the Liberty views of every mode and corner
handoff_libs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).lib))

# The top reads the partition's views of the mode and corner that it writes, one corner a session
HANDOFF_ENGINE_VIEWS := $(call handoff_libs,$(ENGINE)) $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef
handoff_vdet_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(VDET_MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib) \
                    $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE)_$(3).lib

# $(call handoff_env_LEVEL,MODE): the flow's settings of the level, with the views of the mode
handoff_env_$(ENGINE) = $(engine_env) FLOW_THREADS=$(HANDOFF_THREADS)
handoff_env_vdet      = $(vdet_env) FLOW_THREADS=$(HANDOFF_THREADS) \
                        FLOW_LIBS="$(call handoff_vdet_libs,slow_1p08V_125C,slow_1p08V_125C,$(1)_slow)" \
                        FLOW_TYP_LIBS="$(call handoff_vdet_libs,typ_1p20V_25C,typ_1p20V_25C,$(1)_typ)" \
                        FLOW_FAST_LIBS="$(call handoff_vdet_libs,fast_1p32V_m40C,fast_1p32V_m55C,$(1)_fast)" \
                        FLOW_LEFS="$(VDET_CELL_LEFS) $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef"
handoff_needs_$(ENGINE) :=
handoff_needs_vdet      := $(HANDOFF_ENGINE_VIEWS)
handoff_blocks_$(ENGINE) :=
handoff_blocks_vdet      := $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) $(call handoff_libs,$(1))

.PHONY: handoff handoff_readback vdet_views views

# Liberty views and abstract of the top. The partition's are engine_views (flow/flow.mk).
vdet_views: $(call handoff_libs,vdet) $(HANDOFF_DIR)/vdet/vdet.lef

# Copy the built Liberty views and abstracts of both levels to the committed views/LEVEL
views: engine_views vdet_views spare_maps
	$(foreach level,$(ENGINE) vdet,mkdir -p views/$(level) && \
	  cp $(call handoff_libs,$(level)) $(HANDOFF_DIR)/$(level)/$(level).lef $(HANDOFF_DIR)/$(level)/$(level).spares.csv \
	    views/$(level)/ && ) true
	@ls -l views/*

handoff: $(HANDOFF_DIR)/$(ENGINE)/MANIFEST.txt $(HANDOFF_DIR)/vdet/MANIFEST.txt handoff_readback handoff_base \
         spare_maps

# The routed base databases of both levels, from which the next metal-only change starts, with their
# checksums. The spare maps lie beside each level's views.
HANDOFF_BASE := $(HANDOFF_DIR)/base
handoff_base_files := $(foreach level,$(ENGINE) vdet,$(foreach ext,odb def v spef gds,$(HANDOFF_BASE)/$(level)/final.$(ext)))

.PHONY: handoff_base
handoff_base: $(HANDOFF_BASE)/MD5SUMS.txt

$(HANDOFF_BASE)/$(ENGINE)/final.%: $(ENGINE_DIR)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE)/vdet/final.%: $(VDET_DIR)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE)/MD5SUMS.txt: $(handoff_base_files)
	cd $(HANDOFF_BASE) && md5sum $(patsubst $(HANDOFF_BASE)/%,%,$^) > MD5SUMS.txt
	cat $@

handoff handoff_readback: TOOL_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/% $(HANDOFF_WORK)/% $(READBACK_DIR)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# $(call handoff_view,LEVEL,FINAL,MODE,CORNER): one Liberty view, written in a session of its own so that
# no other corner's delays mix in
define handoff_view
$(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(4).lib: $(2)/final.odb $(HANDOFF_DIR)/$(1)/$(1).$(4).spef $(HANDOFF_WORK)/$(1)/view.$(3).sdc \
    $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff_view.tcl $$(handoff_needs_$(1))
	$$(call handoff_env_$(1),$(3)) FLOW_SDC=$(HANDOFF_WORK)/$(1)/view.$(3).sdc FLOW_CORNERS=$(4) HANDOFF_MODE=$(3) \
	  HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(4).spef HANDOFF_VIEW=$$@ \
	  $$(call layout,flow/handoff_view.tcl,$(HANDOFF_WORK)/$(1)/view_$(3)_$(4).log)
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/view_$(3)_$(4).log
endef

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
	$$(call handoff_env_$(1),func) HANDOFF_DB=$(2)/final.odb HANDOFF_NOMINAL_SPEF=$$@ \
	  $$(call layout,flow/handoff_extract.tcl,$(HANDOFF_WORK)/$(1)/extract.log)
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/extract.log

# Scale the nominal extraction for each corner by the level's settings
$(HANDOFF_DIR)/$(1)/$(1).%.spef: $(HANDOFF_WORK)/$(1)/nominal.spef flow/handoff_spef.tcl
	mkdir -p $$(@D)
	$$(call handoff_env_$(1),func) tclsh flow/handoff_spef.tcl $$* $$< $$@

# Write the abstract and both netlists. At the top this also checks that the layout holds the
# partition's handed-off abstract, so that no view of the top pairs with another partition.
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(2)/final.odb \
    flow/handoff_abstract.tcl $$(handoff_needs_$(1))
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	$$(call handoff_env_$(1),func) HANDOFF_DB=$(2)/final.odb HANDOFF_PREFIX=$(HANDOFF_DIR)/$(1)/$(1) \
	  HANDOFF_BLOCK_LEFS="$$(handoff_blocks_$(1))" \
	  $$(call layout,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/$(1)/abstract.log)
	sed -i -e '1{/^#/d}' $(HANDOFF_DIR)/$(1)/$(1).lef
	sed -i -e '1i # Generated by flow/handoff_abstract.tcl (make handoff): $(1), abstract of the final layout' \
	  $(HANDOFF_DIR)/$(1)/$(1).lef
	grep -E "^Handoff" $(HANDOFF_WORK)/$(1)/abstract.log

# Take the driving cell out of each mode's constraints, which the timing model would add to every arc
$(HANDOFF_WORK)/$(1)/view.%.sdc: constraints/$(1).%.sdc
	mkdir -p $$(@D)
	grep -v "set_driving_cell" $$< > $$@

# Write each mode's constraints as read on the final database
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(2)/final.odb constraints/$(1).%.sdc flow/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef) $(HANDOFF_DIR)/$(1)/$(1).lef \
    $$(handoff_needs_$(1))
	$$(call handoff_env_$(1),$$*) FLOW_SDC=constraints/$(1).$$*.sdc FLOW_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DB=$(2)/final.odb \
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
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(ENGINE),$(ENGINE_DIR),$(mode),$(corner)))\
  $(eval $(call handoff_view,vdet,$(VDET_DIR),$(mode),$(corner)))))

# Read the top's abstract and functional views back at the slow and fast corners: place the block as a
# macro in a floorplan of its own and time a path into it and one out of it
readback_cells_slow := slow_1p08V_125C
readback_cells_fast := fast_1p32V_m40C

handoff_readback: $(READBACK_DIR)/readback_slow.log $(READBACK_DIR)/readback_fast.log

$(READBACK_DIR)/readback_%.log: $(HANDOFF_DIR)/vdet/vdet.lef $(HANDOFF_DIR)/vdet/vdet_func_%.lib flow/readback.tcl
	mkdir -p $(READBACK_DIR)/$*
	READBACK_DIR=$(READBACK_DIR)/$* READBACK_BLOCK=vdet READBACK_CLOCK=core_clk READBACK_PERIOD=8.417 \
	  READBACK_THREADS=$(HANDOFF_THREADS) READBACK_SITE=CoreSite READBACK_HORIZONTAL=Metal3 READBACK_VERTICAL=Metal4 \
	  READBACK_LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/vdet/vdet.lef" \
	  READBACK_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_$(readback_cells_$*).lib $(HANDOFF_DIR)/vdet/vdet_func_$*.lib" \
	  READBACK_VIEW=$(HANDOFF_DIR)/vdet/vdet_func_$*.lib \
	  READBACK_RC=$(KIT_DIR)/setRC.tcl $(call layout,flow/readback.tcl,$@.new)
	mv $@.new $@
	grep -E "^Readback" $@

# Compare the top timed with the partition's views, as its sign-off times it, with the top timed flat,
# pin by pin across the partition's boundary, from the parasitics of both levels' sign-off runs
COMPARE_DIR           ?= build/compare
COMPARE_TOP_RUN       ?= build/signoff/vdet
COMPARE_PARTITION_RUN ?= build/signoff/vdet_engine
COMPARE_VIEW_DIR      ?= $(ENGINE_VIEW_DIR)
COMPARE_CORNERS       := slow fast
COMPARE_TOLERANCE     ?= 0.06
compare_spef_slow     := slow_1p08V_125C
compare_spef_fast     := fast_1p32V_m40C

# Sign-off times both of the top's modes with the functional views. Shift mode is also timed with the
# shift views, to show what that leaves out.
compare_sides_func  := flat func
compare_sides_shift := flat func shift
COMPARE_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(COMPARE_CORNERS),\
                    $(foreach side,$(compare_sides_$(mode)),$(COMPARE_DIR)/$(mode).$(corner).$(side).tsv)))

.PHONY: compare_views

compare_views: $(COMPARE_TABLES) flow/compare_views.py
	python3 flow/compare_views.py --tables $(COMPARE_DIR) --tolerance $(COMPARE_TOLERANCE) \
	  --bounded core_rst_n --summary $(COMPARE_DIR)/summary.txt

$(COMPARE_DIR)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# $(call compare_side,MODE,CORNER,SIDE): one session, flat or with the partition's views of SIDE. The
# session with the functional views writes the constraints as read, and the flat session reads them.
compare_sdc = $(if $(filter flat,$(3)),$(COMPARE_DIR)/$(1).$(2).sdc,constraints/vdet.$(1).sdc)

define compare_side
$(COMPARE_DIR)/$(1).$(2).$(3).tsv $(if $(filter func,$(3)),$(COMPARE_DIR)/$(1).$(2).sdc) &: \
    $(COMPARE_TOP_RUN)/layout/final.v $(COMPARE_TOP_RUN)/parasitics/$(compare_spef_$(2)).spef \
    $(if $(filter flat,$(3)),$(COMPARE_PARTITION_RUN)/layout/final.v $(COMPARE_PARTITION_RUN)/parasitics/$(compare_spef_$(2)).spef,\
    $(COMPARE_VIEW_DIR)/$(ENGINE)_$(3)_$(2).lib) $(call compare_sdc,$(1),$(2),$(3)) flow/compare_views.tcl
	mkdir -p $(COMPARE_DIR)
	COMPARE_SIDE=$(3) COMPARE_MODE=$(1) COMPARE_CORNER=$(2) COMPARE_TABLE=$(COMPARE_DIR)/$(1).$(2).$(3).tsv \
	  COMPARE_THREADS=$(HANDOFF_THREADS) COMPARE_SDC=$(call compare_sdc,$(1),$(2),$(3)) \
	  $(if $(filter func,$(3)),COMPARE_WRITE_SDC=$(COMPARE_DIR)/$(1).$(2).sdc) \
	  COMPARE_TOP_NETLIST=$(COMPARE_TOP_RUN)/layout/final.v \
	  COMPARE_TOP_SPEF=$(COMPARE_TOP_RUN)/parasitics/$(compare_spef_$(2)).spef \
	  COMPARE_PARTITION_NETLIST=$(COMPARE_PARTITION_RUN)/layout/final.v \
	  COMPARE_PARTITION_SPEF=$(COMPARE_PARTITION_RUN)/parasitics/$(compare_spef_$(2)).spef \
	  $(if $(filter flat,$(3)),,COMPARE_VIEW=$(COMPARE_VIEW_DIR)/$(ENGINE)_$(3)_$(2).lib) \
	  $$(call layout,flow/compare_views.tcl,$(COMPARE_DIR)/$(1).$(2).$(3).log)
	grep -E "^Compare" $(COMPARE_DIR)/$(1).$(2).$(3).log
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(COMPARE_CORNERS),$(foreach side,$(compare_sides_$(mode)),\
  $(eval $(call compare_side,$(mode),$(corner),$(side))))))

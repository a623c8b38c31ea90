# Layout of the engine partition, to a signed-off GDS

ENGINE           ?= vdet_engine
ENGINE_DIR       ?= build/$(ENGINE)
ENGINE_SETTINGS  ?= flow/engine/settings.tcl
ENGINE_JSON      ?= designs/$(ENGINE).json
ENGINE_SDC       ?= $(firstword $(wildcard constraints/$(ENGINE).func.sdc) build/f1/$(ENGINE).sdc)
ENGINE_RTL       ?= $(if $(wildcard $(ENGINE_JSON)),\
                      $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_JSON)),\
                      $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/kit/ihp/*.sv)) $(sort $(wildcard rtl/vdet_engine/*.sv)))

KIT_DIR          ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_DIR         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
ENGINE_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Views of each corner. The memories' Liberty is the kit's own, because the flow platform's copy of the
# 512x64 memory gives its outputs a load limit of 6.4e-14 pF, which no driver meets.
engine_libs       = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(ENGINE_MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
ENGINE_LIBS      := $(call engine_libs,slow_1p08V_125C,slow_1p08V_125C)
ENGINE_TYP_LIBS  := $(call engine_libs,typ_1p20V_25C,typ_1p20V_25C)
ENGINE_FAST_LIBS := $(call engine_libs,fast_1p32V_m40C,fast_1p32V_m55C)
ENGINE_LEFS      := $(KIT_DIR)/lef/sg13g2_tech.lef \
                    $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                    $(KIT_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                    $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
ENGINE_GDS       := $(CELL_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(ENGINE_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
ENGINE_DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
                    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Timing views of each mode and corner and the abstract: those of the hand-off (flow/handoff.mk), which
# the top's flow and sign-off read too
HANDOFF_DIR      ?= build/handoff
ENGINE_VIEW_DIR  ?= $(HANDOFF_DIR)/$(ENGINE)

# The memories' layouts hold empty placeholder cells
ENGINE_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_.*

ENGINE_STAGES    := 1_floorplan 2_scan 3_pdn 4_gpl 4_spares 5_stitch 6_gpl_again 7_resize 8_dpl \
                    9_cts 10_repair 11_grt 12_drt 13_fill 14_eco 15_eco_shift
ENGINE_LAST      := 15_eco_shift

engine_env = FLOW_SETTINGS=$(ENGINE_SETTINGS) FLOW_RESULTS=$(ENGINE_DIR) FLOW_NETLIST=$(ENGINE_DIR)/synth.v \
             FLOW_SDC=$(ENGINE_SDC) FLOW_THREADS=$(TOOL_THREADS) FLOW_RTL="$(ENGINE_RTL)" \
             FLOW_LIBS="$(ENGINE_LIBS)" FLOW_FAST_LIBS="$(ENGINE_FAST_LIBS)" FLOW_TYP_LIBS="$(ENGINE_TYP_LIBS)" \
             FLOW_LEFS="$(ENGINE_LEFS)" FLOW_HOOKS=$(LAYOUT_HOOKS)

# The settings that a stage's stamp holds. The thread count is left out, as it changes no result.
engine_stamped = $(filter-out FLOW_THREADS=%,$(engine_env))

.PHONY: engine_guide_picture engine_synth engine_floorplan engine_place engine_cts engine_route engine_final engine_gds engine_views \
        engine_density \
        engine_timing engine_ir engine_abstract engine_picture engine_check engine_slack engine_signoff \
        engine_stamp_check

engine_synth: $(ENGINE_DIR)/synth.v
engine_floorplan: $(ENGINE_DIR)/1_floorplan.odb
engine_place: $(ENGINE_DIR)/8_dpl.odb
engine_cts: $(ENGINE_DIR)/10_repair.odb
engine_route: $(ENGINE_DIR)/12_drt.odb
engine_final: $(ENGINE_DIR)/final.odb
engine_gds: $(ENGINE_DIR)/final.gds
engine_views: $(foreach mode,func shift,$(foreach corner,slow typ fast,$(ENGINE_VIEW_DIR)/$(ENGINE)_$(mode)_$(corner).lib)) \
              $(ENGINE_VIEW_DIR)/$(ENGINE).lef
engine_timing: $(ENGINE_DIR)/reports/8_dpl.timing.txt
engine_ir: $(ENGINE_DIR)/8_dpl.ir.log
engine_abstract: $(ENGINE_DIR)/$(ENGINE).lef
engine_picture: $(ENGINE_DIR)/reports/8_dpl.png $(ENGINE_DIR)/reports/final.png

# Content stamps. A rule reruns when the sums of its inputs change, not when a file is only touched.
# The stamp is checked on every call and replaced only when it differs.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
@mkdir -p $(dir $(1))
@{ md5sum $(2); echo '$(3)' | md5sum; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
endef

engine_stamp_check:

ENGINE_STAMPS := $(ENGINE_DIR)/stamps

# Synthesis
$(ENGINE_STAMPS)/synth.sum: $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_LIBS) $(ENGINE_LEFS) tools/synth.tcl flow/cell_counts.py engine_stamp_check
	$(call content_stamp,$@,$(filter-out engine_stamp_check,$^),$(ENGINE_DONT_USE))

$(ENGINE_DIR)/synth.v: $(ENGINE_STAMPS)/synth.sum
	mkdir -p $(ENGINE_DIR)/reports
	export SYNTH_TOP=$(ENGINE) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ENGINE_DIR)/reports SYNTH_SDC=$(ENGINE_SDC) \
	  SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(ENGINE_LIBS)" SYNTH_LEFS="$(ENGINE_LEFS)" \
	  SYNTH_DONT_USE="$(ENGINE_DONT_USE)" SYNTH_FILES="$(ENGINE_RTL)" SYNTH_RESET=core_rst_n; \
	$(call synthesize,$(ENGINE_DIR)/synth.log)
	python3 flow/cell_counts.py $@ $(ENGINE_DIR)/reports/synth_counts.txt $(ENGINE_LIBS)

# Layout stages, each from the database of the one before. The stages after the tree time the slow
# and fast corners together.
# $(call engine_stage,STAGE,INPUT,SCRIPT,CORNERS)
ENGINE_COMMON := flow/load.tcl $(ENGINE_SETTINGS) $(LAYOUT_HOOKS)

define engine_stage
$(ENGINE_STAMPS)/$(1).sum: $(2) $(3) $(ENGINE_COMMON) engine_stamp_check
	$$(call content_stamp,$$@,$$(filter-out engine_stamp_check,$$^),$$(engine_stamped) $(4))

$(ENGINE_DIR)/$(1).odb: $(ENGINE_STAMPS)/$(1).sum
	@echo "Stage $(1)"
	$$(engine_env) FLOW_CORNERS="$(4)" $$(call layout,$(3),$(ENGINE_DIR)/$(1).log)
endef

$(eval $(call engine_stage,1_floorplan,$(ENGINE_DIR)/synth.v,flow/floorplan.tcl,))
$(eval $(call engine_stage,2_scan,$(ENGINE_DIR)/1_floorplan.odb,flow/scan_swap.tcl,))
$(eval $(call engine_stage,3_pdn,$(ENGINE_DIR)/2_scan.odb,flow/pdn.tcl,))
$(eval $(call engine_stage,4_gpl,$(ENGINE_DIR)/3_pdn.odb,flow/global_place.tcl,))
$(eval $(call engine_stage,4_spares,$(ENGINE_DIR)/4_gpl.odb,flow/spares.tcl,))
$(eval $(call engine_stage,5_stitch,$(ENGINE_DIR)/4_spares.odb,flow/scan_stitch.tcl,))
$(eval $(call engine_stage,6_gpl_again,$(ENGINE_DIR)/5_stitch.odb,flow/place_again.tcl,))
$(eval $(call engine_stage,7_resize,$(ENGINE_DIR)/6_gpl_again.odb,flow/resize.tcl,))
$(eval $(call engine_stage,8_dpl,$(ENGINE_DIR)/7_resize.odb,flow/detail_place.tcl,))
$(eval $(call engine_stage,9_cts,$(ENGINE_DIR)/8_dpl.odb flow/memory_clocks.tcl,flow/cts.tcl,))
$(eval $(call engine_stage,10_repair,$(ENGINE_DIR)/9_cts.odb,flow/cts_repair.tcl,slow fast))
$(eval $(call engine_stage,11_grt,$(ENGINE_DIR)/10_repair.odb,flow/global_route.tcl,slow fast))
$(eval $(call engine_stage,12_drt,$(ENGINE_DIR)/11_grt.odb,flow/detail_route.tcl,slow fast))
$(eval $(call engine_stage,13_fill,$(ENGINE_DIR)/12_drt.odb,flow/fill.tcl,slow fast))
$(eval $(call engine_stage,14_eco,$(ENGINE_DIR)/13_fill.odb,flow/eco.tcl,slow fast))

# Hold in the shift mode at its fast and typical corners, on the routed wires
$(ENGINE_STAMPS)/15_eco_shift.sum: $(ENGINE_DIR)/14_eco.odb flow/eco_signoff.tcl constraints/$(ENGINE).shift.sdc \
                                   $(ENGINE_COMMON) engine_stamp_check
	$(call content_stamp,$@,$(filter-out engine_stamp_check,$^),$(engine_stamped) fast typ)

$(ENGINE_DIR)/15_eco_shift.odb: $(ENGINE_STAMPS)/15_eco_shift.sum
	@echo "Stage 15_eco_shift"
	$(engine_env) FLOW_SDC=constraints/$(ENGINE).shift.sdc FLOW_CORNERS="fast typ" FLOW_ECO_STEP=shift \
	  FLOW_ECO_INPUT=14_eco FLOW_ECO_OUTPUT=15_eco_shift $(call layout,flow/eco_signoff.tcl,$(ENGINE_DIR)/15_eco_shift.log)
	grep -E "^(Routed|Shift hold|Nets routed again|Repaired)" $(ENGINE_DIR)/15_eco_shift.log

# Final database, DEF and netlist, written before extraction, and the extracted timing
$(ENGINE_STAMPS)/final.sum: $(ENGINE_DIR)/$(ENGINE_LAST).odb flow/final.tcl $(ENGINE_COMMON) engine_stamp_check
	$(call content_stamp,$@,$(filter-out engine_stamp_check,$^),$(engine_stamped))

$(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef &: $(ENGINE_STAMPS)/final.sum
	$(engine_env) FLOW_CORNERS="slow fast" FLOW_FINAL_STAGE=$(ENGINE_LAST) $(call layout,flow/final.tcl,$(ENGINE_DIR)/final.log)
	cat $(ENGINE_DIR)/reports/final.timing.txt

# GDS of the final layout with the kit's cell and memory layouts, then its fill. TopMetal2 is left to
# the top, whose supply straps cross the partition on that layer.
ENGINE_FILL_LAYERS := Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1

$(ENGINE_STAMPS)/gds.sum: $(ENGINE_DIR)/final.def $(ENGINE_LEFS) $(ENGINE_GDS) flow/merge_gds.py flow/fill_gds.py engine_stamp_check
	$(call content_stamp,$@,$(filter-out engine_stamp_check,$^),$(KIT_DIR) $(ENGINE_FILL_LAYERS))

$(ENGINE_DIR)/final.gds: $(ENGINE_STAMPS)/gds.sum
	python3 flow/merge_gds.py --def $(ENGINE_DIR)/final.def --tech $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map \
	  --lef $(ENGINE_LEFS) --gds $(ENGINE_GDS) --allow-empty '$(ENGINE_GDS_EMPTY)' --out $(ENGINE_DIR)/unfilled.gds \
	  > $(ENGINE_DIR)/gds.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/gds.log; exit 1; }
	tail -n 1 $(ENGINE_DIR)/gds.log
	python3 flow/fill_gds.py --gds $(ENGINE_DIR)/unfilled.gds --lef $(ENGINE_LEFS) --layers $(ENGINE_FILL_LAYERS) \
	  --out $@ > $(ENGINE_DIR)/fill.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/fill.log; exit 1; }
	grep -E "^(Fill|Wrote)" $(ENGINE_DIR)/fill.log

# Densities of the filled GDS by the kit's density deck
DENSITY_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_THREADS ?= 4

engine_density: $(ENGINE_DIR)/final.gds
	mkdir -p $(ENGINE_DIR)/reports
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $<) -rd topcell=$(ENGINE) -rd threads=$(DENSITY_THREADS) \
	  -rd report=$(abspath $(ENGINE_DIR)/reports/density.lyrdb) -rd log=$(abspath $(ENGINE_DIR)/density.log) > /dev/null
	grep -E "Density %" $(ENGINE_DIR)/density.log

# Abstract for the top level, with the antenna values of every signal pin checked against the routed DEF
ENGINE_ANTENNA := flow/antenna_values.tcl flow/antenna_exceptions.txt flow/check_abstract_antennas.py

$(ENGINE_STAMPS)/abstract.sum: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.def flow/abstract.tcl $(ENGINE_ANTENNA) \
                               $(ENGINE_COMMON) engine_stamp_check
	$(call content_stamp,$@,$(filter-out engine_stamp_check,$^),$(engine_stamped))

$(ENGINE_DIR)/$(ENGINE).lef: $(ENGINE_STAMPS)/abstract.sum
	$(engine_env) FLOW_ABSTRACT_STAGE=final $(call layout,flow/abstract.tcl,$(ENGINE_DIR)/abstract.log)
	grep -E "^Antenna values" $(ENGINE_DIR)/abstract.log
	python3 flow/check_abstract_antennas.py --abstract $@ --def $(ENGINE_DIR)/final.def --level $(ENGINE) \
	  --lefs $(ENGINE_LEFS) || { rm -f $@; exit 1; }

# Reports and pictures
$(ENGINE_DIR)/reports/8_dpl.timing.txt: $(ENGINE_DIR)/8_dpl.odb flow/report_timing.tcl $(ENGINE_COMMON)
	$(engine_env) FLOW_REPORT_STAGE=8_dpl $(call layout,flow/report_timing.tcl,$(ENGINE_DIR)/8_dpl.timing.log)
	cat $@

$(ENGINE_DIR)/8_dpl.ir.log: $(ENGINE_DIR)/8_dpl.odb flow/report_ir.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/report_ir.tcl,$@)
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $@

$(ENGINE_DIR)/reports/%.png: $(ENGINE_DIR)/%.def flow/picture.tcl
	$(engine_env) FLOW_PICTURE_STAGE=$* $(call picture,flow/picture.tcl,$(ENGINE_DIR)/picture_$*.log)

# Floorplan and scan check, of the placed partition unless another database is named
ENGINE_CHECK_DB ?= $(ENGINE_DIR)/8_dpl.odb

engine_check: $(ENGINE_CHECK_DB)
	$(engine_env) FLOW_CHECK_DB=$(ENGINE_CHECK_DB) $(call layout,flow/check_floorplan.tcl,$(ENGINE_DIR)/check_floorplan.log)
	grep -E "^(PASS|FAIL|CHECK)" $(ENGINE_DIR)/check_floorplan.log

# Sign-off of timing and electrical rules between layouts, and of every check once the layout is closed
ENGINE_SIGNOFF ?= signoff/$(ENGINE).toml

engine_slack: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.gds
	$(SIGNOFF) run $(ENGINE_SIGNOFF) --only slack,electrical --out build/signoff/eng.slack

engine_signoff: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.gds $(ENGINE_DIR)/$(ENGINE).lef engine_views
	$(SIGNOFF) run $(ENGINE_SIGNOFF) --out build/signoff/$(ENGINE)

# The guide's small picture of the routed partition, marked with its source
$(ENGINE_DIR)/reports/final.small.png: $(ENGINE_DIR)/final.def flow/picture.tcl
	$(engine_env) FLOW_PICTURE_STAGE=final FLOW_PICTURE_RESOLUTION=3.0 \
	  $(call picture,flow/picture.tcl,$(ENGINE_DIR)/picture_small.log)

engine_guide_picture: $(ENGINE_DIR)/reports/final.small.png flow/vdet/stamp_png.py
	python3 flow/vdet/stamp_png.py $< doc/images/vdet_engine_final.png \
	  "Generated by flow/picture.tcl from the routed partition (final.def); refresh with make engine_guide_picture"

# Memory clock check of the tree stage, on small netlists. The gated and untraced cases must stop it.
CLOCK_TEST_DIR := build/clock_tree_test
CLOCK_CASES    := ungated:pass gated:stop untraced:stop

.PHONY: memory_clock_test

memory_clock_test: TOOL_THREADS = 1
memory_clock_test: tests/clock_tree/check.tcl tests/clock_tree/memories.v flow/memory_clocks.tcl
	mkdir -p $(CLOCK_TEST_DIR)
	@for item in $(CLOCK_CASES); do \
	  name=$${item%%:*}; \
	  echo "Memory clock case $$name, expected to $${item##*:}"; \
	  CLOCK_CASE=$$name CLOCK_EXPECT=$${item##*:} $(call layout,$<,$(CLOCK_TEST_DIR)/$$name.log); \
	  grep -E "^(PASS|FAIL|  )" $(CLOCK_TEST_DIR)/$$name.log; \
	done

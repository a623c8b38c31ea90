# Layout of the top level, to a placed database

VDET_DIR        ?= build/vdet
VDET_SETTINGS   ?= flow/vdet/settings.tcl
VDET_JSON       ?= design.json
VDET_SDC        ?= constraints/vdet.func.sdc
VDET_THREADS    ?= 12
VDET_RTL        ?= $(if $(wildcard $(VDET_JSON)),\
                     $(filter-out rtl/vdet_engine/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VDET_JSON))),\
                     $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/kit/ihp/*.sv)) $(sort $(wildcard rtl/vdet/*.sv)))

# The partition as a hard macro: its abstract and, once written, its functional timing views. The top
# reads the same views as the hand-off (ENGINE_VIEW_DIR, flow/flow.mk).
ENGINE_DIR      ?= build/vdet_engine
ENGINE_RTL_TOP  ?= rtl/vdet_engine/vdet_engine.sv
ENGINE_LEF      ?= $(ENGINE_DIR)/vdet_engine.lef
ENGINE_LIB      ?= $(wildcard $(ENGINE_VIEW_DIR)/vdet_engine_func_slow.lib)
ENGINE_VIEW_SDC ?= constraints/vdet_engine.func.sdc

KIT_DIR         ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VDET_CELL_LIBS  := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
VDET_CELL_LEFS  := $(KIT_DIR)/lef/sg13g2_tech.lef \
                   $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                   $(KIT_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                   $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
VDET_MACROS     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
VDET_GDS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach macro,$(VDET_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(ENGINE_DIR)/final.gds
ENGINE_VIEW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ENGINE_VIEW_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef \
                    $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                    $(KIT_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                    $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
VDET_DONT_USE   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
                   sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# The layout reads the partition's own view where there is one, else the one made here from its placement
VDET_ENGINE_LIB  = $(or $(ENGINE_LIB),$(VDET_DIR)/engine/vdet_engine_slow.lib)
VDET_LIBS        = $(VDET_CELL_LIBS) $(VDET_ENGINE_LIB)
VDET_LEFS        = $(VDET_CELL_LEFS) $(ENGINE_LEF)

# Views of the fast and typical corners, for the stages after the tree
vdet_corner_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(VDET_MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib) \
                   $(ENGINE_VIEW_DIR)/vdet_engine_func_$(3).lib
VDET_FAST_LIBS   = $(call vdet_corner_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)
VDET_TYP_LIBS    = $(call vdet_corner_libs,typ_1p20V_25C,typ_1p20V_25C,typ)

vdet_env = FLOW_SETTINGS=$(VDET_SETTINGS) FLOW_RESULTS=$(VDET_DIR) FLOW_NETLIST=$(VDET_DIR)/synth.v \
           FLOW_SDC=$(VDET_SDC) FLOW_THREADS=$(VDET_THREADS) FLOW_RTL="$(VDET_RTL)" \
           FLOW_LIBS="$(VDET_LIBS)" FLOW_FAST_LIBS="$(VDET_FAST_LIBS)" FLOW_TYP_LIBS="$(VDET_TYP_LIBS)" \
           FLOW_LEFS="$(VDET_LEFS)" FLOW_HOOKS=$(LAYOUT_HOOKS)

# Every run of the top takes the top's thread count
$(VDET_DIR)/% vdet_check: TOOL_THREADS = $(VDET_THREADS)

.PHONY: vdet_synth vdet_floorplan vdet_place vdet_timing vdet_cut vdet_picture vdet_guide_picture vdet_check \
        vdet_engine_view vdet_cts vdet_route vdet_final vdet_gds vdet_slack vdet_density

vdet_synth: $(VDET_DIR)/synth.v
vdet_floorplan: $(VDET_DIR)/1_floorplan.odb
vdet_place: $(VDET_DIR)/8_dpl.odb
vdet_timing: $(VDET_DIR)/reports/8_dpl.timing.txt
vdet_cut: $(VDET_DIR)/reports/cut_8_dpl.txt
vdet_picture: $(VDET_DIR)/reports/8_dpl.png
vdet_engine_view: $(VDET_DIR)/engine/vdet_engine_slow.lib
vdet_cts: $(VDET_DIR)/10_repair.odb
vdet_route: $(VDET_DIR)/12_drt.odb
vdet_final: $(VDET_DIR)/final.odb
vdet_gds: $(VDET_DIR)/final.gds $(VDET_DIR)/reports/final.png

# Black box of the partition, for synthesis without its timing view
$(VDET_DIR)/vdet_engine_stub.sv: $(ENGINE_RTL_TOP) flow/vdet/engine_stub.py
	mkdir -p $(VDET_DIR)
	python3 flow/vdet/engine_stub.py vdet_engine $(ENGINE_RTL_TOP) $@

# Timing view of the placed partition, for as long as the partition has none of its own
$(VDET_DIR)/engine/vdet_engine_slow.lib: $(ENGINE_DIR)/8_dpl.odb $(ENGINE_VIEW_SDC) flow/vdet/engine_view.tcl
	mkdir -p $(VDET_DIR)/engine
	grep -v "set_driving_cell" $(ENGINE_VIEW_SDC) > $(VDET_DIR)/engine/vdet_engine.view.sdc
	FLOW_ENGINE_DB=$(ENGINE_DIR)/8_dpl.odb FLOW_ENGINE_SDC=$(VDET_DIR)/engine/vdet_engine.view.sdc \
	  FLOW_ENGINE_LIBS="$(ENGINE_VIEW_LIBS)" FLOW_ENGINE_LEFS="$(ENGINE_VIEW_LEFS)" FLOW_ENGINE_VIEW=$@ \
	  $(vdet_env) $(call layout,flow/vdet/engine_view.tcl,$(VDET_DIR)/engine/view.log)

# Layout stages, each from the database of the one before
VDET_COMMON := flow/load.tcl $(VDET_SETTINGS) $(LAYOUT_HOOKS)

$(VDET_DIR)/1_floorplan.odb: $(VDET_DIR)/synth.v $(ENGINE_LEF) $(VDET_ENGINE_LIB) flow/vdet/floorplan.tcl flow/vdet/cut.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/floorplan.tcl,$(VDET_DIR)/1_floorplan.log)
	grep -E "^(Die|Spine|Engine|Cut|Utilization)" $(VDET_DIR)/1_floorplan.log

$(VDET_DIR)/2_scan.odb: $(VDET_DIR)/1_floorplan.odb flow/scan_swap.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/scan_swap.tcl,$(VDET_DIR)/2_scan.log)

$(VDET_DIR)/3_pdn.odb: $(VDET_DIR)/2_scan.odb flow/vdet/pdn.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/pdn.tcl,$(VDET_DIR)/3_pdn.log)

$(VDET_DIR)/4_gpl.odb: $(VDET_DIR)/3_pdn.odb flow/vdet/global_place.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/global_place.tcl,$(VDET_DIR)/4_gpl.log)

$(VDET_DIR)/4_spares.odb: $(VDET_DIR)/4_gpl.odb flow/spares.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/spares.tcl,$(VDET_DIR)/4_spares.log)
	grep -E "^(Spare|Slot|Grid|Extra|Outer|No place)" $(VDET_DIR)/4_spares.log

$(VDET_DIR)/5_stitch.odb: $(VDET_DIR)/4_spares.odb flow/scan_stitch.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/scan_stitch.tcl,$(VDET_DIR)/5_stitch.log)

$(VDET_DIR)/6_gpl_again.odb: $(VDET_DIR)/5_stitch.odb flow/vdet/place_again.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/place_again.tcl,$(VDET_DIR)/6_gpl_again.log)

$(VDET_DIR)/7_resize.odb: $(VDET_DIR)/6_gpl_again.odb flow/vdet/resize.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/resize.tcl,$(VDET_DIR)/7_resize.log)

$(VDET_DIR)/8_dpl.odb: $(VDET_DIR)/7_resize.odb flow/detail_place.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/detail_place.tcl,$(VDET_DIR)/8_dpl.log)

# Clock tree and repair at the slow and fast corners
$(VDET_DIR)/9_cts.odb: $(VDET_DIR)/8_dpl.odb flow/cts.tcl flow/memory_clocks.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/cts.tcl,$(VDET_DIR)/9_cts.log)
	grep -E "^(Memory clock|Gated clocks|Widest)" $(VDET_DIR)/9_cts.log

$(VDET_DIR)/9_balance.odb: $(VDET_DIR)/9_cts.odb flow/vdet/balance_clocks.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/balance_clocks.tcl,$(VDET_DIR)/9_balance.log)
	grep -E "^(Mean clock arrival|Delay cells)" $(VDET_DIR)/9_balance.log

$(VDET_DIR)/10_repair.odb: $(VDET_DIR)/9_balance.odb flow/cts_repair.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" FLOW_INPUT_STAGE=9_balance $(call layout,flow/cts_repair.tcl,$(VDET_DIR)/10_repair.log)
	grep -E "^(Before|After) repair" $(VDET_DIR)/10_repair.log

# The top after its tree and repair, with wires estimated from the placement, in the form of a sign-off
# run's folder, so that flat timing and the views check read the boundary before routing
VDET_PLACED_DIR := $(VDET_DIR)/placed

$(VDET_PLACED_DIR)/layout/final.v: $(VDET_DIR)/10_repair.odb flow/placed_parasitics.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" FLOW_PLACED_STAGE=10_repair FLOW_PLACED_DIR=$(VDET_PLACED_DIR) \
	  $(call layout,flow/placed_parasitics.tcl,$(VDET_DIR)/placed.log)
	grep -E "^(Wrote|Placed)" $(VDET_DIR)/placed.log

# Both readings run, and the target fails at the end if either did. The removal checks from pix_rst_n
# in shift mode are padded only after routing (15_eco_shift), so flat timing lists them apart here and
# leaves them out of its verdict. The final layouts' flat timing still judges them.
VDET_PLACED_APART = shift hold pix_rst_n

.PHONY: vdet_placed_checks
vdet_placed_checks: $(VDET_PLACED_DIR)/layout/final.v
	@failed=0; \
	$(MAKE) flat_timing FLAT_TOP_RUN=$(VDET_PLACED_DIR) FLAT_DIR=build/flat_placed FLAT_APART="$(VDET_PLACED_APART)" \
	  || failed=$$((failed + 1)); \
	$(MAKE) compare_views COMPARE_TOP_RUN=$(VDET_PLACED_DIR) COMPARE_DIR=build/compare_placed || failed=$$((failed + 1)); \
	echo "Placed readings: $$failed of 2 failed, set apart from flat timing: $(VDET_PLACED_APART)"; \
	test $$failed -eq 0

# Diodes at the engines' pins, then global and detailed route, fill and the repair on extracted wires
$(VDET_DIR)/10_diodes.odb: $(VDET_DIR)/10_repair.odb flow/vdet/engine_diodes.tcl $(VDET_COMMON)
	$(vdet_env) $(call layout,flow/vdet/engine_diodes.tcl,$(VDET_DIR)/10_diodes.log)
	grep -E "^Engine diodes" $(VDET_DIR)/10_diodes.log

$(VDET_DIR)/11_grt.odb: $(VDET_DIR)/10_diodes.odb flow/global_route.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" FLOW_INPUT_STAGE=10_diodes $(call layout,flow/global_route.tcl,$(VDET_DIR)/11_grt.log)
	grep -E "^(Input port diodes|Global route|After repair)" $(VDET_DIR)/11_grt.log

$(VDET_DIR)/12_drt.odb: $(VDET_DIR)/11_grt.odb flow/detail_route.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" $(call layout,flow/detail_route.tcl,$(VDET_DIR)/12_drt.log)

$(VDET_DIR)/13_fill.odb: $(VDET_DIR)/12_drt.odb flow/fill.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" $(call layout,flow/fill.tcl,$(VDET_DIR)/13_fill.log)

$(VDET_DIR)/14_eco.odb: $(VDET_DIR)/13_fill.odb flow/eco.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" $(call layout,flow/eco.tcl,$(VDET_DIR)/14_eco.log)
	grep -E "^(Routed|Nets routed again|Nothing to repair)" $(VDET_DIR)/14_eco.log

# Sign-off repairs: hold in the shift mode at its fast and typical corners, then the memory pins
$(VDET_DIR)/15_eco_shift.odb: $(VDET_DIR)/14_eco.odb flow/eco_signoff.tcl constraints/vdet.shift.sdc $(VDET_COMMON)
	$(vdet_env) FLOW_SDC=constraints/vdet.shift.sdc FLOW_CORNERS="fast typ" FLOW_ECO_STEP=shift FLOW_ECO_INPUT=14_eco \
	  FLOW_ECO_OUTPUT=15_eco_shift $(call layout,flow/eco_signoff.tcl,$(VDET_DIR)/15_eco_shift.log)
	grep -E "^(Routed|Shift hold|Nets routed again|Repaired)" $(VDET_DIR)/15_eco_shift.log

$(VDET_DIR)/16_eco_pins.odb: $(VDET_DIR)/15_eco_shift.odb flow/eco_signoff.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" FLOW_ECO_STEP=pins FLOW_ECO_INPUT=15_eco_shift \
	  FLOW_ECO_OUTPUT=16_eco_pins $(call layout,flow/eco_signoff.tcl,$(VDET_DIR)/16_eco_pins.log)
	grep -E "^(Routed|Read|Pin|Hold|Nets routed again|Repaired)" $(VDET_DIR)/16_eco_pins.log

# The pin stage once more on its own result, for the limits that its rerouted nets break again
$(VDET_DIR)/17_eco_limits.odb: $(VDET_DIR)/16_eco_pins.odb flow/eco_signoff.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" FLOW_ECO_STEP=pins FLOW_ECO_INPUT=16_eco_pins \
	  FLOW_ECO_OUTPUT=17_eco_limits $(call layout,flow/eco_signoff.tcl,$(VDET_DIR)/17_eco_limits.log)
	grep -E "^(Routed|Read|Pin|Hold|Nets routed again|Repaired)" $(VDET_DIR)/17_eco_limits.log

# Final database, DEF and netlist, and the extracted timing
$(VDET_DIR)/final.odb $(VDET_DIR)/final.def $(VDET_DIR)/final.v &: $(VDET_DIR)/17_eco_limits.odb flow/final.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS="slow fast" FLOW_FINAL_STAGE=17_eco_limits $(call layout,flow/final.tcl,$(VDET_DIR)/final.log)
	cat $(VDET_DIR)/reports/final.timing.txt

# GDS with the kit's cells, the memories and the partition's own layout, then the top's fill. The
# engines carry their own fill, so none is added over them or within the margin around them.
VDET_STAMPS      := $(VDET_DIR)/stamps
VDET_FILL_LAYERS := Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
# The margin is 2 um, so that the fill of the strips beside the engines keeps the global Metal2
# density above the kit's 35% minimum (34.8% with 5 um around the gated engines of release 1.5).
VDET_FILL_MARGIN := 2.0

$(VDET_STAMPS)/gds.sum: $(VDET_DIR)/final.def $(VDET_GDS) $(VDET_LEFS) flow/merge_gds.py flow/fill_gds.py engine_stamp_check
	$(call content_stamp,$@,$(filter-out engine_stamp_check,$^),$(KIT_DIR) $(VDET_FILL_LAYERS) $(VDET_FILL_MARGIN))

$(VDET_DIR)/final.gds: $(VDET_STAMPS)/gds.sum
	python3 flow/merge_gds.py --def $(VDET_DIR)/final.def --tech $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map \
	  --lef $(abspath $(VDET_LEFS)) --gds $(VDET_GDS) --allow-empty '$(ENGINE_GDS_EMPTY)' --out $(VDET_DIR)/unfilled.gds \
	  > $(VDET_DIR)/gds.log 2>&1 || { tail -n 30 $(VDET_DIR)/gds.log; exit 1; }
	tail -n 1 $(VDET_DIR)/gds.log
	python3 flow/fill_gds.py --gds $(VDET_DIR)/unfilled.gds --lef $(VDET_LEFS) --layers $(VDET_FILL_LAYERS) \
	  --blocks $(ENGINE) --block-margin $(VDET_FILL_MARGIN) --out $@ > $(VDET_DIR)/fill.log 2>&1 \
	  || { tail -n 30 $(VDET_DIR)/fill.log; exit 1; }
	grep -E "^(Fill|Wrote)" $(VDET_DIR)/fill.log

vdet_density: $(VDET_DIR)/final.gds
	mkdir -p $(VDET_DIR)/reports
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $<) -rd topcell=vdet -rd threads=$(DENSITY_THREADS) \
	  -rd report=$(abspath $(VDET_DIR)/reports/density.lyrdb) -rd log=$(abspath $(VDET_DIR)/density.log) > /dev/null
	grep -E "Density %" $(VDET_DIR)/density.log

$(VDET_DIR)/reports/final.png: $(VDET_DIR)/final.def flow/vdet/picture.tcl
	$(vdet_env) FLOW_PICTURE_STAGE=final $(call picture,flow/vdet/picture.tcl,$(VDET_DIR)/picture_final.log)

# Timing and electrical sign-off of the routed top, between layouts
vdet_slack: $(VDET_DIR)/final.def $(VDET_DIR)/final.gds
	$(SIGNOFF) run signoff/vdet.toml --only slack,electrical --out build/signoff/top.slack

# Reports and picture of the placed top
$(VDET_DIR)/reports/8_dpl.timing.txt: $(VDET_DIR)/8_dpl.odb $(VDET_ENGINE_LIB) flow/report_timing.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_REPORT_STAGE=8_dpl $(call layout,flow/report_timing.tcl,$(VDET_DIR)/8_dpl.timing.log)
	cat $@

$(VDET_DIR)/reports/8_dpl.png: $(VDET_DIR)/8_dpl.odb flow/vdet/picture.tcl
	$(vdet_env) FLOW_PICTURE_STAGE=8_dpl $(call picture,flow/vdet/picture.tcl,$(VDET_DIR)/picture.log)

# The guide's copy of the picture, marked with its source
vdet_guide_picture: $(VDET_DIR)/reports/final.png flow/vdet/stamp_png.py
	python3 flow/vdet/stamp_png.py $< doc/images/vdet_final.png \
	  "Generated by flow/vdet/picture.tcl from the routed top (final.def); refresh with make vdet_guide_picture"

$(VDET_DIR)/reports/cut_%.txt: $(VDET_DIR)/%.odb flow/vdet/report_cut.tcl flow/vdet/cut.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_REPORT_STAGE=$* $(call layout,flow/vdet/report_cut.tcl,$(VDET_DIR)/cut_$*.log)
	grep -E "^Cut" $(VDET_DIR)/cut_$*.log

# Floorplan targets of the top
VDET_CHECK_DB ?= $(VDET_DIR)/8_dpl.odb

vdet_check: $(VDET_CHECK_DB)
	$(vdet_env) FLOW_CHECK_DB=$(VDET_CHECK_DB) $(call layout,flow/vdet/check_floorplan.tcl,$(VDET_DIR)/check_floorplan.log)
	grep -E "^(PASS|FAIL|CHECK|  )" $(VDET_DIR)/check_floorplan.log

# Trial global route of a placed stage
$(VDET_DIR)/reports/route_%.congestion.rpt: $(VDET_DIR)/%.odb flow/vdet/route_probe.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_REPORT_STAGE=$* $(call layout,flow/vdet/route_probe.tcl,$(VDET_DIR)/route_$*.log)

# Timing of the final top on its extraction at the slow corner, with the 20 worst endpoints of each group
$(VDET_DIR)/reports/final.func.slow.worst.txt: $(VDET_DIR)/final.odb flow/report_timing.tcl $(VDET_COMMON)
	$(vdet_env) FLOW_CORNERS=slow FLOW_REPORT_EXTRACT=1 FLOW_REPORT_STAGE=final \
	  $(call layout,flow/report_timing.tcl,$(VDET_DIR)/final_timing.log)

# Layout of the engine partition, to a placed database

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
# The kit's own Liberty of the 512x64 memory: the flow platform's copy gives its outputs a load limit
# of 6.4e-14 pF, which no driver meets.
ENGINE_LIBS      := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ENGINE_LEFS      := $(KIT_DIR)/lef/sg13g2_tech.lef \
                    $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                    $(KIT_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                    $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
ENGINE_DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
                    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

ENGINE_STAGES    := 1_floorplan 2_scan 3_pdn 4_gpl 5_stitch 6_gpl_again 7_resize 8_dpl

engine_env = FLOW_SETTINGS=$(ENGINE_SETTINGS) FLOW_RESULTS=$(ENGINE_DIR) FLOW_NETLIST=$(ENGINE_DIR)/synth.v \
             FLOW_SDC=$(ENGINE_SDC) FLOW_THREADS=$(TOOL_THREADS) FLOW_RTL="$(ENGINE_RTL)" \
             FLOW_LIBS="$(ENGINE_LIBS)" FLOW_LEFS="$(ENGINE_LEFS)"

.PHONY: engine_synth engine_floorplan engine_place engine_timing engine_ir engine_abstract engine_picture engine_check

engine_synth: $(ENGINE_DIR)/synth.v
engine_floorplan: $(ENGINE_DIR)/1_floorplan.odb
engine_place: $(ENGINE_DIR)/8_dpl.odb
engine_timing: $(ENGINE_DIR)/reports/8_dpl.timing.txt
engine_ir: $(ENGINE_DIR)/8_dpl.ir.log
engine_abstract: $(ENGINE_DIR)/$(ENGINE).lef
engine_picture: $(ENGINE_DIR)/reports/8_dpl.png

# Synthesis
$(ENGINE_DIR)/synth.v: $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_LIBS) $(ENGINE_LEFS) tools/synth.tcl flow/cell_counts.py
	mkdir -p $(ENGINE_DIR)/reports
	export SYNTH_TOP=$(ENGINE) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ENGINE_DIR)/reports SYNTH_SDC=$(ENGINE_SDC) \
	  SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(ENGINE_LIBS)" SYNTH_LEFS="$(ENGINE_LEFS)" \
	  SYNTH_DONT_USE="$(ENGINE_DONT_USE)" SYNTH_FILES="$(ENGINE_RTL)" SYNTH_RESET=core_rst_n; \
	$(call synthesize,$(ENGINE_DIR)/synth.log)
	python3 flow/cell_counts.py $@ $(ENGINE_DIR)/reports/synth_counts.txt $(ENGINE_LIBS)

# Layout stages, each from the database of the one before
ENGINE_COMMON := flow/load.tcl $(ENGINE_SETTINGS)

$(ENGINE_DIR)/1_floorplan.odb: $(ENGINE_DIR)/synth.v flow/floorplan.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/floorplan.tcl,$(ENGINE_DIR)/1_floorplan.log)

$(ENGINE_DIR)/2_scan.odb: $(ENGINE_DIR)/1_floorplan.odb flow/scan_swap.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/scan_swap.tcl,$(ENGINE_DIR)/2_scan.log)

$(ENGINE_DIR)/3_pdn.odb: $(ENGINE_DIR)/2_scan.odb flow/pdn.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/pdn.tcl,$(ENGINE_DIR)/3_pdn.log)

$(ENGINE_DIR)/4_gpl.odb: $(ENGINE_DIR)/3_pdn.odb flow/global_place.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/global_place.tcl,$(ENGINE_DIR)/4_gpl.log)

$(ENGINE_DIR)/5_stitch.odb: $(ENGINE_DIR)/4_gpl.odb flow/scan_stitch.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/scan_stitch.tcl,$(ENGINE_DIR)/5_stitch.log)

$(ENGINE_DIR)/6_gpl_again.odb: $(ENGINE_DIR)/5_stitch.odb flow/place_again.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/place_again.tcl,$(ENGINE_DIR)/6_gpl_again.log)

$(ENGINE_DIR)/7_resize.odb: $(ENGINE_DIR)/6_gpl_again.odb flow/resize.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/resize.tcl,$(ENGINE_DIR)/7_resize.log)

$(ENGINE_DIR)/8_dpl.odb: $(ENGINE_DIR)/7_resize.odb flow/detail_place.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/detail_place.tcl,$(ENGINE_DIR)/8_dpl.log)

# Reports, abstract and picture of the placed partition
$(ENGINE_DIR)/reports/8_dpl.timing.txt: $(ENGINE_DIR)/8_dpl.odb flow/report_timing.tcl $(ENGINE_COMMON)
	$(engine_env) FLOW_REPORT_STAGE=8_dpl $(call layout,flow/report_timing.tcl,$(ENGINE_DIR)/8_dpl.timing.log)
	cat $@

$(ENGINE_DIR)/8_dpl.ir.log: $(ENGINE_DIR)/8_dpl.odb flow/report_ir.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/report_ir.tcl,$@)
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $@

$(ENGINE_DIR)/$(ENGINE).lef: $(ENGINE_DIR)/8_dpl.odb flow/abstract.tcl $(ENGINE_COMMON)
	$(engine_env) $(call layout,flow/abstract.tcl,$(ENGINE_DIR)/abstract.log)

$(ENGINE_DIR)/reports/8_dpl.png: $(ENGINE_DIR)/8_dpl.odb flow/picture.tcl
	$(engine_env) FLOW_PICTURE_STAGE=8_dpl $(call picture,flow/picture.tcl,$(ENGINE_DIR)/picture.log)

# Floorplan and scan targets of the placed partition
ENGINE_CHECK_DB ?= $(ENGINE_DIR)/8_dpl.odb

engine_check: $(ENGINE_CHECK_DB)
	$(engine_env) FLOW_CHECK_DB=$(ENGINE_CHECK_DB) $(call layout,flow/check_floorplan.tcl,$(ENGINE_DIR)/check_floorplan.log)
	grep -E "^(PASS|FAIL|CHECK)" $(ENGINE_DIR)/check_floorplan.log

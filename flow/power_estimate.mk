# Power estimate of a stage on the workload

# The stage after the tree and its repair, unless STAGE names another (8_dpl, final)
STAGE                 ?= 10_repair
POWER_ESTIMATE_DIR    ?= build/estimate
POWER_WORKLOAD        ?= +test=workload +period_ns=8.417
POWER_MIN_ANNOTATED   ?= 0.98
POWER_MAX_IDLE        ?= 0.05
POWER_THREADS         ?= 4

# Wires estimated from the placement, or extracted from the routing for STAGE=final
POWER_PARASITICS      ?= $(if $(filter final 12_% 13_% 14_% 15_% 16_% 17_%,$(STAGE)),extraction,placement)
POWER_PROPAGATED      ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_% 8_%,$(STAGE)),0,1)

ENGINE_POWER_DB       ?= $(ENGINE_DIR)/$(STAGE).odb
ENGINE_POWER_INPUT    ?= $(basename $(ENGINE_POWER_DB))$(POWER_DB_SUFFIX)
ENGINE_POWER_DIR      ?= $(POWER_ESTIMATE_DIR)/$(ENGINE)/$(STAGE)
VDET_POWER_DB         ?= $(VDET_DIR)/$(STAGE).odb
VDET_POWER_INPUT      ?= $(basename $(VDET_POWER_DB))$(POWER_DB_SUFFIX)
VDET_POWER_DIR        ?= $(POWER_ESTIMATE_DIR)/vdet/$(STAGE)

# The partition's figure that the top counts four times: its own estimate at ENGINE_POWER_STAGE,
# unless VDET_POWER_ENGINE_MW gives one
ENGINE_POWER_STAGE    ?= final
VDET_POWER_ENGINE_MW  ?=

POWER_BENCH           := tb/vdet_axi_master.sv tb/vdet_pixel_source.sv tb/vdet_record_check.sv tb/vdet_tb.sv
POWER_MEMORIES        := $(sort $(wildcard tb/models/*.v))
POWER_CELLS           := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
POWER_LIBRARY          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_RTL             := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

power_env = FLOW_CORNERS=typ FLOW_POWER_PARASITICS=$(POWER_PARASITICS) FLOW_POWER_PROPAGATED=$(POWER_PROPAGATED) \
            FLOW_POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) FLOW_POWER_MAX_IDLE=$(POWER_MAX_IDLE)

# $(call power_activity,FILELIST,SAIF,SCOPE,LOG): the workload, which must pass, with the activity of one
# instance
define power_activity
@echo "Power estimate: simulating the workload, log $(4)"
$(call sim_activity,$(1),vdet_tb,$(2),$(3)) $(POWER_WORKLOAD) > $(4) 2>&1 || { tail -n 30 $(4); rm -f $(2); exit 1; }
@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(4); then \
  tail -n 30 $(4); echo "FAIL power estimate: the workload did not pass on the netlist"; rm -f $(2); exit 1; fi
@grep -E "records checked" $(4)
endef

# $(call power_stage,STAMP,DATABASE,INPUT): content stamp of a stage's database and of the file that the
# power run reads, which are never built here
define power_stage
@for file in $(sort $(2) $(3)); do \
  test -s $$file || { echo "FAIL power estimate: no $$file; build the stage first"; exit 1; }; done
$(call content_stamp,$(1),$(sort $(2) $(3)) flow/power_netlist.tcl,)
endef

.PHONY: engine_power_estimate vdet_power_estimate

engine_power_estimate: $(ENGINE_POWER_DIR)/report.txt
vdet_power_estimate: $(VDET_POWER_DIR)/report.txt

# Partition: the netlist of the stage in place of u_engine0, the other three engines in RTL
$(ENGINE_POWER_DIR)/stage.sum: engine_stamp_check
	$(call power_stage,$@,$(ENGINE_POWER_DB),$(ENGINE_POWER_INPUT))

$(ENGINE_POWER_DIR)/netlist.v: $(ENGINE_POWER_DIR)/stage.sum
	@echo "Power estimate: netlist of $(ENGINE_POWER_DB)"
	FLOW_POWER_DB=$(ENGINE_POWER_DB) FLOW_POWER_NETLIST=$(@D)/stage.v $(call layout,flow/power_netlist.tcl,$(@D)/netlist.log)
	sed -e 's/^module $(ENGINE) /module $(ENGINE)_netlist /' $(@D)/stage.v > $@

$(ENGINE_POWER_DIR)/files.f: $(ENGINE_POWER_DIR)/netlist.v rtl/vdet/vdet.sv design.json
	sed -e 's/^\( *\)$(ENGINE) u_engine0 /\1$(ENGINE)_netlist u_engine0 /' rtl/vdet/vdet.sv > $(@D)/vdet.sv
	grep -q "$(ENGINE)_netlist u_engine0" $(@D)/vdet.sv
	{ echo "+define+FUNCTIONAL"; printf '%s\n' $(filter-out rtl/vdet/vdet.sv,$(POWER_RTL)) $(@D)/vdet.sv $< \
	  $(POWER_MEMORIES) $(POWER_CELLS); echo "-v $(POWER_LIBRARY)"; printf '%s\n' $(POWER_BENCH); } > $@

$(ENGINE_POWER_DIR)/activity.saif: $(ENGINE_POWER_DIR)/files.f $(POWER_BENCH)
	$(call power_activity,$<,$@,vdet_tb.dut.u_engine0,$(@D)/sim.log)

# Settings of the power run, so that a report is made again when they change
power_settings = $(POWER_TOOL) $(POWER_PARASITICS) $(POWER_PROPAGATED) $(POWER_MIN_ANNOTATED) $(POWER_MAX_IDLE)

$(ENGINE_POWER_DIR)/settings.sum: engine_stamp_check
	$(call content_stamp,$@,flow/power_estimate.tcl,$(power_settings))

$(ENGINE_POWER_DIR)/report.txt: $(ENGINE_POWER_DIR)/activity.saif $(ENGINE_POWER_DIR)/settings.sum $(ENGINE_COMMON)
	@echo "Power estimate: $(ENGINE_POWER_INPUT), $(POWER_PARASITICS) wires"
	$(engine_env) $(power_env) FLOW_POWER_DB=$(ENGINE_POWER_INPUT) FLOW_POWER_ACTIVITY=$< \
	  FLOW_POWER_SCOPE=vdet_tb/dut/u_engine0 FLOW_POWER_SPEF=$(@D)/extracted.spef \
	  FLOW_POWER_REPORT=$@ FLOW_POWER_INSTANCES=$(@D)/instances.tsv FLOW_POWER_UNANNOTATED=$(@D)/unannotated.txt \
	  FLOW_POWER_PARTITIONS= FLOW_POWER_PARTITION_MW= FLOW_HOOKS=$(POWER_HOOKS) \
	  $(call power_run,flow/power_estimate.tcl,$(@D)/power.log)
	grep -E "^(Activity of|Pins with)" $(@D)/power.log
	sed -n '4,12p' $@

# Top: the netlist of the stage with the four engines in RTL
$(VDET_POWER_DIR)/stage.sum: engine_stamp_check
	$(call power_stage,$@,$(VDET_POWER_DB),$(VDET_POWER_INPUT))

$(VDET_POWER_DIR)/files.f: $(VDET_POWER_DIR)/stage.sum design.json
	@echo "Power estimate: netlist of $(VDET_POWER_DB)"
	FLOW_POWER_DB=$(VDET_POWER_DB) FLOW_POWER_NETLIST=$(@D)/netlist.v $(call layout,flow/power_netlist.tcl,$(@D)/netlist.log)
	{ echo "+define+FUNCTIONAL"; printf '%s\n' $(filter-out rtl/vdet/%,$(POWER_RTL)) $(@D)/netlist.v \
	  $(POWER_MEMORIES) $(POWER_CELLS); echo "-v $(POWER_LIBRARY)"; printf '%s\n' $(POWER_BENCH); } > $@

$(VDET_POWER_DIR)/activity.saif: $(VDET_POWER_DIR)/files.f $(POWER_BENCH)
	$(call power_activity,$<,$@,vdet_tb.dut,$(@D)/sim.log)

$(VDET_POWER_DIR)/settings.sum: engine_stamp_check
	$(call content_stamp,$@,flow/power_estimate.tcl,$(power_settings) $(VDET_POWER_ENGINE_MW))

$(VDET_POWER_DIR)/report.txt: $(VDET_POWER_DIR)/activity.saif $(VDET_POWER_DIR)/settings.sum $(VDET_COMMON) \
                              $(wildcard $(POWER_ESTIMATE_DIR)/$(ENGINE)/$(ENGINE_POWER_STAGE)/report.txt)
	@echo "Power estimate: $(VDET_POWER_INPUT), $(POWER_PARASITICS) wires"
	@engine_mw="$(VDET_POWER_ENGINE_MW)"; \
	if [ -z "$$engine_mw" ]; then \
	  engine_mw=$$(awk '$$1 == "total" { print $$5 }' $(POWER_ESTIMATE_DIR)/$(ENGINE)/$(ENGINE_POWER_STAGE)/report.txt 2>/dev/null); \
	fi; \
	if [ -z "$$engine_mw" ]; then \
	  echo "FAIL power estimate: no figure of the partition, run make engine_power_estimate STAGE=$(ENGINE_POWER_STAGE)" \
	       "or give VDET_POWER_ENGINE_MW"; exit 1; \
	fi; \
	echo "Partition counted at $$engine_mw mW each"; \
	$(vdet_env) $(power_env) FLOW_THREADS=$(POWER_THREADS) FLOW_POWER_DB=$(VDET_POWER_INPUT) FLOW_POWER_ACTIVITY=$< \
	  FLOW_POWER_SCOPE=vdet_tb/dut FLOW_POWER_SPEF=$(@D)/extracted.spef \
	  FLOW_POWER_REPORT=$@ FLOW_POWER_INSTANCES=$(@D)/instances.tsv FLOW_POWER_UNANNOTATED=$(@D)/unannotated.txt \
	  FLOW_POWER_PARTITIONS=$(ENGINE) FLOW_POWER_PARTITION_MW=$$engine_mw FLOW_HOOKS=$(POWER_HOOKS) \
	  $(call power_run,flow/power_estimate.tcl,$(@D)/power.log)
	grep -E "^(Activity of|Pins with)" $(@D)/power.log
	sed -n '4,15p' $@

# Every run of the estimate stays on its own thread count
$(POWER_ESTIMATE_DIR)/%: TOOL_THREADS = $(POWER_THREADS)

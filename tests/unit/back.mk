# Back-end unit benches

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/unit
SEEDS   ?= 1 2 3
THREADS ?= 2
BENCHES := line_store dispatcher result_merge axi_regs lost_flag

# The simulator commands come from the tool settings as sim_run(files, top, seed)
# and sim_elab(files, top)
SIM_MK  ?= $(ROOT)/tools/sim.mk
-include $(SIM_MK)

.PHONY: all lint sim verilator top $(addprefix sim-,$(BENCHES)) $(addprefix verilator-,$(BENCHES))

all: lint sim verilator

# Behavioural models of the IHP macros and of the clock-gate cell
IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS  := $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

line_store_RTL   := rtl/kit/ihp/vd_clock_gate.sv rtl/kit/ihp/vd_sram_1p_512x64.sv \
                    rtl/vdet/line_slot.sv rtl/vdet/line_store.sv
dispatcher_RTL   := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/line_slot.sv rtl/vdet/event_counter.sv \
                    rtl/vdet/dispatcher.sv
result_merge_RTL := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/event_counter.sv rtl/vdet/result_merge.sv
axi_regs_RTL     := rtl/lib/vd_sync.sv rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/clk_rst.sv \
                    rtl/vdet/axi_regs.sv rtl/vdet/cascade_load.sv rtl/vdet/lost_flag.sv
lost_flag_RTL    := rtl/lib/vd_sync.sv rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/clk_rst.sv rtl/vdet/axi_regs.sv \
                    rtl/vdet/lost_flag.sv

BACK_RTL := rtl/vdet/line_slot.sv rtl/vdet/event_counter.sv rtl/vdet/line_store.sv rtl/vdet/dispatcher.sv \
            rtl/vdet/result_merge.sv rtl/vdet/axi_regs.sv rtl/vdet/cascade_load.sv rtl/vdet/lost_flag.sv

VERILATOR_BUILD := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -j $(THREADS)

# Write one file list per bench
define bench_rules
$(BUILD)/$(1).f: $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv | $(BUILD)
	@printf '%s\n' $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv $(MODELS) > $$@

sim-$(1): $(BUILD)/$(1).f
	@if [ -z "$$(sim_run)" ]; then echo "back: $(1): no simulator set up (sim_run in the tool settings)"; exit 1; fi
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_sim_$$$$seed.log; \
	  if $$(call sim_run,$(BUILD)/$(1).f,$(1)_tb,$$$$seed) > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    echo "back: $(1), simulator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "back: $(1), simulator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed

verilator-$(1): $(BUILD)/$(1).f
	@echo "back: $(1), Verilator build"
	@verilator $(VERILATOR_BUILD) --top-module $(1)_tb -Mdir $(BUILD)/obj_$(1) -f $(BUILD)/$(1).f \
	  > $(BUILD)/$(1)_verilator_build.log 2>&1 || { tail -n 20 $(BUILD)/$(1)_verilator_build.log; exit 1; }
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_verilator_$$$$seed.log; \
	  if $(BUILD)/obj_$(1)/V$(1)_tb +verilator+seed+$$$$seed +verilator+rand+reset+2 > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    echo "back: $(1), Verilator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "back: $(1), Verilator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rules,$(bench))))

sim: $(addprefix sim-,$(BENCHES))

verilator: $(addprefix verilator-,$(BENCHES))

$(BUILD):
	mkdir -p $@

# Lint the back-end units; SYNCASYNCNET comes from the assertions' disable iff
lint: | $(BUILD)
	@echo "back: Verilator lint"
	@cd $(ROOT) && for unit in line_store dispatcher result_merge axi_regs cascade_load lost_flag; do \
	  verilator --lint-only -Wall -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps --top-module $$unit \
	    $(BACK_RTL) rtl/kit/ihp/vd_clock_gate.sv rtl/kit/ihp/vd_sram_1p_512x64.sv $(MODELS) \
	    > $(BUILD)/lint_$$unit.log 2>&1; \
	  if grep -E "^%(Warning|Error)-[A-Z]+: rtl/" $(BUILD)/lint_$$unit.log; then \
	    echo "back: lint of $$unit: FAIL"; exit 1; \
	  fi; \
	  echo "back: lint of $$unit: clean"; \
	done

# Compile the whole top; ENGINE_RTL names the partition's sources
TOP_RTL := rtl/lib/vd_sync.sv rtl/kit/ihp/vd_clock_gate.sv rtl/kit/ihp/vd_sram_1p_512x64.sv \
           rtl/kit/ihp/vd_sram_1p_512x16.sv rtl/kit/ihp/vd_sram_2p_512x32.sv \
           rtl/vdet/clk_rst.sv rtl/vdet/pix_cdc.sv rtl/vdet/frame_ctl.sv rtl/vdet/edge_proj.sv \
           rtl/vdet/shadow_search.sv $(BACK_RTL) rtl/vdet/vdet.sv

TOP_MODELS := $(MODELS) \
              $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

top: | $(BUILD)
	@if [ -z "$(ENGINE_RTL)" ]; then echo "back: top: set ENGINE_RTL to the partition's sources"; exit 1; fi
	@cd $(ROOT) && printf '%s\n' $(TOP_RTL) $(ENGINE_RTL) $(TOP_MODELS) > $(BUILD)/top.f
	@echo "back: top, Verilator lint"
	@cd $(ROOT) && verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps --top-module vdet -f $(BUILD)/top.f \
	  > $(BUILD)/top_lint.log 2>&1; grep -E "^%(Warning|Error)-[A-Z]+: rtl/" $(BUILD)/top_lint.log || true
	@cd $(ROOT) && ! grep -q "^%Error" $(BUILD)/top_lint.log || { echo "back: top: Verilator errors"; exit 1; }
	@if [ -z "$(sim_elab)" ]; then echo "back: top: no simulator set up (sim_elab in the tool settings)"; exit 1; fi
	@echo "back: top, simulator elaboration"
	@cd $(ROOT) && $(call sim_elab,$(BUILD)/top.f,vdet) > $(BUILD)/top_elab.log 2>&1 \
	  || { tail -n 20 $(BUILD)/top_elab.log; echo "back: top: simulator rejects the top"; exit 1; }
	@echo "back: top compiles"

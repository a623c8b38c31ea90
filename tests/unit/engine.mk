# Engine unit benches

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/unit
SEEDS   ?= 1 2 3
THREADS ?= 4
BENCHES := resampler vdet_engine

# The simulator commands come from the tool settings as sim_run(files, top, seed)
SIM_MK  ?= $(ROOT)/tools/sim.mk
-include $(SIM_MK)

.PHONY: all lint sim verilator $(addprefix sim-,$(BENCHES)) $(addprefix verilator-,$(BENCHES))

all: lint sim verilator

# Behavioural models of the IHP macros and of the clock-gate cell
IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS  := $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
           $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
           $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

KIT_RTL    := rtl/lib/vd_sync.sv rtl/kit/ihp/vd_clock_gate.sv rtl/kit/ihp/vd_sram_1p_512x64.sv \
              rtl/kit/ihp/vd_sram_2p_512x32.sv
ENGINE_RTL := $(sort $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/vdet_engine/*.sv)))

resampler_RTL   := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet_engine/resampler.sv
vdet_engine_RTL := $(KIT_RTL) $(ENGINE_RTL)

# prefix of each bench's progress lines
resampler_TAG   := resampler
vdet_engine_TAG := engine

VERILATOR_BUILD := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -j $(THREADS)

# Lint the whole partition. SYNCASYNCNET comes from the assertions' disable iff.
lint: | $(BUILD)
	@echo "engine: Verilator lint of vdet_engine"
	@cd $(ROOT) && verilator --lint-only -Wall -Wno-fatal -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps \
	  --top-module vdet_engine $(vdet_engine_RTL) $(MODELS) > $(BUILD)/vdet_engine_lint.log 2>&1 \
	  || { tail -n 20 $(BUILD)/vdet_engine_lint.log; echo "engine: lint: FAIL"; exit 1; }
	@if grep -E "^%(Warning|Error)(-[A-Z]+)?: rtl/" $(BUILD)/vdet_engine_lint.log; then \
	  echo "engine: lint: FAIL"; exit 1; \
	fi
	@echo "engine: lint: clean"

# Write one file list per bench, then run it in the simulator and in Verilator
define engine_bench
$(BUILD)/$(1).f: $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv | $(BUILD)
	@printf '%s\n' $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv $(MODELS) > $$@

sim-$(1): $(BUILD)/$(1).f
	@if [ -z "$$(sim_run)" ]; then echo "engine: $(1): no simulator set up ($(SIM_MK))"; exit 1; fi
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_sim_$$$$seed.log; \
	  echo "engine: $(1), simulator, seed $$$$seed"; \
	  if $$(call sim_run,$(BUILD)/$(1).f,$(1)_tb,$$$$seed) > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    grep -E "^$($(1)_TAG): .*(per box|on average|uncontended|entered|[0-9]+ records)" $$$$log; \
	    echo "engine: $(1), simulator, seed $$$$seed: PASS"; \
	  else \
	    grep -v "timing check" $$$$log | tail -n 20; \
	    echo "engine: $(1), simulator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed

verilator-$(1): $(BUILD)/$(1).f
	@echo "engine: $(1), Verilator build"
	@verilator $(VERILATOR_BUILD) --top-module $(1)_tb -Mdir $(BUILD)/obj_$(1) -f $(BUILD)/$(1).f \
	  > $(BUILD)/$(1)_verilator_build.log 2>&1 || { tail -n 20 $(BUILD)/$(1)_verilator_build.log; exit 1; }
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_verilator_$$$$seed.log; \
	  if $(BUILD)/obj_$(1)/V$(1)_tb +verilator+seed+$$$$seed +verilator+rand+reset+2 > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    grep -E "^$($(1)_TAG): .*cycles per box" $$$$log || true; \
	    echo "engine: $(1), Verilator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "engine: $(1), Verilator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed
endef

$(foreach bench,$(BENCHES),$(eval $(call engine_bench,$(bench))))

sim: $(addprefix sim-,$(BENCHES))

verilator: $(addprefix verilator-,$(BENCHES))

$(BUILD):
	mkdir -p $@

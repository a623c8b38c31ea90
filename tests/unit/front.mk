# Front-end unit benches

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/unit
SEEDS   ?= 1 2 3
THREADS ?= 2
BENCHES := pix_cdc frame_ctl edge_proj shadow_search front
CASES   ?= frames edges workload proj_init contention cascade resets

# The simulator commands come from the tool settings as sim_run(files, top, seed)
SIM_MK  ?= $(ROOT)/tools/sim.mk
-include $(SIM_MK)

.PHONY: all lint sim verilator sim-cases verilator-cases $(addprefix sim-,$(BENCHES)) \
        $(addprefix verilator-,$(BENCHES))

all: lint sim verilator

# Behavioural models of the IHP macro and of the clock-gate cell
IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS  := $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
           $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

FRONT_RTL := rtl/vdet/clk_rst.sv rtl/vdet/pix_cdc.sv rtl/vdet/frame_ctl.sv rtl/vdet/edge_proj.sv \
             rtl/vdet/shadow_search.sv
KIT_RTL   := rtl/lib/vd_sync.sv rtl/kit/ihp/vd_clock_gate.sv rtl/kit/ihp/vd_sram_1p_512x16.sv

pix_cdc_RTL       := rtl/lib/vd_sync.sv rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/clk_rst.sv rtl/vdet/pix_cdc.sv
frame_ctl_RTL     := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/frame_ctl.sv
edge_proj_RTL     := rtl/kit/ihp/vd_clock_gate.sv rtl/kit/ihp/vd_sram_1p_512x16.sv rtl/vdet/edge_proj.sv
shadow_search_RTL := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet/shadow_search.sv
front_RTL         := $(KIT_RTL) $(FRONT_RTL)

VERILATOR_BUILD := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -j $(THREADS)

# Write one file list per bench, then run it in the simulator and in Verilator
define bench_rules
$(BUILD)/$(1).f: $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv | $(BUILD)
	@printf '%s\n' $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv $(MODELS) > $$@

sim-$(1): $(BUILD)/$(1).f
	@if [ -z "$$(sim_run)" ]; then echo "front: $(1): no simulator set up ($(SIM_MK))"; exit 1; fi
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_sim_$$$$seed.log; \
	  if $$(call sim_run,$(BUILD)/$(1).f,$(1)_tb,$$$$seed) > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    grep "^$(1):" $$$$log | tail -n 3; \
	    echo "front: $(1), simulator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "front: $(1), simulator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed

verilator-$(1): $(BUILD)/$(1).f
	@echo "front: $(1), Verilator build"
	@verilator $(VERILATOR_BUILD) --top-module $(1)_tb -Mdir $(BUILD)/obj_$(1) -f $(BUILD)/$(1).f \
	  > $(BUILD)/$(1)_verilator_build.log 2>&1 || { tail -n 20 $(BUILD)/$(1)_verilator_build.log; exit 1; }
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_verilator_$$$$seed.log; \
	  if $(BUILD)/obj_$(1)/V$(1)_tb +verilator+seed+$$$$seed +verilator+rand+reset+2 > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    echo "front: $(1), Verilator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "front: $(1), Verilator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rules,$(bench))))

# Replay the reference model's cases through the front bench, which checks
# the boxes in proposal order and the frame, box and geometry-error counts
sim-cases: $(BUILD)/front.f
	@if [ -z "$(sim_run)" ]; then echo "front: cases: no simulator set up ($(SIM_MK))"; exit 1; fi
	@failed=0; for name in $(CASES); do \
	  log=$(BUILD)/front_case_$$name.log; \
	  if $(call sim_run,$(BUILD)/front.f,front_tb,1) +case=$(ROOT)/tests/cases/$$name > $$log 2>&1 \
	      && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    grep "boxes matched" $$log; echo "front: case $$name, simulator: PASS"; \
	  else \
	    tail -n 20 $$log; echo "front: case $$name, simulator: FAIL ($$log)"; failed=1; \
	  fi; \
	done; exit $$failed

verilator-cases: verilator-front
	@failed=0; for name in $(CASES); do \
	  log=$(BUILD)/front_case_$${name}_verilator.log; \
	  if $(BUILD)/obj_front/Vfront_tb +verilator+seed+1 +verilator+rand+reset+2 +case=$(ROOT)/tests/cases/$$name \
	      > $$log 2>&1 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "front: case $$name, Verilator: PASS"; \
	  else \
	    tail -n 20 $$log; echo "front: case $$name, Verilator: FAIL ($$log)"; failed=1; \
	  fi; \
	done; exit $$failed

sim: $(addprefix sim-,$(BENCHES)) sim-cases

verilator: $(addprefix verilator-,$(BENCHES)) verilator-cases

$(BUILD):
	mkdir -p $@

# Lint each front-end unit. SYNCASYNCNET comes from the assertions' disable iff.
lint: | $(BUILD)
	@echo "front: Verilator lint"
	@cd $(ROOT) && for unit in clk_rst pix_cdc frame_ctl edge_proj shadow_search; do \
	  verilator --lint-only -Wall -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps --top-module $$unit \
	    $(KIT_RTL) rtl/vdet/$$unit.sv $(MODELS) > $(BUILD)/lint_$$unit.log 2>&1; \
	  if grep -E "^%(Warning|Error)-[A-Z]+: rtl/" $(BUILD)/lint_$$unit.log; then \
	    echo "front: lint of $$unit: FAIL"; exit 1; \
	  fi; \
	  echo "front: lint of $$unit: clean"; \
	done

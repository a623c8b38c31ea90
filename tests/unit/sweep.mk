# Sweep and cascade unit benches

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/unit
SEEDS   ?= 1 2 3
THREADS ?= 4
BENCHES := sym_sweep cascade

# The simulator commands come from the tool settings as sim_run(files, top, seed)
SIM_MK  ?= $(ROOT)/tools/sim.mk
-include $(SIM_MK)

.PHONY: all lint sim verilator reset-start $(addprefix lint-,$(BENCHES)) $(addprefix sim-,$(BENCHES)) \
        $(addprefix verilator-,$(BENCHES))

all: lint sim verilator reset-start

# Clock-gate cell model of the IHP kit
IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS    := $(IHP_CELLS)/sg13g2_udp.v -v $(IHP_CELLS)/sg13g2_stdcell.v

sym_sweep_RTL := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet_engine/sweep_lane.sv rtl/vdet_engine/sym_sweep.sv
cascade_RTL   := rtl/kit/ihp/vd_clock_gate.sv rtl/vdet_engine/cascade_norm.sv rtl/vdet_engine/cascade.sv

# The reference loops of the benches are kept rolled, because unrolled they take minutes to build.
VERILATOR_BUILD := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique --unroll-count 4 -j $(THREADS)

# Lint one unit, write the file list of its bench, then run the bench in the simulator and in Verilator.
# SYNCASYNCNET comes from the assertions' disable iff.
define sweep_bench
lint-$(1): | $(BUILD)
	@echo "sweep: $(1), Verilator lint"
	@cd $(ROOT) && verilator --lint-only -Wall -Wno-fatal -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps \
	  --top-module $(1) $($(1)_RTL) $(MODELS) > $(BUILD)/$(1)_lint.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)_lint.log; echo "sweep: $(1), lint: FAIL"; exit 1; }
	@if grep -E "^%(Warning|Error)(-[A-Z]+)?: rtl/" $(BUILD)/$(1)_lint.log; then \
	  echo "sweep: $(1), lint: FAIL"; exit 1; \
	fi
	@echo "sweep: $(1), lint: clean"

$(BUILD)/$(1).f: $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv | $(BUILD)
	@printf '%s\n' $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/tests/unit/$(1)_tb.sv $(MODELS) > $$@

sim-$(1): $(BUILD)/$(1).f
	@if [ -z "$$(sim_run)" ]; then echo "sweep: $(1): no simulator set up ($(SIM_MK))"; exit 1; fi
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_sim_$$$$seed.log; \
	  echo "sweep: $(1), simulator, seed $$$$seed"; \
	  if $$(call sim_run,$(BUILD)/$(1).f,$(1)_tb,$$$$seed) > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    grep -E "^$(1): (longest|worst|[0-9]+ )" $$$$log; \
	    echo "sweep: $(1), simulator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "sweep: $(1), simulator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed

verilator-$(1): $(BUILD)/$(1).f
	@echo "sweep: $(1), Verilator build"
	@verilator $(VERILATOR_BUILD) --top-module $(1)_tb -Mdir $(BUILD)/obj_$(1) -f $(BUILD)/$(1).f \
	  > $(BUILD)/$(1)_verilator_build.log 2>&1 || { tail -n 20 $(BUILD)/$(1)_verilator_build.log; exit 1; }
	@failed=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/$(1)_verilator_$$$$seed.log; \
	  if $(BUILD)/obj_$(1)/V$(1)_tb +verilator+seed+$$$$seed +verilator+rand+reset+2 > $$$$log 2>&1 \
	      && grep -qx "BENCH PASS" $$$$log && ! grep -q "BENCH FAIL" $$$$log; then \
	    echo "sweep: $(1), Verilator, seed $$$$seed: PASS"; \
	  else \
	    tail -n 20 $$$$log; echo "sweep: $(1), Verilator, seed $$$$seed: FAIL ($$$$log)"; failed=1; \
	  fi; \
	done; exit $$$$failed
endef

$(foreach bench,$(BENCHES),$(eval $(call sweep_bench,$(bench))))

# Run the sweep bench once more with the reset low from time zero and every flop starting at zero, as in
# the top-level bench. A flop behind a stopped clock gate sees no reset then, so it must reset to zero.
reset-start: $(BUILD)/sym_sweep.f
	@echo "sweep: sym_sweep, Verilator build, reset from time zero"
	@verilator $(VERILATOR_BUILD) -DRESET_FROM_START --top-module sym_sweep_tb -Mdir $(BUILD)/obj_sym_sweep_reset \
	  -f $(BUILD)/sym_sweep.f > $(BUILD)/sym_sweep_reset_build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/sym_sweep_reset_build.log; exit 1; }
	@log=$(BUILD)/sym_sweep_reset.log; \
	if $(BUILD)/obj_sym_sweep_reset/Vsym_sweep_tb +verilator+seed+1 +verilator+rand+reset+0 > $$log 2>&1 \
	    && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	  echo "sweep: sym_sweep, Verilator, reset from time zero: PASS"; \
	else \
	  tail -n 20 $$log; echo "sweep: sym_sweep, Verilator, reset from time zero: FAIL ($$log)"; exit 1; \
	fi

lint: $(addprefix lint-,$(BENCHES))

sim: $(addprefix sim-,$(BENCHES))

verilator: $(addprefix verilator-,$(BENCHES))

$(BUILD):
	mkdir -p $@

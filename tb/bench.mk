# Top-level testbench runs

SHELL := bash
.SHELLFLAGS := -o pipefail -c

# The simulator's command comes from the tool settings as sim_run(files, top, seed)
SIM_MK ?= tools/sim.mk
-include $(SIM_MK)

BENCH_BUILD ?= build/tb
PERIOD_NS   ?= 8.417
SEED        ?= 1

RUNS ?= frames workload resets reset_min contention cascade_write edges axi backpressure \
        axi_reset_toggle enable proj_init

# Plusargs of each run; the seed also sets the pix_clk period offset
args_frames           := +test=frames
args_workload         := +test=workload
args_resets           := +test=resets +seed=6
args_reset_min        := +test=reset_min +seed=7
args_contention       := +test=contention +seed=5
args_cascade_write    := +test=cascade_write +seed=4
args_edges            := +test=edges
args_axi              := +test=axi
args_backpressure     := +test=backpressure +seed=1
args_axi_reset_toggle := +test=axi_reset_toggle
args_enable           := +test=enable +seed=2
args_proj_init        := +test=proj_init

# Each run as NAME:PLUSARGS, with @ in place of spaces, for the shell loops below
empty :=
space := $(empty) $(empty)
RUN_TABLE = $(foreach run,$(RUNS),$(run):$(subst $(space),@,$(strip $(args_$(run)))))

BENCH_FILES := tb/vdet_axi_master.sv tb/vdet_pixel_source.sv tb/vdet_record_check.sv tb/vdet_tb.sv

# RTL from the design description when there is one, else every source of both levels
DESIGN_JSON ?= designs/vdet.json
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
DESIGN_FILES ?= rtl/lib/vd_sync.sv $(wildcard rtl/kit/ihp/*.sv) $(wildcard rtl/vdet_engine/*.sv) \
                $(wildcard rtl/vdet/*.sv)
endif

# Behavioural models of the kit's memories and cells
IHP_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(IHP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(IHP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(IHP_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(IHP_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(IHP_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(IHP_CELLS)/sg13g2_udp.v
KIT_LIBRARY := $(IHP_CELLS)/sg13g2_stdcell.v

.PHONY: verilator sim files

files: $(BENCH_BUILD)/files.f

$(BENCH_BUILD)/files.f: $(BENCH_FILES) $(DESIGN_FILES) tb/bench.mk
	mkdir -p $(@D)
	printf '%s\n' $(DESIGN_FILES) $(KIT_MODELS) > $@
	printf -- '-v %s\n' $(KIT_LIBRARY) >> $@
	printf '%s\n' $(BENCH_FILES) >> $@

$(BENCH_BUILD)/verilator/Vvdet_tb: $(BENCH_BUILD)/files.f
	mkdir -p $(@D)
	@echo "bench: building the Verilator model"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vdet_tb -j 2 -Mdir $(@D) -f $< > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# $(call judge,LOG,STATUS): a run passes with exit status 0, BENCH PASS as its last verdict and no BENCH FAIL
define judge
if [ $(2) -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); \
then passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi
endef

# Run each case one after the other, so that the times add up to the budget of all runs
verilator: $(BENCH_BUILD)/verilator/Vvdet_tb
	@passed=0; failed=0; total=0; \
	for entry in $(RUN_TABLE); do \
	  run=$${entry%%:*}; args=$${entry#*:}; args=$${args//@/ }; \
	  log=$(BENCH_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(call judge,$$log,$$status); \
	  printf 'bench: %-17s %-4s %6.1f s\n' $$run $$verdict $$seconds; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	printf 'bench: all runs %.1f s\n' $$total; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim: $(BENCH_BUILD)/files.f
	@if [ -z "$(sim_run)" ]; then echo "bench: no simulator set up (sim_run in $(SIM_MK))"; exit 1; fi
	@mkdir -p $(BENCH_BUILD)/sim
	@passed=0; failed=0; \
	for entry in $(RUN_TABLE); do \
	  run=$${entry%%:*}; args=$${entry#*:}; args=$${args//@/ }; \
	  log=$(BENCH_BUILD)/sim/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$<,vdet_tb,$(SEED)) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call judge,$$log,$$status); \
	  printf 'bench: %-17s %-4s %6.1f s\n' $$run $$verdict $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

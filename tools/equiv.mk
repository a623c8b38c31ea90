# Equivalence checks against the RTL

EQUIV_REF      ?= $(SYNTH) ref
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 600

.PHONY: engine_equiv vdet_equiv

equiv_comma := ,
# $(call equiv_list,WORDS): the words quoted and joined by commas, for a list in the job
equiv_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))

# $(call equiv_job,TOP,NETLIST,LIBS,CLOCKS,CONSTANTS): job file on stdout, paths from the job's folder
# Registers are free and the RTL's x may take any value, because its case defaults are x and
# synthesis picks its own value there. The control rule is off for the reason given by each caller.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['$(2)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(call equiv_list,$(realpath $(3)))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call equiv_list,$(4))]"; \
  echo "control_rule: off"; \
  $(if $(5),echo "constants: {$(5)}";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; }
endef

# $(call equiv_findings,FILE): count the findings that bear on the job, x among them
define equiv_findings
echo "Reference findings: $$(cut -d' ' -f1 $(1) | grep -E '^(x|z|undriven|latch|full_case|parallel_case)$$' | sort | uniq -c | xargs)"
endef

# $(call equiv_prove,DIR): run the job of DIR in its real folder, since the checker refuses a path through
# a link; exit 0 alone passes, and a time-out or an open point (exit 2) fails like a difference
define equiv_prove
cd "$$(realpath $(1))" || exit 1; \
echo "Proving $(1)"; \
start=$$(date +%s); rc=0; \
$(EQUIV) --config job.yaml > run.log 2>&1 || rc=$$?; \
grep -h "Verdict" run.log; \
echo "$(1): exit $$rc after $$(( $$(date +%s) - start )) s"; \
if [ $$rc -ne 0 ]; then echo "FAIL equivalence of $(1)"; exit 1; fi; \
echo "PASS equivalence of $(1)"
endef

# Partition
# The placed netlist after repair, which rebuilds logic cones, with the scan chains stitched
ENGINE_EQUIV_STAGE ?= 8_dpl
ENGINE_EQUIV_DIR   ?= $(ENGINE_DIR)/equiv

engine_equiv: $(ENGINE_EQUIV_DIR)/job.yaml
	$(call equiv_prove,$(ENGINE_EQUIV_DIR))

# Synthesize again with the inner stages, which must give the flow's netlist byte for byte
$(ENGINE_EQUIV_DIR)/in/stages/ladder.txt: $(ENGINE_DIR)/synth.v tools/synth.tcl
	rm -rf $(ENGINE_EQUIV_DIR)/in/stages
	mkdir -p $(ENGINE_EQUIV_DIR)/in/reports
	export SYNTH_TOP=$(ENGINE) SYNTH_NETLIST=$(ENGINE_EQUIV_DIR)/in/synth.v SYNTH_REPORTS=$(ENGINE_EQUIV_DIR)/in/reports \
	  SYNTH_SDC=$(ENGINE_SDC) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS="$(ENGINE_LIBS)" SYNTH_LEFS="$(ENGINE_LEFS)" \
	  SYNTH_DONT_USE="$(ENGINE_DONT_USE)" SYNTH_FILES="$(ENGINE_RTL)" SYNTH_RESET=core_rst_n \
	  SYNTH_STAGES=$(ENGINE_EQUIV_DIR)/in/stages; \
	$(call synthesize,$(ENGINE_EQUIV_DIR)/synth.log)
	cmp $(ENGINE_EQUIV_DIR)/in/synth.v $(ENGINE_DIR)/synth.v \
	  || { echo "engine_equiv: the synthesis with stages wrote another netlist than $(ENGINE_DIR)/synth.v"; exit 1; }

# Reference of the RTL, without the scan outputs
$(ENGINE_EQUIV_DIR)/in/ref.v: $(ENGINE_RTL) $(ENGINE_LIBS) tools/equiv.mk
	mkdir -p $(ENGINE_EQUIV_DIR)/in
	$(EQUIV_REF) --top $(ENGINE) $(addprefix --lib ,$(ENGINE_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(ENGINE_RTL) > $(ENGINE_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(ENGINE_EQUIV_DIR)/ref.log; exit 1; }
	$(call equiv_findings,$@.findings)

# Netlist of the placed stage, and its copy without the scan outputs
$(ENGINE_EQUIV_DIR)/in/$(ENGINE_EQUIV_STAGE).v: TOOL_THREADS = $(EQUIV_THREADS)
$(ENGINE_EQUIV_DIR)/in/$(ENGINE_EQUIV_STAGE).v: $(ENGINE_DIR)/$(ENGINE_EQUIV_STAGE).odb flow/write_netlist.tcl $(ENGINE_COMMON)
	mkdir -p $(ENGINE_EQUIV_DIR)/in
	$(engine_env) FLOW_NETLIST_DB=$< FLOW_NETLIST_OUT=$(ENGINE_EQUIV_DIR)/$(ENGINE_EQUIV_STAGE).v FLOW_NETLIST_COPY=$@ \
	  $(call layout,flow/write_netlist.tcl,$(ENGINE_EQUIV_DIR)/write_netlist.log)

# The engine has one clock, but the control rule is off all the same: its reset hold stages reset to
# one, and the kit has no such flop outside the barred scan cells, so synthesis keeps their
# complement in reset flops, which the rule cannot pair.
$(ENGINE_EQUIV_DIR)/job.yaml: $(ENGINE_EQUIV_DIR)/in/ref.v $(ENGINE_EQUIV_DIR)/in/$(ENGINE_EQUIV_STAGE).v \
                              $(ENGINE_EQUIV_DIR)/in/stages/ladder.txt tools/equiv.mk
	$(call equiv_job,$(ENGINE),in/$(ENGINE_EQUIV_STAGE).v,$(ENGINE_LIBS),core_clk,scan_en: 0) > $@

# Top level, with the partition as a black box
VDET_EQUIV_DIR ?= $(VDET_DIR)/equiv

vdet_equiv: $(VDET_EQUIV_DIR)/job.yaml
	$(call equiv_prove,$(VDET_EQUIV_DIR))

$(VDET_EQUIV_DIR)/in/stages/ladder.txt: $(VDET_DIR)/synth.v tools/synth.tcl
	rm -rf $(VDET_EQUIV_DIR)/in/stages
	mkdir -p $(VDET_EQUIV_DIR)/in/reports
	export SYNTH_TOP=vdet SYNTH_NETLIST=$(VDET_EQUIV_DIR)/in/synth.v SYNTH_REPORTS=$(VDET_EQUIV_DIR)/in/reports \
	  SYNTH_SDC=$(VDET_SDC) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS="$(VDET_SYNTH_LIBS)" SYNTH_LEFS="$(VDET_CELL_LEFS)" \
	  SYNTH_DONT_USE="$(VDET_DONT_USE)" SYNTH_FILES="$(VDET_SYNTH_FILES)" SYNTH_RESET=core_rst_n \
	  SYNTH_STAGES=$(VDET_EQUIV_DIR)/in/stages; \
	$(call synthesize,$(VDET_EQUIV_DIR)/synth.log)
	cmp $(VDET_EQUIV_DIR)/in/synth.v $(VDET_DIR)/synth.v \
	  || { echo "vdet_equiv: the synthesis with stages wrote another netlist than $(VDET_DIR)/synth.v"; exit 1; }

# The partition's black box or timing view stands in both designs, so it is compared at its pins
$(VDET_EQUIV_DIR)/in/ref.v: $(VDET_SYNTH_FILES) $(VDET_SYNTH_LIBS) tools/equiv.mk
	mkdir -p $(VDET_EQUIV_DIR)/in
	$(EQUIV_REF) --top vdet $(addprefix --lib ,$(VDET_SYNTH_LIBS)) \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(VDET_SYNTH_FILES) > $(VDET_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(VDET_EQUIV_DIR)/ref.log; exit 1; }
	$(call equiv_findings,$@.findings)

# Three clocks, so the control rule must be off, and crossings go unchecked
$(VDET_EQUIV_DIR)/job.yaml: $(VDET_EQUIV_DIR)/in/ref.v $(VDET_EQUIV_DIR)/in/stages/ladder.txt tools/equiv.mk
	$(call equiv_job,vdet,in/synth.v,$(VDET_SYNTH_LIBS),core_clk axi_clk pix_clk,) > $@

# Equivalence of the changed top (vdet_eco1)

# Include after tools/equiv.mk and eco/eco.mk

VDET_ECO1_EQUIV_DIR ?= $(VDET_ECO1_DIR)/equiv

.PHONY: vdet_eco1_equiv

# As vdet_equiv, on the patched copy: the stages of a second synthesis guide the proof, the partition is
# compared at its pins, and the control rule is off because of the three clocks
vdet_eco1_equiv: $(VDET_ECO1_EQUIV_DIR)/job.yaml
	$(call equiv_prove,$(VDET_ECO1_EQUIV_DIR))

$(VDET_ECO1_EQUIV_DIR)/in/stages/ladder.txt: $(VDET_ECO1_DIR)/synth.v tools/synth.tcl
	rm -rf $(VDET_ECO1_EQUIV_DIR)/in/stages
	mkdir -p $(VDET_ECO1_EQUIV_DIR)/in/reports
	export SYNTH_TOP=vdet SYNTH_NETLIST=$(VDET_ECO1_EQUIV_DIR)/in/synth.v SYNTH_REPORTS=$(VDET_ECO1_EQUIV_DIR)/in/reports \
	  SYNTH_SDC=$(VDET_SDC) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS="$(VDET_SYNTH_LIBS)" SYNTH_LEFS="$(VDET_CELL_LEFS)" \
	  SYNTH_DONT_USE="$(VDET_DONT_USE)" SYNTH_FILES="$(VDET_ECO1_SYNTH_FILES)" SYNTH_RESET=core_rst_n \
	  SYNTH_STAGES=$(VDET_ECO1_EQUIV_DIR)/in/stages; \
	$(call synthesize,$(VDET_ECO1_EQUIV_DIR)/synth.log)
	cmp $(VDET_ECO1_EQUIV_DIR)/in/synth.v $(VDET_ECO1_DIR)/synth.v \
	  || { echo "vdet_eco1_equiv: the synthesis with stages wrote another netlist than $(VDET_ECO1_DIR)/synth.v"; exit 1; }

$(VDET_ECO1_EQUIV_DIR)/in/ref.v: $(VDET_ECO1_DIR)/src.log $(VDET_ECO1_SYNTH_FILES) $(VDET_SYNTH_LIBS) tools/equiv.mk tools/eco.mk
	mkdir -p $(VDET_ECO1_EQUIV_DIR)/in
	$(EQUIV_REF) --top vdet $(addprefix --lib ,$(VDET_SYNTH_LIBS)) \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(VDET_ECO1_SYNTH_FILES) > $(VDET_ECO1_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(VDET_ECO1_EQUIV_DIR)/ref.log; exit 1; }
	$(call equiv_findings,$@.findings)

$(VDET_ECO1_EQUIV_DIR)/job.yaml: $(VDET_ECO1_EQUIV_DIR)/in/ref.v $(VDET_ECO1_EQUIV_DIR)/in/stages/ladder.txt tools/equiv.mk
	$(call equiv_job,vdet,in/synth.v,$(VDET_SYNTH_LIBS),core_clk axi_clk pix_clk,) > $@

# Equivalence of the changed top

# Include after tools/equiv.mk and eco/eco.mk

ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv

.PHONY: eco_equiv

# As vdet_equiv, on the patched copy: the stages of a second synthesis guide the proof, the partition is
# compared at its pins, and the control rule is off because of the three clocks
eco_equiv: eco_patches $(ECO_EQUIV_DIR)/job.yaml
	$(call equiv_prove,$(ECO_EQUIV_DIR))

$(ECO_EQUIV_DIR)/in/stages/ladder.txt: $(ECO_DIR)/synth.v tools/synth.tcl
	rm -rf $(ECO_EQUIV_DIR)/in/stages
	mkdir -p $(ECO_EQUIV_DIR)/in/reports
	export SYNTH_TOP=vdet SYNTH_NETLIST=$(ECO_EQUIV_DIR)/in/synth.v SYNTH_REPORTS=$(ECO_EQUIV_DIR)/in/reports \
	  SYNTH_SDC=$(VDET_SDC) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS="$(VDET_SYNTH_LIBS)" SYNTH_LEFS="$(VDET_CELL_LEFS)" \
	  SYNTH_DONT_USE="$(VDET_DONT_USE)" SYNTH_FILES="$(ECO_SYNTH_FILES)" SYNTH_RESET=core_rst_n \
	  SYNTH_STAGES=$(ECO_EQUIV_DIR)/in/stages; \
	$(call synthesize,$(ECO_EQUIV_DIR)/synth.log)
	cmp $(ECO_EQUIV_DIR)/in/synth.v $(ECO_DIR)/synth.v \
	  || { echo "eco_equiv: the synthesis with stages wrote another netlist than $(ECO_DIR)/synth.v"; exit 1; }

# The copy's RTL is listed in its design description, which is remade whenever the copy changes
$(ECO_EQUIV_DIR)/in/ref.v: $(ECO_JSON) $(ECO_STUB) $(VDET_SYNTH_LIBS) tools/equiv.mk tools/eco.mk
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(EQUIV_REF) --top vdet $(addprefix --lib ,$(VDET_SYNTH_LIBS)) \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(ECO_SYNTH_FILES) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	$(call equiv_findings,$@.findings)

$(ECO_EQUIV_DIR)/job.yaml: $(ECO_EQUIV_DIR)/in/ref.v $(ECO_EQUIV_DIR)/in/stages/ladder.txt tools/equiv.mk
	$(call equiv_job,vdet,in/synth.v,$(VDET_SYNTH_LIBS),core_clk axi_clk pix_clk,) > $@

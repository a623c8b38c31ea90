# Synthesis of the top level, with the partition as a hard macro

# The partition's own timing view, where it exists, makes it a library cell; else a black box stands in
VDET_SYNTH_LIBS  = $(VDET_CELL_LIBS) $(ENGINE_LIB)
VDET_SYNTH_FILES = $(VDET_RTL) $(if $(ENGINE_LIB),,$(VDET_DIR)/vdet_engine_stub.sv)

$(VDET_DIR)/synth.v: $(VDET_RTL) $(VDET_SDC) $(if $(ENGINE_LIB),$(ENGINE_LIB),$(VDET_DIR)/vdet_engine_stub.sv) \
                     tools/synth.tcl tools/top.mk flow/cell_counts.py
	mkdir -p $(VDET_DIR)/reports
	export SYNTH_TOP=vdet SYNTH_NETLIST=$@ SYNTH_REPORTS=$(VDET_DIR)/reports SYNTH_SDC=$(VDET_SDC) \
	  SYNTH_THREADS=$(VDET_THREADS) SYNTH_LIBS="$(VDET_SYNTH_LIBS)" SYNTH_LEFS="$(VDET_CELL_LEFS)" \
	  SYNTH_DONT_USE="$(VDET_DONT_USE)" SYNTH_FILES="$(VDET_SYNTH_FILES)" SYNTH_RESET=core_rst_n; \
	$(call synthesize,$(VDET_DIR)/synth.log)
	python3 flow/cell_counts.py $@ $(VDET_DIR)/reports/synth_counts.txt $(VDET_SYNTH_LIBS)

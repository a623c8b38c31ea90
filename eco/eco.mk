# First metal-only change of the top level (vdet_eco1)

VDET_ECO1_DIR     ?= build/vdet_eco1
VDET_ECO1_SRC     := $(VDET_ECO1_DIR)/src
VDET_ECO1_STAMPS  := $(VDET_ECO1_DIR)/stamps
VDET_ECO1_JSON    ?= eco/vdet_eco1.json
VDET_ECO1_PATCHES := $(sort $(wildcard eco/vdet_eco1/*.patch))

# Sources that the copy takes, without what the benches and scripts leave behind
ECO_SOURCE_DIRS := rtl tb tests model designs
ECO_SOURCES     := $(sort design.json $(shell find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' \
                     ! -name '*.pyc' ! -path '*/obj_dir/*' ! -path '*/run/*'))

# RTL of the changed top, from its design description, with the partition as a hard macro as in the base
VDET_ECO1_RTL         = $(filter-out $(VDET_ECO1_SRC)/rtl/vdet_engine/%,$(shell python3 -c \
                          'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VDET_ECO1_JSON)))
VDET_ECO1_SYNTH_FILES = $(VDET_ECO1_RTL) $(if $(ENGINE_LIB),,$(VDET_DIR)/vdet_engine_stub.sv)

.PHONY: vdet_eco1_src vdet_eco1_synth vdet_eco1_registers eco_stamp_check

vdet_eco1_src: $(VDET_ECO1_DIR)/src.log
vdet_eco1_synth: $(VDET_ECO1_DIR)/synth.v
vdet_eco1_registers: $(VDET_ECO1_DIR)/reports/register_changes.txt

eco_stamp_check:

# Patched copy
$(VDET_ECO1_STAMPS)/src.sum: $(ECO_SOURCES) $(VDET_ECO1_PATCHES) eco/eco.mk eco_stamp_check
	$(call content_stamp,$@,$(filter-out eco_stamp_check,$^),$(VDET_ECO1_PATCHES))

# Apply the patches in name order. Fuzz is off, so a hunk whose context has moved fails as a reject does.
$(VDET_ECO1_DIR)/src.log: $(VDET_ECO1_STAMPS)/src.sum
	@test -n "$(VDET_ECO1_PATCHES)" || { echo "FAIL no patch in eco/vdet_eco1"; exit 1; }
	rm -rf $(VDET_ECO1_SRC) $@
	mkdir -p $(VDET_ECO1_SRC)
	@echo "Copying $(words $(ECO_SOURCES)) files into $(VDET_ECO1_SRC)"
	@cp --parents $(ECO_SOURCES) $(VDET_ECO1_SRC)/
	@( for patch_file in $(VDET_ECO1_PATCHES); do \
	     echo "Applying $$patch_file"; \
	     patch -d $(VDET_ECO1_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	       -i "$(CURDIR)/$$patch_file" < /dev/null || { echo "FAIL $$patch_file does not apply"; exit 1; }; \
	   done ) > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(filter $(VDET_ECO1_SRC)/%,$(VDET_ECO1_SYNTH_FILES)): $(VDET_ECO1_DIR)/src.log ;

# Synthesis with the settings of the base top (tools/top.mk)
$(VDET_ECO1_STAMPS)/synth.sum: $(VDET_ECO1_DIR)/src.log $(VDET_ECO1_JSON) $(VDET_SDC) $(VDET_SYNTH_LIBS) $(VDET_CELL_LEFS) \
                               $(filter-out $(VDET_ECO1_SRC)/%,$(VDET_ECO1_SYNTH_FILES)) tools/synth.tcl \
                               flow/cell_counts.py eco_stamp_check
	$(call content_stamp,$@,$(VDET_ECO1_SYNTH_FILES) $(filter-out eco_stamp_check $(VDET_ECO1_DIR)/src.log,$^),$(VDET_DONT_USE))

$(VDET_ECO1_DIR)/synth.v: $(VDET_ECO1_STAMPS)/synth.sum
	mkdir -p $(VDET_ECO1_DIR)/reports
	export SYNTH_TOP=vdet SYNTH_NETLIST=$@ SYNTH_REPORTS=$(VDET_ECO1_DIR)/reports SYNTH_SDC=$(VDET_SDC) \
	  SYNTH_THREADS=$(VDET_THREADS) SYNTH_LIBS="$(VDET_SYNTH_LIBS)" SYNTH_LEFS="$(VDET_CELL_LEFS)" \
	  SYNTH_DONT_USE="$(VDET_DONT_USE)" SYNTH_FILES="$(VDET_ECO1_SYNTH_FILES)" SYNTH_RESET=core_rst_n; \
	$(call synthesize,$(VDET_ECO1_DIR)/synth.log)
	python3 flow/cell_counts.py $@ $(VDET_ECO1_DIR)/reports/synth_counts.txt $(VDET_SYNTH_LIBS)

# New and changed registers against the base top's netlist, for the layout change
$(VDET_ECO1_DIR)/reports/register_changes.txt: $(VDET_DIR)/synth.v $(VDET_ECO1_DIR)/synth.v flow/register_changes.py
	python3 flow/register_changes.py --base $(VDET_DIR)/synth.v --changed $(VDET_ECO1_DIR)/synth.v \
	  --lib $(VDET_SYNTH_LIBS) $(if $(ENGINE_LIB),,--blackbox $(VDET_DIR)/vdet_engine_stub.sv) --out $@

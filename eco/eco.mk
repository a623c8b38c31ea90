# Metal-only change of the top level

ECO_NAME    ?= vdet_eco2
ECO_DIR     ?= build/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_JSON    := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

# Sources that the copy takes, without what the benches and scripts leave behind
ECO_SOURCE_DIRS := rtl tb tests model designs
ECO_SOURCES     := $(sort design.json $(shell find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' \
                     ! -name '*.pyc' ! -path '*/obj_dir/*' ! -path '*/run/*'))

# RTL of the changed top, from the copy's design description, with the partition as a hard macro as in
# the base. The description exists only once the copy is made, so these are read in recipes alone.
ECO_RTL         = $(filter-out $(ECO_SRC)/rtl/vdet_engine/%,$(if $(wildcard $(ECO_JSON)),$(shell python3 -c \
                    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON))))
ECO_STUB        = $(if $(ENGINE_LIB),,$(VDET_DIR)/vdet_engine_stub.sv)
ECO_SYNTH_FILES = $(ECO_RTL) $(ECO_STUB)

.PHONY: eco_patches eco_src eco_synth eco_registers eco_stamp_check

eco_src: eco_patches $(ECO_JSON)
eco_synth: eco_patches $(ECO_DIR)/synth.v
eco_registers: eco_patches $(ECO_DIR)/reports/register_changes.txt

eco_stamp_check:

# Stop before anything is built when the change has no patch. Without one the copy equals the base, and
# every later step would pass on a change that does not exist.
eco_patch_list := Change $(ECO_NAME), patches $(notdir $(ECO_PATCHES))
eco_no_patch   := No patch in eco/$(ECO_NAME)/, so there is no metal-only change $(ECO_NAME) to build. Write its \
                  patches there, or set ECO_NAME to the change that has them

eco_patches:
	$(if $(ECO_PATCHES),@echo "$(eco_patch_list)",$(error $(eco_no_patch)))

# Patched copy
$(ECO_STAMPS)/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco_patches
	$(call content_stamp,$@,$(filter-out eco_patches,$^),$(ECO_PATCHES))

# Apply the patches in name order. Fuzz is off, so a hunk whose context has moved fails as a reject does.
$(ECO_DIR)/src.log: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	@echo "Copying $(words $(ECO_SOURCES)) files into $(ECO_SRC)"
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@( for patch_file in $(ECO_PATCHES); do \
	     echo "Applying $$patch_file"; \
	     patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	       -i "$(CURDIR)/$$patch_file" < /dev/null || { echo "FAIL $$patch_file does not apply"; exit 1; }; \
	   done ) > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Design description of the copy, with its paths taken from the project's root, for synthesis and sign-off
$(ECO_JSON): $(ECO_DIR)/src.log flow/eco_design.py
	python3 flow/eco_design.py --design $(ECO_SRC)/design.json --copy $(ECO_SRC) --folders $(ECO_SOURCE_DIRS) --out $@

# Synthesis with the settings of the base top (tools/top.mk)
$(ECO_STAMPS)/synth.sum: $(ECO_JSON) $(VDET_SDC) $(VDET_SYNTH_LIBS) $(VDET_CELL_LEFS) $(ECO_STUB) tools/synth.tcl \
                         flow/cell_counts.py eco_stamp_check
	$(call content_stamp,$@,$(ECO_SYNTH_FILES) $(filter-out eco_stamp_check $(ECO_JSON) $(ECO_STUB),$^),$(VDET_DONT_USE))

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sum
	mkdir -p $(ECO_DIR)/reports
	export SYNTH_TOP=vdet SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_DIR)/reports SYNTH_SDC=$(VDET_SDC) \
	  SYNTH_THREADS=$(VDET_THREADS) SYNTH_LIBS="$(VDET_SYNTH_LIBS)" SYNTH_LEFS="$(VDET_CELL_LEFS)" \
	  SYNTH_DONT_USE="$(VDET_DONT_USE)" SYNTH_FILES="$(ECO_SYNTH_FILES)" SYNTH_RESET=core_rst_n; \
	$(call synthesize,$(ECO_DIR)/synth.log)
	python3 flow/cell_counts.py $@ $(ECO_DIR)/reports/synth_counts.txt $(VDET_SYNTH_LIBS)

# New and changed registers against the base top's netlist, for the layout change
$(ECO_DIR)/reports/register_changes.txt: $(VDET_DIR)/synth.v $(ECO_DIR)/synth.v flow/register_changes.py
	python3 flow/register_changes.py --base $(VDET_DIR)/synth.v --changed $(ECO_DIR)/synth.v \
	  --lib $(VDET_SYNTH_LIBS) $(if $(ENGINE_LIB),,--blackbox $(VDET_DIR)/vdet_engine_stub.sv) --out $@

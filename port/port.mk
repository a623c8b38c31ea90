# Port tooling

REF_DIR            ?= build/ref_sky130
IHP_TOP_NETLIST    ?=
IHP_ENGINE_NETLIST ?=

.PHONY: port_wrappers port_wrappers_check port_mapping port_check wrapper_bench

# regenerate the IHP wrappers from port/pins.tsv
port_wrappers:
	tclsh port/map_kit.tcl

port_wrappers_check:
	tclsh port/map_kit.tcl --check

# regenerate port/mapping.tsv from the reference netlist
port_mapping: $(REF_DIR)/vdet.v
	tclsh port/make_mapping.tcl --netlist $(REF_DIR)/vdet.v

port_check: $(REF_DIR)/vdet.v
	tclsh port/check_map.tcl $(REF_DIR)/vdet.v $(IHP_TOP_NETLIST) $(IHP_ENGINE_NETLIST)

wrapper_bench:
	tests/wrappers/run.sh 1 2 3

# sky130 reference: its cells by level, its timing at the slow corner, and both port checks on the final
# IHP netlists. The final netlists are only named here, so the target never starts a layout run.
REFERENCE_DIR        ?= build/reference
REFERENCE_THREADS    ?= 2
REFERENCE_IHP_TOP    ?= $(VDET_DIR)/final.v
REFERENCE_IHP_ENGINE ?= $(ENGINE_DIR)/final.v

.PHONY: reference

reference: TOOL_THREADS = $(REFERENCE_THREADS)
reference: $(REF_DIR)/vdet.v port/ref_timing.tcl port/ref_report.tcl port/check_map.tcl port/check_records.sh
	mkdir -p $(REFERENCE_DIR)
	REFERENCE_NETLIST=$(REF_DIR)/vdet.v REFERENCE_SDC=port/ref_sky130.sdc REFERENCE_DIR=$(REFERENCE_DIR) \
	  REFERENCE_THREADS=$(REFERENCE_THREADS) $(call layout,port/ref_timing.tcl,$(REFERENCE_DIR)/timing.log)
	grep -E "^Reference" $(REFERENCE_DIR)/timing.log
	set -o pipefail; tclsh port/check_map.tcl $(REF_DIR)/vdet.v $(REFERENCE_IHP_TOP) $(REFERENCE_IHP_ENGINE) 2>&1 \
	  | tee $(REFERENCE_DIR)/check_map.log; echo $${PIPESTATUS[0]} > $(REFERENCE_DIR)/check_map.log.status
	set -o pipefail; PORT_WORK=$(REFERENCE_DIR)/port port/check_records.sh $(REF_DIR)/vdet.v $(REFERENCE_IHP_TOP) \
	  $(REFERENCE_IHP_ENGINE) 2>&1 | tee $(REFERENCE_DIR)/check_records.log; \
	  echo $${PIPESTATUS[0]} > $(REFERENCE_DIR)/check_records.log.status
	tclsh port/ref_report.tcl $(REF_DIR)/vdet.v $(REFERENCE_IHP_TOP) $(REFERENCE_IHP_ENGINE) $(REFERENCE_DIR) \
	  "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- port rtl tools || echo ', with local changes')" \
	  > $(REFERENCE_DIR)/report.txt
	cat $(REFERENCE_DIR)/report.txt
	test "$$(cat $(REFERENCE_DIR)/check_map.log.status)" = 0 && test "$$(cat $(REFERENCE_DIR)/check_records.log.status)" = 0

# Antenna runs of the abstract tests and of the routed top, with the project's Makefile:
# make -f Makefile -f tests/antenna/antenna.mk TARGET

ANTENNA_WORK       ?= build/antenna_test
ANTENNA_TOP_DEF    ?= $(VDET_DIR)/final.def
ANTENNA_ENGINE_LEF ?= $(ENGINE_LEF)
ANTENNA_REPORTS    ?= build/antenna/top
ANTENNA_REMOVE     ?=

.PHONY: annotate_open annotate_excepted top_antennas

annotate_open annotate_excepted: TOOL_THREADS = 1
top_antennas: TOOL_THREADS = 4

# Annotate the block with an open input, without and with an exception for it
annotate_open:
	mkdir -p $(ANTENNA_WORK)/open
	KIT_DIR=$(KIT_DIR) ANTENNA_WORK=$(ANTENNA_WORK)/open \
	  $(call layout,tests/antenna/annotate.tcl,$(ANTENNA_WORK)/open/annotate.log)

annotate_excepted:
	mkdir -p $(ANTENNA_WORK)/excepted
	printf 'antenna_probe open_in an input left open for this test\n' > $(ANTENNA_WORK)/excepted/exceptions.txt
	KIT_DIR=$(KIT_DIR) ANTENNA_WORK=$(ANTENNA_WORK)/excepted FLOW_ANTENNA_EXCEPTIONS=$(ANTENNA_WORK)/excepted/exceptions.txt \
	  $(call layout,tests/antenna/annotate.tcl,$(ANTENNA_WORK)/excepted/annotate.log)

# Check the routed top's antennas with the given partition abstract in place of the one it was built with
top_antennas:
	mkdir -p $(ANTENNA_REPORTS)
	ANTENNA_LEFS="$(VDET_CELL_LEFS) $(ANTENNA_ENGINE_LEF)" ANTENNA_DEF=$(ANTENNA_TOP_DEF) ANTENNA_REPORTS=$(ANTENNA_REPORTS) \
	  ANTENNA_REMOVE='$(ANTENNA_REMOVE)' $(call layout,tests/antenna/top_antennas.tcl,$(ANTENNA_REPORTS)/check.log)
	grep -E "^Antenna" $(ANTENNA_REPORTS)/check.log

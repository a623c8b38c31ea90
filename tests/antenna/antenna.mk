# Annotation runs of the open-input block

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export ANTENNA_WORK ?= build/antenna_test
TOOL_THREADS := 1

include tools/tools.mk

.PHONY: annotate_open annotate_excepted

annotate_open:
	mkdir -p $(ANTENNA_WORK)/open
	ANTENNA_WORK=$(ANTENNA_WORK)/open $(call layout,tests/antenna/annotate.tcl,$(ANTENNA_WORK)/open/annotate.log)

annotate_excepted:
	mkdir -p $(ANTENNA_WORK)/excepted
	printf 'antenna_probe open_in an input left open for this test\n' > $(ANTENNA_WORK)/excepted/exceptions.txt
	ANTENNA_WORK=$(ANTENNA_WORK)/excepted FLOW_ANTENNA_EXCEPTIONS=$(ANTENNA_WORK)/excepted/exceptions.txt \
	  $(call layout,tests/antenna/annotate.tcl,$(ANTENNA_WORK)/excepted/annotate.log)

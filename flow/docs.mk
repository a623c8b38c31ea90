# Documents generated from the layouts

PIN_TABLE_WORK ?= build/h_doc

# $(call pin_table,LEVEL,DIR): the pin table of one level from its final database
define pin_table
test -f $(2)/final.odb || { echo "Pin table: FAIL $(2)/final.odb is missing"; exit 1; }
PIN_TABLE_DB=$(2)/final.odb PIN_TABLE_OUT=doc/pins_$(1).rst $(call layout,flow/pin_table.tcl,$(PIN_TABLE_WORK)/pin_table_$(1).log)
grep -E "^Pin table" $(PIN_TABLE_WORK)/pin_table_$(1).log
endef

.PHONY: pin_tables

# The rule reads the databases as they are and never asks for them to be built, so it cannot start a
# layout run.
pin_tables: TOOL_THREADS = 1
pin_tables:
	mkdir -p $(PIN_TABLE_WORK)
	$(call pin_table,vdet,$(VDET_DIR))
	$(call pin_table,$(ENGINE),$(ENGINE_DIR))

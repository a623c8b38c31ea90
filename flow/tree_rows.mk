# Clock tree rows

# The final database of each level unless TREE_DB names another, and the tree's power where TREE_POWER
# names a sign-off instance table. TREE_NAME sets the report's name, by default the database's stage.
TREE_THREADS ?= 4
TREE_POWER   ?=
tree_name     = $(or $(TREE_NAME),$(basename $(notdir $(1))))

ENGINE_TREE_DB ?= $(or $(TREE_DB),$(ENGINE_DIR)/final.odb)
VDET_TREE_DB   ?= $(or $(TREE_DB),$(VDET_DIR)/final.odb)

.PHONY: engine_tree_rows vdet_tree_rows

engine_tree_rows vdet_tree_rows: TOOL_THREADS = $(TREE_THREADS)

engine_tree_rows:
	mkdir -p $(ENGINE_DIR)/reports
	$(engine_env) FLOW_THREADS=$(TREE_THREADS) FLOW_TREE_DB=$(ENGINE_TREE_DB) FLOW_TREE_POWER=$(TREE_POWER) \
	  FLOW_TREE_REPORT=$(ENGINE_DIR)/reports/$(call tree_name,$(ENGINE_TREE_DB)).tree_rows.txt \
	  $(call layout,flow/clock_tree_rows.tcl,$(ENGINE_DIR)/$(call tree_name,$(ENGINE_TREE_DB)).tree_rows.log)
	cat $(ENGINE_DIR)/reports/$(call tree_name,$(ENGINE_TREE_DB)).tree_rows.txt

vdet_tree_rows:
	mkdir -p $(VDET_DIR)/reports
	$(vdet_env) FLOW_THREADS=$(TREE_THREADS) FLOW_TREE_DB=$(VDET_TREE_DB) FLOW_TREE_POWER=$(TREE_POWER) \
	  FLOW_TREE_REPORT=$(VDET_DIR)/reports/$(call tree_name,$(VDET_TREE_DB)).tree_rows.txt \
	  $(call layout,flow/clock_tree_rows.tcl,$(VDET_DIR)/$(call tree_name,$(VDET_TREE_DB)).tree_rows.log)
	cat $(VDET_DIR)/reports/$(call tree_name,$(VDET_TREE_DB)).tree_rows.txt

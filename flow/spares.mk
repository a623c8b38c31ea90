# Spare cell maps of both levels, from their final databases

SPARE_MAP_LIB ?= $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: spare_maps

spare_maps: $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).spares.csv $(HANDOFF_DIR)/vdet/vdet.spares.csv

$(HANDOFF_DIR)/%.spares.csv: TOOL_THREADS = 1

# $(call spare_map,LEVEL,DIR,REGION): the map and its summary, with the reach by area where the
# floorplan summary gives the areas
define spare_map
$(HANDOFF_DIR)/$(1)/$(1).spares.csv $(HANDOFF_DIR)/$(1)/$(1).spares.txt &: $(2)/final.odb flow/spare_map.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)
	SPARE_MAP_DB=$(2)/final.odb SPARE_MAP_LIBS="$(SPARE_MAP_LIB)" SPARE_MAP_REGION=$(3) \
	  SPARE_MAP_OUT=$(HANDOFF_DIR)/$(1)/$(1).spares.csv SPARE_MAP_SUMMARY=$(HANDOFF_DIR)/$(1)/$(1).spares.txt \
	  $$(call layout,flow/spare_map.tcl,$(HANDOFF_DIR)/$(1)/spare_map.log)
	grep -E "^Spare map" $(HANDOFF_DIR)/$(1)/spare_map.log
endef

$(eval $(call spare_map,$(ENGINE),$(ENGINE_DIR),))
$(eval $(call spare_map,vdet,$(VDET_DIR),$(VDET_DIR)/reports/floorplan.txt))

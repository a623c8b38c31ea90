# Metal-only change on the routed top

# The base is the routed top in VDET_DIR, and the change is ECO_NAME's (eco/eco.mk), whose patched
# synthesis writes ECO_SYNTH.
ECO_SYNTH  ?= $(ECO_DIR)/synth.v
ECO_LOGIC  := flow/eco_patch.py flow/eco_netlist.py
ECO_COMMON := flow/load.tcl $(VDET_SETTINGS) $(LAYOUT_HOOKS)

# Periods of the clocks that the new registers take, in ns, for the choice of spares
ECO_PERIODS := core_clk=8.417 axi_clk=16.834

# Loads that a net may drive, as the repair keeps them (max_fanout of the settings)
ECO_MAX_FANOUT := 8

# Signal layers that the change may use; every other layer of the GDS, fill included, stays as in the base
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

# Thread count of the change's layout runs, fixed so that the stage repeats exactly (run eco1-r2 used 4)
ECO_THREADS := 4
$(ECO_DIR)/%: TOOL_THREADS = $(ECO_THREADS)

eco_env = FLOW_SETTINGS=$(VDET_SETTINGS) FLOW_RESULTS=$(ECO_DIR) FLOW_NETLIST=$(VDET_DIR)/final.v \
          FLOW_SDC=$(VDET_SDC) FLOW_THREADS=$(TOOL_THREADS) FLOW_RTL="$(VDET_RTL)" \
          FLOW_LIBS="$(VDET_LIBS)" FLOW_FAST_LIBS="$(VDET_FAST_LIBS)" FLOW_TYP_LIBS="$(VDET_TYP_LIBS)" \
          FLOW_LEFS="$(VDET_LEFS)" FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_ECO_BASE=$(VDET_DIR) FLOW_ECO_NAME=$(ECO_NAME)

eco_netlists = --base $(VDET_DIR)/final.v --base-def $(VDET_DIR)/final.def --patched $(ECO_SYNTH) \
               --lef $(VDET_CELL_LEFS) $(ENGINE_LEF) --lib $(firstword $(VDET_CELL_LIBS)) --state $(ECO_DIR)/state.json

.PHONY: eco eco_logic eco_gds eco_xor eco_slack

eco: eco_patches $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/reports/xor.txt
eco_logic: eco_patches $(ECO_DIR)/edits.txt
eco_gds: eco_patches $(ECO_DIR)/final.gds
eco_xor: eco_patches $(ECO_DIR)/reports/xor.txt

# New and changed registers and their logic on the base's nets, mapped onto the spare gates' cells
$(ECO_DIR)/logic.v $(ECO_DIR)/state.json $(ECO_DIR)/cells.txt $(ECO_DIR)/nets.txt &: \
    $(VDET_DIR)/final.v $(VDET_DIR)/final.def $(ECO_SYNTH) $(ECO_LOGIC)
	mkdir -p $(ECO_DIR)/reports
	python3 flow/eco_patch.py find $(eco_netlists) --logic $(ECO_DIR)/logic.v \
	  --cells $(ECO_DIR)/cells.txt --nets $(ECO_DIR)/nets.txt > $(ECO_DIR)/find.log \
	  || { cat $(ECO_DIR)/find.log; exit 1; }
	grep -vE "^Read" $(ECO_DIR)/find.log

# Arrival times in the base of the nets that the new logic reads, for the choice of spares
# The base's extraction of each corner is written with its final database, which stands for it here.
$(ECO_DIR)/arrivals.txt: $(ECO_DIR)/nets.txt $(VDET_DIR)/final.odb flow/vdet/eco_arrivals.tcl $(ECO_COMMON)
	$(eco_env) FLOW_CORNERS=slow FLOW_ECO_NETS=$< FLOW_ECO_ARRIVALS=$@ \
	  $(call layout,flow/vdet/eco_arrivals.tcl,$(ECO_DIR)/arrivals.log)
	grep -E "^Arrivals" $(ECO_DIR)/arrivals.log

ECO_MAP_SDC ?= constraints/vdet.eco_map.sdc

# Bounds of the mapping: the own file's, and one for each path by the base's arrival times
$(ECO_DIR)/logic.sdc: $(ECO_DIR)/state.json $(ECO_DIR)/arrivals.txt $(ECO_MAP_SDC) $(ECO_LOGIC)
	python3 flow/eco_patch.py budget $(eco_netlists) --arrivals $(ECO_DIR)/arrivals.txt \
	  --period $(ECO_PERIODS) --bounds $(ECO_MAP_SDC) $@ > $(ECO_DIR)/budget.log \
	  || { cat $(ECO_DIR)/budget.log; exit 1; }
	cat $(ECO_DIR)/budget.log

$(ECO_DIR)/mapped.v: $(ECO_DIR)/logic.v $(ECO_DIR)/cells.txt $(ECO_DIR)/logic.sdc
	$(call map_cells,$(ECO_DIR)/logic.v,$(ECO_DIR)/cells.txt,$(firstword $(VDET_CELL_LIBS)),$@,$(ECO_DIR)/map.log,$(ECO_DIR)/logic.sdc)

# Spares for the mapped logic, the dead cells, the proof, and the edit list
# A change lists the spares whose pins the base's wires shut in, one a line, in its own avoid.txt.
ECO_AVOID := $(wildcard eco/$(ECO_NAME)/avoid.txt)

$(ECO_DIR)/edits.txt $(ECO_DIR)/reports/spares.txt &: $(ECO_DIR)/mapped.v $(ECO_DIR)/state.json \
                                                      $(ECO_DIR)/arrivals.txt $(ECO_AVOID)
	python3 flow/eco_patch.py assign $(eco_netlists) --logic $(ECO_DIR)/mapped.v $(if $(ECO_AVOID),--avoid $(ECO_AVOID)) \
	  --arrivals $(ECO_DIR)/arrivals.txt --period $(ECO_PERIODS) --max-fanout $(ECO_MAX_FANOUT) --prefix $(ECO_NAME) \
	  --edits $(ECO_DIR)/edits.txt --report $(ECO_DIR)/reports/spares.txt > $(ECO_DIR)/assign.log \
	  || { cat $(ECO_DIR)/assign.log; rm -f $(ECO_DIR)/edits.txt; exit 1; }
	grep -vE "^Read" $(ECO_DIR)/assign.log

# Edits on the base database, the hold reading of the new paths and their delay cells
$(ECO_DIR)/1_edit.def $(ECO_DIR)/route_nets.txt $(ECO_DIR)/reports/eco_hold.txt &: \
    $(VDET_DIR)/final.odb $(ECO_DIR)/edits.txt flow/vdet/eco_edit.tcl $(ECO_COMMON)
	$(eco_env) FLOW_CORNERS="slow fast" FLOW_ECO_EDITS=$(ECO_DIR)/edits.txt \
	  FLOW_ECO_HOLD_REPORT=$(ECO_DIR)/reports/eco_hold.txt $(call layout,flow/vdet/eco_edit.tcl,$(ECO_DIR)/1_edit.log)
	grep -E "^(Edits|Delay cell|Hold delay|New paths|Nets to route)" $(ECO_DIR)/1_edit.log

# Routing of the changed nets with every other wire held, spliced into the edited layout
# A try that leaves a pin shut in or a marker frees the held nets near it for the next one, which also
# draws the router's choices anew.
ECO_TRIES ?= 5

$(ECO_DIR)/2_route.def: $(ECO_DIR)/1_edit.def $(ECO_DIR)/route_nets.txt flow/vdet/eco_route.tcl $(ECO_COMMON)
	rm -f $@ $(ECO_DIR)/route_free.txt $(ECO_DIR)/2_route.*.log
	touch $(ECO_DIR)/route_free.txt
	for try in $$(seq $(ECO_TRIES)); do \
	  echo "Routing, try $$try"; \
	  ( $(eco_env) FLOW_CORNERS="" FLOW_ECO_TRY=$$try \
	    $(call layout,flow/vdet/eco_route.tcl,$(ECO_DIR)/2_route.$$try.log) ) > /dev/null && break; \
	  grep -E "^Route failed" $(ECO_DIR)/2_route.$$try.log || tail -n 5 $(ECO_DIR)/2_route.$$try.log; \
	done
	test -f $@
	cat $(ECO_DIR)/2_route.*.log | grep -E "^(Held|Diode|Antenna diodes|Wrote)"

$(ECO_DIR)/3_route.def: $(ECO_DIR)/2_route.def $(VDET_DIR)/final.def flow/splice_def.py
	python3 flow/splice_def.py --base $(VDET_DIR)/final.def --edited $(ECO_DIR)/1_edit.def \
	  --routed $(ECO_DIR)/2_route.def --nets $(ECO_DIR)/route_nets.txt --free $(ECO_DIR)/route_free.txt \
	  --lef $(firstword $(VDET_CELL_LEFS)) --layers $(ECO_LAYERS) --out $@ > $(ECO_DIR)/splice.log \
	  || { tail -n 20 $(ECO_DIR)/splice.log; exit 1; }
	tail -n 3 $(ECO_DIR)/splice.log

# Final database, DEF and netlist, and the extracted timing
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: \
    $(ECO_DIR)/3_route.def flow/vdet/eco_final.tcl $(ECO_COMMON)
	$(eco_env) FLOW_CORNERS="slow fast" $(call layout,flow/vdet/eco_final.tcl,$(ECO_DIR)/final.log)
	grep -E "^(Routed nets|Final)" $(ECO_DIR)/final.log

# GDS as the base's, with fill made again only in the tiles whose drawn shapes changed
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(VDET_DIR)/final.gds $(VDET_GDS) flow/merge_gds.py flow/fill_gds.py
	python3 flow/merge_gds.py --def $(ECO_DIR)/final.def --tech $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map \
	  --lef $(abspath $(VDET_LEFS)) --gds $(VDET_GDS) --allow-empty '$(ENGINE_GDS_EMPTY)' --out $(ECO_DIR)/unfilled.gds \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/gds.log; exit 1; }
	tail -n 1 $(ECO_DIR)/gds.log
	python3 flow/fill_gds.py --gds $(ECO_DIR)/unfilled.gds --lef $(VDET_LEFS) --layers $(VDET_FILL_LAYERS) \
	  --blocks $(ENGINE) --block-margin $(VDET_FILL_MARGIN) --base $(VDET_DIR)/final.gds --base-unfilled $(VDET_DIR)/unfilled.gds \
	  --out $@ > $(ECO_DIR)/fill.log 2>&1 || { tail -n 30 $(ECO_DIR)/fill.log; exit 1; }
	grep -E "^(Fill|Wrote)" $(ECO_DIR)/fill.log

# Each layer of the GDS against the base's
$(ECO_DIR)/reports/xor.txt: $(ECO_DIR)/final.gds $(VDET_DIR)/final.gds flow/xor_gds.py
	python3 flow/xor_gds.py --base $(VDET_DIR)/final.gds --changed $(ECO_DIR)/final.gds --allow $(ECO_LAYERS) \
	  --lyp $(KIT_DIR)/sg13g2.lyp --report $@.new > $(ECO_DIR)/xor.log || { cat $(ECO_DIR)/xor.log; exit 1; }
	cat $(ECO_DIR)/xor.log
	mv $@.new $@

# Timing, electrical rules and the frozen layout of the change, by its own sign-off configuration
eco_slack: eco_patches $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --only slack,electrical,frozen --out build/signoff/$(ECO_NAME).slack

# Slack of the new paths on the routed change, with the whole sign-off's extraction, one corner and one
# mode a session (the stage read them before routing in reports/eco_hold.txt, functional mode only).
# Run after the change's whole sign-off.
ECO_SIGNOFF ?= build/signoff/$(ECO_NAME)

.PHONY: eco_paths
eco_paths: eco_patches $(foreach corner,slow fast,$(ECO_DIR)/reports/eco_paths.$(corner).txt \
             $(ECO_DIR)/reports/eco_paths.shift.$(corner).txt)

# $(call eco_paths_report,CORNER,SPEF,MODE,SDC,NAME): NAME is the report's and log's name
define eco_paths_report
$(ECO_DIR)/reports/eco_paths.$(5).txt: $(ECO_DIR)/final.odb $(ECO_DIR)/route_nets.txt \
    $(ECO_SIGNOFF)/parasitics/$(2) $(4) flow/vdet/eco_paths.tcl $(ECO_COMMON)
	$$(eco_env) FLOW_SDC=$(4) FLOW_ECO_MODE=$(3) FLOW_CORNERS=$(1) FLOW_ECO_DB=$(ECO_DIR)/final.odb \
	  FLOW_ECO_SPEF=$(ECO_SIGNOFF)/parasitics/$(2) FLOW_ECO_ROUTE_LIST=$(ECO_DIR)/route_nets.txt \
	  FLOW_ECO_PATHS=$$@ $$(call layout,flow/vdet/eco_paths.tcl,$(ECO_DIR)/paths_$(5).log)
	grep -E "^New paths" $(ECO_DIR)/paths_$(5).log
endef
$(eval $(call eco_paths_report,slow,slow_1p08V_125C.spef,func,$(VDET_SDC),slow))
$(eval $(call eco_paths_report,fast,fast_1p32V_m40C.spef,func,$(VDET_SDC),fast))
$(eval $(call eco_paths_report,slow,slow_1p08V_125C.spef,shift,constraints/vdet.shift.sdc,shift.slow))
$(eval $(call eco_paths_report,fast,fast_1p32V_m40C.spef,shift,constraints/vdet.shift.sdc,shift.fast))

# Metal-only change vdet_eco1 on the routed top

# The base is the routed top in VDET_DIR. The patched synthesis (make vdet_eco1_synth) writes
# VDET_ECO1_SYNTH.
VDET_ECO1_DIR    ?= build/vdet_eco1
VDET_ECO1_SYNTH  ?= $(VDET_ECO1_DIR)/synth.v
VDET_ECO1_LOGIC  := flow/eco_patch.py flow/eco_netlist.py
VDET_ECO1_COMMON := flow/load.tcl $(VDET_SETTINGS) $(LAYOUT_HOOKS)

# Periods of the clocks that the new registers take, in ns, for the choice of spares
VDET_ECO1_PERIODS := core_clk=8.417 axi_clk=16.834

# Loads that a net may drive, as the repair keeps them (max_fanout of the settings)
VDET_ECO1_MAX_FANOUT := 8

# Signal layers that the change may use; every other layer of the GDS, fill included, stays as in the base
VDET_ECO1_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

# Thread count of the change's layout runs, fixed so that the stage repeats exactly (run eco1-r2 used 4)
VDET_ECO1_THREADS := 4
$(VDET_ECO1_DIR)/%: TOOL_THREADS = $(VDET_ECO1_THREADS)

vdet_eco1_env = FLOW_SETTINGS=$(VDET_SETTINGS) FLOW_RESULTS=$(VDET_ECO1_DIR) FLOW_NETLIST=$(VDET_DIR)/final.v \
                FLOW_SDC=$(VDET_SDC) FLOW_THREADS=$(TOOL_THREADS) FLOW_RTL="$(VDET_RTL)" \
                FLOW_LIBS="$(VDET_LIBS)" FLOW_FAST_LIBS="$(VDET_FAST_LIBS)" FLOW_TYP_LIBS="$(VDET_TYP_LIBS)" \
                FLOW_LEFS="$(VDET_LEFS)" FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_ECO_BASE=$(VDET_DIR)

vdet_eco1_netlists = --base $(VDET_DIR)/final.v --base-def $(VDET_DIR)/final.def --patched $(VDET_ECO1_SYNTH) \
                     --lef $(VDET_CELL_LEFS) $(ENGINE_LEF) --lib $(firstword $(VDET_CELL_LIBS)) --state $(VDET_ECO1_DIR)/state.json

.PHONY: vdet_eco1 vdet_eco1_logic vdet_eco1_gds vdet_eco1_xor vdet_eco1_slack vdet_eco1_base_slack

vdet_eco1: $(VDET_ECO1_DIR)/final.def $(VDET_ECO1_DIR)/final.gds $(VDET_ECO1_DIR)/reports/xor.txt
vdet_eco1_logic: $(VDET_ECO1_DIR)/edits.txt
vdet_eco1_gds: $(VDET_ECO1_DIR)/final.gds
vdet_eco1_xor: $(VDET_ECO1_DIR)/reports/xor.txt

# New and changed registers and their logic on the base's nets, mapped onto the spare gates' cells
$(VDET_ECO1_DIR)/logic.v $(VDET_ECO1_DIR)/state.json $(VDET_ECO1_DIR)/cells.txt $(VDET_ECO1_DIR)/nets.txt &: \
    $(VDET_DIR)/final.v $(VDET_DIR)/final.def $(VDET_ECO1_SYNTH) $(VDET_ECO1_LOGIC)
	mkdir -p $(VDET_ECO1_DIR)/reports
	python3 flow/eco_patch.py find $(vdet_eco1_netlists) --logic $(VDET_ECO1_DIR)/logic.v \
	  --cells $(VDET_ECO1_DIR)/cells.txt --nets $(VDET_ECO1_DIR)/nets.txt > $(VDET_ECO1_DIR)/find.log \
	  || { cat $(VDET_ECO1_DIR)/find.log; exit 1; }
	grep -vE "^Read" $(VDET_ECO1_DIR)/find.log

# Arrival times in the base of the nets that the new logic reads, for the choice of spares
$(VDET_ECO1_DIR)/arrivals.txt: $(VDET_ECO1_DIR)/nets.txt $(VDET_DIR)/final.odb $(VDET_DIR)/final.spef flow/vdet/eco_arrivals.tcl \
                               $(VDET_ECO1_COMMON)
	$(vdet_eco1_env) FLOW_CORNERS=slow FLOW_ECO_NETS=$< FLOW_ECO_ARRIVALS=$@ \
	  $(call layout,flow/vdet/eco_arrivals.tcl,$(VDET_ECO1_DIR)/arrivals.log)
	grep -E "^Arrivals" $(VDET_ECO1_DIR)/arrivals.log

VDET_ECO1_MAP_SDC ?= constraints/vdet_eco1.map.sdc

# Bounds of the mapping: the own file's, and one for each path by the base's arrival times
$(VDET_ECO1_DIR)/logic.sdc: $(VDET_ECO1_DIR)/state.json $(VDET_ECO1_DIR)/arrivals.txt $(VDET_ECO1_MAP_SDC) $(VDET_ECO1_LOGIC)
	python3 flow/eco_patch.py budget $(vdet_eco1_netlists) --arrivals $(VDET_ECO1_DIR)/arrivals.txt \
	  --period $(VDET_ECO1_PERIODS) --bounds $(VDET_ECO1_MAP_SDC) $@ > $(VDET_ECO1_DIR)/budget.log \
	  || { cat $(VDET_ECO1_DIR)/budget.log; exit 1; }
	cat $(VDET_ECO1_DIR)/budget.log

$(VDET_ECO1_DIR)/mapped.v: $(VDET_ECO1_DIR)/logic.v $(VDET_ECO1_DIR)/cells.txt $(VDET_ECO1_DIR)/logic.sdc
	$(call map_cells,$(VDET_ECO1_DIR)/logic.v,$(VDET_ECO1_DIR)/cells.txt,$(firstword $(VDET_CELL_LIBS)),$@,$(VDET_ECO1_DIR)/map.log,$(VDET_ECO1_DIR)/logic.sdc)

# Spares for the mapped logic, the dead cells, the proof, and the edit list
# Spares whose pins the base's wires shut in are avoided (VDET_ECO1_AVOID).
VDET_ECO1_AVOID ?= flow/vdet/eco1_avoid.txt

$(VDET_ECO1_DIR)/edits.txt $(VDET_ECO1_DIR)/reports/spares.txt &: $(VDET_ECO1_DIR)/mapped.v $(VDET_ECO1_DIR)/state.json \
                                                                    $(VDET_ECO1_DIR)/arrivals.txt $(VDET_ECO1_AVOID)
	python3 flow/eco_patch.py assign $(vdet_eco1_netlists) --logic $(VDET_ECO1_DIR)/mapped.v --avoid $(VDET_ECO1_AVOID) \
	  --arrivals $(VDET_ECO1_DIR)/arrivals.txt --period $(VDET_ECO1_PERIODS) --max-fanout $(VDET_ECO1_MAX_FANOUT) \
	  --edits $(VDET_ECO1_DIR)/edits.txt --report $(VDET_ECO1_DIR)/reports/spares.txt > $(VDET_ECO1_DIR)/assign.log \
	  || { cat $(VDET_ECO1_DIR)/assign.log; rm -f $(VDET_ECO1_DIR)/edits.txt; exit 1; }
	grep -vE "^Read" $(VDET_ECO1_DIR)/assign.log

# Edits on the base database, the hold reading of the new paths and their delay cells
$(VDET_ECO1_DIR)/1_edit.def $(VDET_ECO1_DIR)/route_nets.txt $(VDET_ECO1_DIR)/reports/eco1_hold.txt &: \
    $(VDET_DIR)/final.odb $(VDET_DIR)/final.spef $(VDET_ECO1_DIR)/edits.txt flow/vdet/eco_edit.tcl $(VDET_ECO1_COMMON)
	$(vdet_eco1_env) FLOW_CORNERS="slow fast" FLOW_ECO_EDITS=$(VDET_ECO1_DIR)/edits.txt \
	  FLOW_ECO_HOLD_REPORT=$(VDET_ECO1_DIR)/reports/eco1_hold.txt $(call layout,flow/vdet/eco_edit.tcl,$(VDET_ECO1_DIR)/1_edit.log)
	grep -E "^(Edits|Delay cell|Hold delay|New paths|Nets to route)" $(VDET_ECO1_DIR)/1_edit.log

# Routing of the changed nets with every other wire held, spliced into the edited layout
# A try that leaves a pin shut in or a marker frees the held nets near it for the next one, which also
# draws the router's choices anew.
VDET_ECO1_TRIES ?= 5

$(VDET_ECO1_DIR)/2_route.def: $(VDET_ECO1_DIR)/1_edit.def $(VDET_ECO1_DIR)/route_nets.txt flow/vdet/eco_route.tcl $(VDET_ECO1_COMMON)
	rm -f $@ $(VDET_ECO1_DIR)/route_free.txt $(VDET_ECO1_DIR)/2_route.*.log
	touch $(VDET_ECO1_DIR)/route_free.txt
	for try in $$(seq $(VDET_ECO1_TRIES)); do \
	  echo "Routing, try $$try"; \
	  ( $(vdet_eco1_env) FLOW_CORNERS="" FLOW_ECO_TRY=$$try \
	    $(call layout,flow/vdet/eco_route.tcl,$(VDET_ECO1_DIR)/2_route.$$try.log) ) > /dev/null && break; \
	  grep -E "^Route failed" $(VDET_ECO1_DIR)/2_route.$$try.log || tail -n 5 $(VDET_ECO1_DIR)/2_route.$$try.log; \
	done
	test -f $@
	cat $(VDET_ECO1_DIR)/2_route.*.log | grep -E "^(Held|Diode|Antenna diodes|Wrote)"

$(VDET_ECO1_DIR)/3_route.def: $(VDET_ECO1_DIR)/2_route.def $(VDET_DIR)/final.def flow/splice_def.py
	python3 flow/splice_def.py --base $(VDET_DIR)/final.def --edited $(VDET_ECO1_DIR)/1_edit.def \
	  --routed $(VDET_ECO1_DIR)/2_route.def --nets $(VDET_ECO1_DIR)/route_nets.txt --free $(VDET_ECO1_DIR)/route_free.txt \
	  --lef $(firstword $(VDET_CELL_LEFS)) --layers $(VDET_ECO1_LAYERS) --out $@ > $(VDET_ECO1_DIR)/splice.log \
	  || { tail -n 20 $(VDET_ECO1_DIR)/splice.log; exit 1; }
	tail -n 3 $(VDET_ECO1_DIR)/splice.log

# Final database, DEF and netlist, and the extracted timing
$(VDET_ECO1_DIR)/final.odb $(VDET_ECO1_DIR)/final.def $(VDET_ECO1_DIR)/final.v $(VDET_ECO1_DIR)/final.spef &: \
    $(VDET_ECO1_DIR)/3_route.def flow/vdet/eco_final.tcl $(VDET_ECO1_COMMON)
	$(vdet_eco1_env) FLOW_CORNERS="slow fast" $(call layout,flow/vdet/eco_final.tcl,$(VDET_ECO1_DIR)/final.log)
	grep -E "^(Routed nets|Final)" $(VDET_ECO1_DIR)/final.log

# GDS as the base's, with fill made again only in the tiles whose drawn shapes changed
$(VDET_ECO1_DIR)/final.gds: $(VDET_ECO1_DIR)/final.def $(VDET_DIR)/final.gds $(VDET_GDS) flow/merge_gds.py flow/fill_gds.py
	python3 flow/merge_gds.py --def $(VDET_ECO1_DIR)/final.def --tech $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map \
	  --lef $(abspath $(VDET_LEFS)) --gds $(VDET_GDS) --allow-empty '$(ENGINE_GDS_EMPTY)' --out $(VDET_ECO1_DIR)/unfilled.gds \
	  > $(VDET_ECO1_DIR)/gds.log 2>&1 || { tail -n 30 $(VDET_ECO1_DIR)/gds.log; exit 1; }
	tail -n 1 $(VDET_ECO1_DIR)/gds.log
	python3 flow/fill_gds.py --gds $(VDET_ECO1_DIR)/unfilled.gds --lef $(VDET_LEFS) --layers $(VDET_FILL_LAYERS) \
	  --blocks $(ENGINE) --block-margin $(VDET_FILL_MARGIN) --base $(VDET_DIR)/final.gds --base-unfilled $(VDET_DIR)/unfilled.gds \
	  --out $@ > $(VDET_ECO1_DIR)/fill.log 2>&1 || { tail -n 30 $(VDET_ECO1_DIR)/fill.log; exit 1; }
	grep -E "^(Fill|Wrote)" $(VDET_ECO1_DIR)/fill.log

# Each layer of the GDS against the base's
$(VDET_ECO1_DIR)/reports/xor.txt: $(VDET_ECO1_DIR)/final.gds $(VDET_DIR)/final.gds flow/xor_gds.py
	python3 flow/xor_gds.py --base $(VDET_DIR)/final.gds --changed $(VDET_ECO1_DIR)/final.gds --allow $(VDET_ECO1_LAYERS) \
	  --lyp $(KIT_DIR)/sg13g2.lyp --report $@.new > $(VDET_ECO1_DIR)/xor.log || { cat $(VDET_ECO1_DIR)/xor.log; exit 1; }
	cat $(VDET_ECO1_DIR)/xor.log
	mv $@.new $@

# Timing, electrical rules and the frozen layout of the change, and the base's timing to compare
vdet_eco1_slack: $(VDET_ECO1_DIR)/final.def $(VDET_ECO1_DIR)/final.gds
	$(SIGNOFF) run signoff/vdet_eco1.toml --only slack,electrical,frozen --out build/signoff/eco1.slack

vdet_eco1_base_slack: $(VDET_DIR)/final.def $(VDET_DIR)/final.gds
	$(SIGNOFF) run signoff/vdet.toml --only slack,electrical --out build/signoff/eco1.base.slack

# Slack of the new paths on the routed change, with the whole sign-off's extraction, one corner and one
# mode a session (the stage read them before routing in reports/eco1_hold.txt, functional mode only).
# Run after the whole sign-off of vdet_eco1.
VDET_ECO1_SIGNOFF ?= build/signoff/vdet_eco1

.PHONY: vdet_eco1_paths
vdet_eco1_paths: $(foreach corner,slow fast,$(VDET_ECO1_DIR)/reports/eco1_paths.$(corner).txt \
                   $(VDET_ECO1_DIR)/reports/eco1_paths.shift.$(corner).txt)

# $(call vdet_eco1_paths,CORNER,SPEF,MODE,SDC,NAME): NAME is the report's and log's name
define vdet_eco1_paths
$(VDET_ECO1_DIR)/reports/eco1_paths.$(5).txt: $(VDET_ECO1_DIR)/final.odb $(VDET_ECO1_DIR)/route_nets.txt \
    $(VDET_ECO1_SIGNOFF)/parasitics/$(2) $(4) flow/vdet/eco_paths.tcl $(VDET_ECO1_COMMON)
	$$(vdet_eco1_env) FLOW_SDC=$(4) FLOW_ECO_MODE=$(3) FLOW_CORNERS=$(1) FLOW_ECO_DB=$(VDET_ECO1_DIR)/final.odb \
	  FLOW_ECO_SPEF=$(VDET_ECO1_SIGNOFF)/parasitics/$(2) FLOW_ECO_ROUTE_LIST=$(VDET_ECO1_DIR)/route_nets.txt \
	  FLOW_ECO_PATHS=$$@ $$(call layout,flow/vdet/eco_paths.tcl,$(VDET_ECO1_DIR)/paths_$(5).log)
	grep -E "^New paths" $(VDET_ECO1_DIR)/paths_$(5).log
endef
$(eval $(call vdet_eco1_paths,slow,slow_1p08V_125C.spef,func,$(VDET_SDC),slow))
$(eval $(call vdet_eco1_paths,fast,fast_1p32V_m40C.spef,func,$(VDET_SDC),fast))
$(eval $(call vdet_eco1_paths,slow,slow_1p08V_125C.spef,shift,constraints/vdet.shift.sdc,shift.slow))
$(eval $(call vdet_eco1_paths,fast,fast_1p32V_m40C.spef,shift,constraints/vdet.shift.sdc,shift.fast))

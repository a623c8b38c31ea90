# Tool commands and the rules that call them

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
VIEWER  ?= openroad

# Router settings that OpenROAD's commands do not cover, sourced by the layout scripts
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# Thread count of every synthesis and layout run
TOOL_THREADS ?= 8

# $(call synthesize,LOG): synthesis by tools/synth.tcl, set up through SYNTH_* variables in the environment
define synthesize
$(SYNTH) --run-record $(basename $(1)).run.json tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
grep -E "FLOW-04[0-2]" $(1) || true
endef

# $(call layout,SCRIPT,LOG): one layout stage
define layout
$(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# $(call picture,SCRIPT,LOG): a picture from a DEF, drawn offscreen
define picture
QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# $(call map_cells,MODULE,CELLS,LIBERTY,NETLIST,LOG[,SDC]): synthesis of a small module onto the cells that
# a file lists, for area or within the SDC's bounds
define map_cells
tools/map_cells.sh $(1) $(2) $(3) $(4) $(5) $(6)
endef

# Power estimate of a stage. OpenROAD runs it, from the stage's DEF, because laypnr gives the clock pin
# of a scan flop half the internal power that OpenROAD and sign-off give it (tools/README.rst).
POWER_TOOL       ?= $(VIEWER)
POWER_DB_SUFFIX  ?= $(if $(filter $(PNR),$(POWER_TOOL)),.odb,.def)
POWER_HOOKS      ?= $(if $(filter $(PNR),$(POWER_TOOL)),$(LAYOUT_HOOKS),)

# $(call power_run,SCRIPT,LOG): one run of the power estimate
define power_run
$(POWER_TOOL) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }
endef

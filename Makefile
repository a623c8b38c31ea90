# Narrows-VDET build

SHELL := /bin/bash
.DEFAULT_GOAL := all
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/vdet/top.mk
include tools/top.mk
include tools/ref.mk
include port/port.mk

VDET_JSON := design.json
SIGNOFF ?= signoff

.PHONY: all cases test unit bench early ci signoff place synth

all: engine_place vdet_place

synth: engine_synth vdet_synth ref_sky130

place: engine_place vdet_place

# Regenerate the test cases from the reference model
cases:
	python3 model/gen_cases.py

# Model, wrappers and unit benches
test:
	python3 -m unittest discover -s tests/model
	python3 model/vdet_model.py --quiet tests/cases/*/
	tclsh port/map_kit.tcl --check
	tests/wrappers/run.sh 1
	$(MAKE) unit

unit:
	$(MAKE) -f tests/unit/front.mk all SEEDS=1
	$(MAKE) -f tests/unit/back.mk all SEEDS=1
	$(MAKE) -f tests/unit/sweep.mk all SEEDS=1
	$(MAKE) -f tests/unit/engine.mk all SEEDS=1

# The top-level testbench under the sign-off's own rules
bench:
	$(SIGNOFF) run signoff/vdet.toml --only lock,design,bench --out build/signoff/bench.vdet

# Constraints of both levels before routing
early: $(ENGINE_DIR)/4_gpl.def $(VDET_DIR)/synth.v
	$(SIGNOFF) run signoff/vdet_engine.toml --early $(ENGINE_DIR)/4_gpl.def --out build/signoff/early.vdet_engine
	$(SIGNOFF) run signoff/vdet.toml --early $(VDET_DIR)/synth.v --out build/signoff/early.vdet

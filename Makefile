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
include flow/ci.mk
include tools/equiv.mk
include tools/flat.mk
include flow/handoff.mk
include flow/spares.mk
include flow/docs.mk
include flow/antenna_strict.mk
include flow/power.mk
include flow/tree_rows.mk
include flow/power_estimate.mk
include eco/eco.mk
include tools/eco.mk
include flow/vdet/eco.mk

VDET_JSON := design.json
SIGNOFF ?= signoff
# Give SIGNOFF_FLAGS=--release to make signoff for a release, whose bars leave nothing open
SIGNOFF_FLAGS ?=

.PHONY: all cases test unit bench random_start early ci ci_signoff ci_signoff_vdet ci_signoff_engine port_checks signoff place synth handoff reference vdet_extra_drc

all: engine_place vdet_place

synth: engine_synth vdet_synth ref_sky130

place: engine_place vdet_place

# Regenerate the test cases from the reference model
cases:
	python3 model/gen_cases.py

# Model, wrappers, unit benches and the documents' markup
test:
	python3 flow/check_docs.py
	python3 -m unittest discover -s tests/model
	python3 -m unittest discover -s tests/eco1
	python3 -m unittest discover -s tests/power
	python3 model/vdet_model.py --quiet tests/cases/*/
	tclsh port/map_kit.tcl --check
	tests/wrappers/run.sh 1
	$(MAKE) memory_clock_test
	$(MAKE) unit

unit:
	$(MAKE) -f tests/unit/front.mk all SEEDS=1
	$(MAKE) -f tests/unit/back.mk all SEEDS=1
	$(MAKE) -f tests/unit/sweep.mk all SEEDS=1
	$(MAKE) -f tests/unit/engine.mk all SEEDS=1

# The top-level testbench under the sign-off's own rules
bench:
	$(SIGNOFF) run signoff/vdet.toml --only lock,design,bench --out build/signoff/bench.vdet

# The top-level testbench from random start states of the RTL, with every reset held from time zero.
# Give RANDOM_START_RTL a folder that holds another rtl/ tree to check that RTL instead.
RANDOM_STARTS ?= 4
RANDOM_START_RTL ?= .
random_start:
	python3 tests/random_start/run.py --starts $(RANDOM_STARTS) --rtl-root $(RANDOM_START_RTL)

# Constraints of both levels before routing
early: $(ENGINE_DIR)/4_gpl.def $(VDET_DIR)/synth.v
	$(SIGNOFF) run signoff/vdet_engine.toml --early $(ENGINE_DIR)/4_gpl.def --out build/signoff/early.vdet_engine
	$(SIGNOFF) run signoff/vdet.toml --early $(VDET_DIR)/synth.v --out build/signoff/early.vdet

# Both port checks on the synthesized netlists
port_checks: $(REF_DIR)/vdet.v $(VDET_DIR)/synth.v $(ENGINE_DIR)/synth.v
	tclsh port/check_map.tcl $(REF_DIR)/vdet.v $(VDET_DIR)/synth.v $(ENGINE_DIR)/synth.v
	port/check_records.sh $(REF_DIR)/vdet.v $(VDET_DIR)/synth.v $(ENGINE_DIR)/synth.v

# Sign-off groups that need only the sources
# Both levels side by side, each with its bench, mutants and coverage
ci_signoff: ci_signoff_vdet ci_signoff_engine

ci_signoff_vdet:
	$(SIGNOFF) run signoff/vdet.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci.vdet

ci_signoff_engine:
	$(SIGNOFF) run signoff/vdet_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci.vdet_engine

# What CI runs on every landing
ci:
	$(MAKE) test
	$(MAKE) -j2 ci_signoff
	$(MAKE) engine_place engine_gpl_check engine_equiv engine_check
	$(MAKE) vdet_synth vdet_equiv
	$(MAKE) vdet_place vdet_check
	$(MAKE) early
	$(MAKE) port_checks
	tests/xprop/run.sh $(VDET_DIR)/synth.v $(ENGINE_DIR)/synth.v

# Every level from the sources to GDS, its whole sign-off, then the project's own scripts.
# Each step runs even when one before it fails, and the target fails at the end if any did.
SIGNOFF_STEPS = \
  "$(MAKE) engine_final engine_gds engine_views engine_abstract $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).spares.csv" \
  "$(SIGNOFF) run signoff/vdet_engine.toml $(SIGNOFF_FLAGS) --out build/signoff/vdet_engine" \
  "$(MAKE) vdet_final vdet_gds" \
  "$(MAKE) vdet_views handoff_readback $(HANDOFF_DIR)/vdet/vdet.spares.csv" \
  "python3 flow/check_sources.py $(VDET_DIR)/reports/power_sources.txt signoff/vdet.toml" \
  "$(SIGNOFF) run signoff/vdet.toml $(SIGNOFF_FLAGS) --out build/signoff/vdet" \
  "$(MAKE) ref_sky130" \
  "tclsh port/check_map.tcl $(REF_DIR)/vdet.v $(VDET_DIR)/final.v $(ENGINE_DIR)/final.v" \
  "port/check_records.sh $(REF_DIR)/vdet.v $(VDET_DIR)/final.v $(ENGINE_DIR)/final.v" \
  "tests/xprop/run.sh $(VDET_DIR)/final.v $(ENGINE_DIR)/final.v" \
  "tests/scan/run.sh $(ENGINE_DIR)/final.v $(VDET_DIR)/final.v" \
  "$(MAKE) flat_timing" \
  "$(MAKE) compare_views" \
  "$(MAKE) power" \
  "$(MAKE) vdet_extra_drc"

# The kit's extra DRC rules on the top's filled GDS, from a copy of its configuration with them on.
# The top's own sign-off runs the main rules alone, as a release of this size does.
vdet_extra_drc:
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/vdet.toml > build/signoff/vdet_extra.toml
	grep -q '^extra_rules = true$$' build/signoff/vdet_extra.toml
	$(SIGNOFF) run build/signoff/vdet_extra.toml --only drc --out build/signoff/extra.vdet

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  bash -c "$$step" || { echo "signoff: FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed step(s) failed"; \
	test $$failed -eq 0

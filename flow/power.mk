# Power tables of both levels

POWER_DIR           ?= build/power
POWER_ENGINE_RUN    ?= build/signoff/$(ENGINE)
POWER_TOP_RUN       ?= build/signoff/vdet
POWER_ENGINE_SYNTH  ?= $(ENGINE_DIR)/synth.v
POWER_TOP_SYNTH     ?= $(VDET_DIR)/synth.v
POWER_ENGINE_COPIES ?= 4
POWER_DECISIONS     ?= flow/power/decisions.csv
POWER_SOURCES       := $(wildcard flow/power/*.py flow/power/*.csv flow/power/baseline/*.csv)

# Goals of both levels and the budget of the top's own cells, in mW
POWER_ENGINE_GOAL   ?= 30.0
POWER_TOP_GOAL      ?= 138.0
POWER_OWN_BUDGET    ?= 18.0

.PHONY: power power_test engine_power_compare

power: $(POWER_DIR)/compare.txt

# The partition first, whose candidates the top's table takes at four copies
$(POWER_DIR)/$(ENGINE).txt: $(POWER_SOURCES) $(POWER_ENGINE_RUN)/report.json
	python3 flow/power/breakdown.py --run $(POWER_ENGINE_RUN) --synth $(POWER_ENGINE_SYNTH) \
	  --record-valid rec_valid --copies $(POWER_ENGINE_COPIES) --decisions $(POWER_DECISIONS) --out $(POWER_DIR)

$(POWER_DIR)/vdet.txt: $(POWER_DIR)/$(ENGINE).txt $(POWER_TOP_RUN)/report.json $(POWER_ENGINE_RUN)/report.json
	python3 flow/power/breakdown.py --run $(POWER_TOP_RUN) --synth $(POWER_TOP_SYNTH) \
	  --partition $(POWER_ENGINE_RUN) --partition-csv $(POWER_DIR)/$(ENGINE).csv \
	  --record-valid res_valid --record-ready res_ready --decisions $(POWER_DECISIONS) --out $(POWER_DIR)

# Both levels against the baseline tables of release 1.4
$(POWER_DIR)/compare.txt: $(POWER_DIR)/vdet.txt
	python3 flow/power/compare.py --levels $(ENGINE) vdet --tables $(POWER_DIR) --decisions $(POWER_DECISIONS) \
	  --goal $(ENGINE)=$(POWER_ENGINE_GOAL) --goal vdet=$(POWER_TOP_GOAL) --own-budget $(POWER_OWN_BUDGET) \
	  --out $@

# The partition alone, while the top has no run
$(POWER_DIR)/compare.$(ENGINE).txt: $(POWER_DIR)/$(ENGINE).txt
	python3 flow/power/compare.py --levels $(ENGINE) --tables $(POWER_DIR) --decisions $(POWER_DECISIONS) \
	  --goal $(ENGINE)=$(POWER_ENGINE_GOAL) --own-budget $(POWER_OWN_BUDGET) --out $@

engine_power_compare: $(POWER_DIR)/compare.$(ENGINE).txt

power_test:
	python3 -m unittest discover -s tests/power -v

# Power tables of both levels

POWER_DIR           ?= build/power
POWER_ENGINE_RUN    ?= build/signoff/$(ENGINE)
POWER_TOP_RUN       ?= build/signoff/vdet
POWER_ENGINE_SYNTH  ?= $(ENGINE_DIR)/synth.v
POWER_TOP_SYNTH     ?= $(VDET_DIR)/synth.v
POWER_ENGINE_COPIES ?= 4
POWER_SOURCES       := $(wildcard flow/power/*.py flow/power/*.csv)

.PHONY: power power_test

power: $(POWER_DIR)/vdet.txt

# The partition first, whose candidates the top's table takes at four copies
$(POWER_DIR)/$(ENGINE).txt: $(POWER_SOURCES) $(POWER_ENGINE_RUN)/report.json
	python3 flow/power/breakdown.py --run $(POWER_ENGINE_RUN) --synth $(POWER_ENGINE_SYNTH) \
	  --record-valid rec_valid --copies $(POWER_ENGINE_COPIES) --out $(POWER_DIR)

$(POWER_DIR)/vdet.txt: $(POWER_DIR)/$(ENGINE).txt $(POWER_TOP_RUN)/report.json $(POWER_ENGINE_RUN)/report.json
	python3 flow/power/breakdown.py --run $(POWER_TOP_RUN) --synth $(POWER_TOP_SYNTH) \
	  --partition $(POWER_ENGINE_RUN) --partition-csv $(POWER_DIR)/$(ENGINE).csv \
	  --record-valid res_valid --record-ready res_ready --out $(POWER_DIR)

power_test:
	python3 -m unittest discover -s tests/power -v

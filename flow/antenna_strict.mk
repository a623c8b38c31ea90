# Stricter antenna reading of both levels' final GDS

ANTENNA_STRICT_DIR ?= build/antenna_strict
ANTENNA_DECKS      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna_strict antenna_strict_probe

antenna_strict: $(ANTENNA_STRICT_DIR)/$(ENGINE).summary.txt $(ANTENNA_STRICT_DIR)/vdet.summary.txt

# Derive the deck at run time. The kit's deck takes a net as protected when any diffusion joins it on
# any layer, so a driver that only a higher metal reaches hides the gates below it. This copy counts a
# diffusion only where it is joined at or below the layer being judged.
$(ANTENNA_STRICT_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "antenna_strict: the kit's deck no longer matches the edits"; exit 1; }
	mv $@.new $@

# Read one level's GDS and fail on any marker
$(ANTENNA_STRICT_DIR)/%.summary.txt: $(ANTENNA_STRICT_DIR)/strict.drc flow/antenna_strict.py build/%/final.gds
	python3 flow/antenna_strict.py --deck $< --gds build/$*/final.gds --top $* \
	  --report $(ANTENNA_STRICT_DIR)/$*.lyrdb --log $(ANTENNA_STRICT_DIR)/$*.log --summary $@

# Show that the reading flags an unprotected gate: an inverter input on a 200 um Metal1 wire
antenna_strict_probe: $(ANTENNA_STRICT_DIR)/strict.drc flow/antenna_strict.py
	python3 flow/antenna_strict.py --deck $< --probe --top probe --gds $(ANTENNA_STRICT_DIR)/probe.gds \
	  --report $(ANTENNA_STRICT_DIR)/probe.lyrdb --log $(ANTENNA_STRICT_DIR)/probe.log \
	  --summary $(ANTENNA_STRICT_DIR)/probe.summary.txt --expect-markers

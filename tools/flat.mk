# Flat timing of the top and its partitions

FLAT_DIR           ?= build/flat
FLAT_THREADS       ?= 4
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_SDC           ?=

# A class of checks reported apart and kept out of the verdict, as MODE KIND PORT (shift hold pix_rst_n).
# Left empty, every path decides.
FLAT_APART         ?=

# Sign-off outputs of each level
FLAT_TOP_RUN           ?= build/signoff/vdet
FLAT_PARTITION_RUN     ?= build/signoff/vdet_engine
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_RUN)/layout/final.v

# $(call flat_spef,LEVEL,CORNER): FLAT_TOP_SPEF_<corner> or FLAT_PARTITION_SPEF_<corner>, else the run's own
flat_spef = $(or $(FLAT_$(1)_SPEF_$(2)),$(FLAT_$(1)_RUN)/parasitics/$(2).spef)

# $(call flat_run,MODE,CORNER): one laypnr session, whose counts are added to passed and failed
# A session that stops without its closing line counts the checks it printed and one failure more.
define flat_run
log=$(FLAT_DIR)/$(1).$(2).log; rm -f $$log; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) FLAT_APART="$(FLAT_APART)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(call flat_spef,TOP,$(2)) FLAT_PARTITION_SPEF=$(call flat_spef,PARTITION,$(2)) \
  $(PNR) -exit -no_splash -threads $(FLAT_THREADS) -log $$log flow/flat_timing.tcl; \
counts=$$(grep -sE '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
if [ -z "$$counts" ]; then \
  echo "FAIL run: $(PNR) stopped before the end of $(1) at $(2), see $$log"; \
  pass_count=$$(grep -sc '^PASS ' $$log); fail_count=$$(grep -sc '^FAIL ' $$log); \
  counts="$${pass_count:-0} passed, $$(( $${fail_count:-0} + 1 )) failed"; \
fi; \
set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
echo;
endef

.PHONY: flat_timing

flat_logs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).log))

flat_timing:
	@mkdir -p $(FLAT_DIR)
	@passed=0; failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	echo "Flat timing of $(FLAT_MODES) at $(FLAT_CORNERS), reports in $(FLAT_DIR)"; \
	echo "Set apart from the verdict: $(or $(strip $(FLAT_APART)),nothing)"; \
	$(if $(strip $(FLAT_APART)),grep -hs '^Apart' $(flat_logs) || true;) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

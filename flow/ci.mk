# Placement checks run by CI

ENGINE_GPL_CHECK_DBS  ?= $(ENGINE_DIR)/4_gpl.odb $(ENGINE_DIR)/6_gpl_again.odb
ENGINE_GPL_CHECK_SDCS ?= $(ENGINE_SDC) constraints/$(ENGINE).shift.sdc
VDET_GPL_CHECK_DBS    ?= $(VDET_DIR)/4_gpl.odb $(VDET_DIR)/6_gpl_again.odb
VDET_GPL_CHECK_SDCS   ?= $(VDET_SDC) constraints/vdet.shift.sdc
CI_THREADS            ?= 4

.PHONY: engine_gpl_check vdet_gpl_check

# $(call gpl_check,ENV,DATABASES,SDCS,LOG_DIR): every database with every SDC, all reported before
# the rule fails. The layout checks run with the first SDC only, as they do not depend on it.
define gpl_check
failed=0; \
for database in $(2); do \
  scope=all; \
  for sdc in $(3); do \
    log=$(4)/check_gpl.$$(basename $$database .odb).$$(basename $$sdc .sdc).log; \
    ( $(1) FLOW_CHECK_DB=$$database FLOW_CHECK_SDC=$$sdc FLOW_CHECK_SCOPE=$$scope \
      $(call layout,flow/check_gpl.tcl,$$log) ) > /dev/null || failed=1; \
    grep -E "^(PASS|FAIL)|^Error" $$log || { tail -n 20 $$log; failed=1; }; \
    scope=timing; \
  done; \
done; \
exit $$failed
endef

engine_gpl_check: TOOL_THREADS = $(CI_THREADS)
engine_gpl_check: $(ENGINE_GPL_CHECK_DBS) $(ENGINE_GPL_CHECK_SDCS) flow/check_gpl.tcl
	$(call gpl_check,$(engine_env),$(ENGINE_GPL_CHECK_DBS),$(ENGINE_GPL_CHECK_SDCS),$(ENGINE_DIR))

vdet_gpl_check: TOOL_THREADS = $(CI_THREADS)
vdet_gpl_check: $(VDET_GPL_CHECK_DBS) $(VDET_GPL_CHECK_SDCS) flow/check_gpl.tcl
	$(call gpl_check,$(vdet_env),$(VDET_GPL_CHECK_DBS),$(VDET_GPL_CHECK_SDCS),$(VDET_DIR))

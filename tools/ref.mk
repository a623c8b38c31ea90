# sky130 reference synthesis

REF_DIR     ?= build/ref_sky130
REF_THREADS ?= 4
REF_SOURCES  = rtl/lib/vd_sync.sv \
               $(sort $(wildcard rtl/kit/sky130/*.sv)) \
               $(sort $(wildcard rtl/vdet_engine/*.sv)) \
               $(sort $(wildcard rtl/vdet/*.sv))

.PHONY: ref_sky130

ref_sky130: $(REF_DIR)/vdet.v

$(REF_DIR)/vdet.v: $(REF_SOURCES) port/ref_sky130.sdc tools/synth_ref_sky130.tcl
	mkdir -p $(REF_DIR)
	REF_TOP=vdet REF_DIR=$(REF_DIR) REF_SDC=port/ref_sky130.sdc REF_THREADS=$(REF_THREADS) \
	  REF_FILES="$(REF_SOURCES)" gatesyn tools/synth_ref_sky130.tcl > $(REF_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(REF_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(REF_DIR)/synth.log

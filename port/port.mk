# Port tooling

REF_DIR            ?= build/ref_sky130
IHP_TOP_NETLIST    ?=
IHP_ENGINE_NETLIST ?=

.PHONY: port_wrappers port_wrappers_check port_mapping port_check wrapper_bench

# regenerate the IHP wrappers from port/pins.tsv
port_wrappers:
	tclsh port/map_kit.tcl

port_wrappers_check:
	tclsh port/map_kit.tcl --check

# regenerate port/mapping.tsv from the reference netlist
port_mapping: $(REF_DIR)/vdet.v
	tclsh port/make_mapping.tcl --netlist $(REF_DIR)/vdet.v

port_check: $(REF_DIR)/vdet.v
	tclsh port/check_map.tcl $(REF_DIR)/vdet.v $(IHP_TOP_NETLIST) $(IHP_ENGINE_NETLIST)

wrapper_bench:
	tests/wrappers/run.sh 1 2 3

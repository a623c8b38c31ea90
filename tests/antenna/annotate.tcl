# Annotation of a block with an open input

read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
read_def tests/antenna/open_pin.def
source flow/antenna_values.tcl

# Write the abstract and its values, which must stop on open_in unless the exceptions name it
set work $::env(ANTENNA_WORK)
write_abstract_lef -bloat_occupied_layers $work/antenna_probe.raw.lef
annotate_abstract $work/antenna_probe.raw.lef $work/antenna_probe.lef antenna_probe

# Abstract of the partition

source flow/load.tcl
source flow/antenna_values.tcl
set stage 8_dpl
if {[info exists ::env(FLOW_ABSTRACT_STAGE)]} { set stage $::env(FLOW_ABSTRACT_STAGE) }
load_stage $stage

# Write the abstract, then give each signal pin the gate and diffusion areas behind it
write_abstract_lef -bloat_occupied_layers $results/$design.raw.lef
annotate_abstract $results/$design.raw.lef $results/$design.lef $design
file delete $results/$design.raw.lef

write_def $results/$design.def
puts "Wrote $results/$design.lef and $results/$design.def from $stage"

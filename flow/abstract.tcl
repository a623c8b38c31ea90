# Abstract of the partition

source flow/load.tcl
set stage 8_dpl
if {[info exists ::env(FLOW_ABSTRACT_STAGE)]} { set stage $::env(FLOW_ABSTRACT_STAGE) }
load_stage $stage

write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_def $results/$design.def
puts "Wrote $results/$design.lef and $results/$design.def from $stage"

# Abstract of the placed partition

source flow/load.tcl
load_stage 8_dpl

write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_def $results/$design.def
puts "Wrote $results/$design.lef and $results/$design.def"

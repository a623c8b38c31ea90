# Global placement

source flow/load.tcl
load_stage 3_pdn

global_placement -density $place_density -skip_io

save_stage 4_gpl

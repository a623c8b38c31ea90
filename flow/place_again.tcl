# Global placement after stitching

source flow/load.tcl
load_stage 5_stitch

global_placement -incremental -timing_driven -density $place_density -skip_io

save_stage 6_gpl_again

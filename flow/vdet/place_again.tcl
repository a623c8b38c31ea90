# Global placement of the top after stitching

source flow/load.tcl
load_stage 5_stitch

global_placement -incremental -timing_driven -routability_driven -density $place_density

save_stage 6_gpl_again

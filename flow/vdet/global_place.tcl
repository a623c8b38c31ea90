# Global placement of the top

source flow/load.tcl
load_stage 3_pdn

# Every port is fixed at the floorplan, so the placer may weigh routes and timing
global_placement -density $place_density -routability_driven

save_stage 4_gpl

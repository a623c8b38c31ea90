# Detailed placement

source flow/load.tcl
load_stage 7_resize

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_dpl

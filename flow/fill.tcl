# Fill cells

set ::clock_tree_built 1
source flow/load.tcl
load_stage 12_drt

# Fill the rows with plain fill cells, because decap cells break the kit's rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 13_fill

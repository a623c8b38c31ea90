# Placed netlist and estimated wires

set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(FLOW_PLACED_STAGE)
set out $::env(FLOW_PLACED_DIR)
file mkdir $out/layout $out/parasitics

# Write the netlist as placed
write_verilog -remove_cells $fill_cells $out/layout/final.v

# Free the test ports first, since the estimate leaves out every net that case analysis holds
# constant, and the shift mode times those nets
foreach port {scan_en test_mode} { unset_case_analysis [get_ports $port] }

# Estimate the wires of each loaded corner from the placement. The files take the sign-off's corner
# names, so that flat timing and the views check read this folder as they read a sign-off run's.
estimate_parasitics -placement -spef_file $out/parasitics/placed.spef
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set estimate [glob -nocomplain $out/parasitics/placed*$corner*.spef]
  if {[llength $estimate] != 1} { error "placed parasitics: no single estimate for $corner in $out/parasitics" }
  file rename -force [lindex $estimate 0] $out/parasitics/$name.spef
  puts "Wrote $out/parasitics/$name.spef"
}
puts [format "Placed: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

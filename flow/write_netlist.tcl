# Netlist of a placed stage

source flow/load.tcl

set database $::env(FLOW_NETLIST_DB)
puts "Loading $database"
read_db $database

# Write the whole netlist
set whole $::env(FLOW_NETLIST_OUT)
write_verilog $whole
puts "Wrote $whole"

# Drop the scan outputs and write the copy
# Their values come from the stitched chains, which the RTL does not hold, so the copy that the
# equivalence check reads must lack them as the reference does.
set removed {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {![string match "$scan_out_port\\\[*\\\]" $name] && $name ne $scan_out_port} { continue }
  if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
  odb::dbBTerm_destroy $bterm
  lappend removed $name
}
if {[llength $removed] < $scan_chains} {
  error "write_netlist: found [llength $removed] scan outputs for $scan_chains chains"
}
set copy $::env(FLOW_NETLIST_COPY)
write_verilog $copy
puts "Wrote $copy without [join $removed {, }]"

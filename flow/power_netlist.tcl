# Netlist of a stage for simulation

read_db $::env(FLOW_POWER_DB)
write_verilog $::env(FLOW_POWER_NETLIST)
puts "Wrote $::env(FLOW_POWER_NETLIST)"

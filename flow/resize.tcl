# Repair after placement

source flow/load.tcl
load_stage 6_gpl_again

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Put a buffer on every port, where the settings name a cell for it.
# Ports under case analysis are skipped by buffer_ports and get theirs one by one.
if {[info exists port_buffer_cell]} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
  set mended 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer_cell} { continue }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name -net_name port_net_$name
    incr mended
  }
  puts "Ports under case analysis given a buffer: $mended"
}

# Buffer the scan enable and the other wide nets, then fix slew and load
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Mend the fanout that the timing repair's new buffers can leave over the bound
repair_design -max_utilization $max_utilization

save_stage 7_resize

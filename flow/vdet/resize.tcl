# Repair of the top after placement

source flow/load.tcl
load_stage 6_gpl_again

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Put a buffer on every port. Ports under case analysis are skipped by buffer_ports and get theirs
# one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set mended 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] in $clock_ports} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer_cell} { continue }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name -net_name port_net_$name
  incr mended
}
puts "Ports under case analysis given a buffer: $mended"

# Buffer the long wires across the spine with a margin on slew and load, because the result merge
# and the line store drive buses over a millimetre, where a driver at its slew limit loses a
# nanosecond
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Give each tied pin its own tie cell, and keep the ties of a fenced memory in the fence beside its
# pins. Shared ties outside the channels would bring a wire into a channel for every tied memory pin.
repair_tie_fanout -separation $tie_separation
set fenced_ties 0
foreach tie [std_cells] {
  if {[[$tie getMaster] getName] ni $tie_cells} { continue }
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      set macro [$load getInst]
      if {![[$macro getMaster] isBlock]} { continue }
      set name [string map {\\ ""} [$macro getName]]
      foreach guide $guides {
        lassign $guide group area patterns
        foreach pattern $patterns {
          if {![string match [string map {[ \\[ ] \\]} $pattern] $name]} { continue }
          [[block] findGroup $group] addInst $tie
          incr fenced_ties
          break
        }
      }
    }
  }
}
puts "Ties kept in a memory's fence: $fenced_ties"

save_stage 7_resize

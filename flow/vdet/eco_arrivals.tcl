# Arrival times of the base nets that the change reads

set ::clock_tree_built 1
source flow/load.tcl
set base $::env(FLOW_ECO_BASE)
read_db $base/final.odb
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
source $::rc_script
run_hook after_load
read_spef $base/final.slow.spef

# Each net's latest arrival at its driver, its slack there and the clock that launches its worst path
set input [open $::env(FLOW_ECO_NETS)]
set output [open $::env(FLOW_ECO_ARRIVALS) w]
set count 0
while {[gets $input name] >= 0} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { error "No net $name in the base" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
  }
  if {$driver eq ""} { continue }
  set pin [expr {[string first / $driver] >= 0 ? [get_pins $driver] : [get_ports $driver]}]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set clock ""
  set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
  if {$path ne ""} { set clock [get_full_name [get_property $path startpoint_clock]] }
  puts $output [list $name $arrival [get_property $pin slack_max] $clock]
  incr count
}
close $input
close $output
puts "Arrivals: $count nets"

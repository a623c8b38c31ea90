#!/usr/bin/env tclsh
# Hand-off SPEF of one corner

source $::env(FLOW_SETTINGS)
lassign $argv corner input output

# Scale the capacitance unit as the flow's timing does, by the level's spread for the corner
set scale 1
if {[info exists spef_scales] && [dict exists $spef_scales $corner]} {
  set scale [dict get $spef_scales $corner]
}
set channel [open $input]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "handoff_spef: $input has no *C_UNIT 1 PF line"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "Handoff: wrote $output at the $corner corner, capacitance unit $scale pF"

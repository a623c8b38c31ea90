# Hand-off constraints of one mode

set ::clock_tree_built 1
source flow/load.tcl
set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_SDC)

# Read the layout and the parasitics of every corner
puts "Loading $database"
read_db $database
set spefs $::env(HANDOFF_SPEFS)
foreach {corner spef} $spefs {
  if {[llength $spefs] > 2} { read_spef -corner $corner $spef } else { read_spef $spef }
}

# Read the mode's constraints, which place the port delays at the registers' mean clock arrival.
# All corners are loaded, so the reference pin is the register nearest the mean at every corner.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
run_hook after_load
write_sdc -no_timestamp $output

# Check that the written file stands alone
set channel [open $output]
set text [read $channel]
close $channel
set lines [split $text \n]
set sourced [lsearch -all -regexp $lines {^\s*source\s}]
if {[llength $sourced]} {
  error "handoff: $output sources [llength $sourced] file(s): [lindex $lines [lindex $sourced 0]]"
}
if {[regexp {/opt/|/work/|/var/} $text path]} {
  error "handoff: $output names a path of this machine ($path)"
}
puts "Handoff: wrote $output from $sdc_file on $database, [llength $lines] lines, no source"
puts "Handoff: [llength [all_clocks]] clocks, [llength [lsearch -all -regexp $lines {^set_(input|output)_delay}]] port delays, [llength [lsearch -all -regexp $lines {^set_(false_path|max_delay|min_delay|multicycle_path)}]] exceptions"

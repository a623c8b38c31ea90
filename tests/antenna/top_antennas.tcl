# Antenna check of the routed top

foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)
set reports $::env(ANTENNA_REPORTS)
source flow/antenna_values.tcl

# Check every net
set violations [check_antennas -report_file $reports/antennas.txt]
puts "Antenna violations: $violations nets"
set channel [open $reports/antennas.txt]
set nets [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
close $channel

# Report each violating net in full, with the pins on it and their areas
set index 0
foreach {line name} $nets {
  set net [[ord::get_db_block] findNet $name]
  check_antennas -verbose -net $name -report_file $reports/net_$index.txt
  lassign [net_antenna_areas $net] gate diff
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
  }
  puts [format "Antenna net %s: gate %.4f um2, diffusion %.4f um2, %d pins: %s (report net_%d.txt)" \
    $name $gate $diff [llength $pins] [join $pins {, }] $index]
  incr index
}

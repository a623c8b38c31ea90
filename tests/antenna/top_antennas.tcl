# Antenna check of the routed top

foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)
set reports $::env(ANTENNA_REPORTS)

# Delete the instances that a pattern names, to see what they protect
if {[info exists ::env(ANTENNA_REMOVE)] && $::env(ANTENNA_REMOVE) ne ""} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(ANTENNA_REMOVE) [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Antenna check without $removed instances named $::env(ANTENNA_REMOVE)"
}

# Check every net
set violations [check_antennas -report_file $reports/antennas.txt]
puts "Antenna violations: $violations nets"
set channel [open $reports/antennas.txt]
set nets [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
close $channel

# Report each violating net in full, with the pins on it
set index 0
foreach {line name} $nets {
  set net [[ord::get_db_block] findNet $name]
  check_antennas -verbose -net $name -report_file $reports/net_$index.txt
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
  }
  puts [format "Antenna net %s: %d pins: %s (report net_%d.txt)" $name [llength $pins] [join $pins {, }] $index]
  incr index
}

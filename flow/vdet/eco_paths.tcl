# Slack of the metal-only change's new paths on its routed layout, read with the whole sign-off's
# extraction at one corner and one mode a session (FLOW_ECO_MODE names the mode of FLOW_SDC). In shift
# mode the test-mode reset and clock paths are live, which the functional mode does not show. A new
# path is one through a pin that the change connected (the "pin" lines of the edit step's route list).
# The stage itself read these paths before routing, on estimated wires, in the functional mode
# (reports/eco_hold.txt).

set ::clock_tree_built 1
source flow/load.tcl
read_db $::env(FLOW_ECO_DB)
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
source $::rc_script
run_hook after_load
read_spef $::env(FLOW_ECO_SPEF)
# The port delays count from the register whose clock arrives nearest the mean, picked with the
# extracted wires in place, as in sign-off
read_sdc $::sdc_file
set_propagated_clock [all_clocks]

# The new pins
set pins {}
set channel [open $::env(FLOW_ECO_ROUTE_LIST)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "pin"} { lappend pins "[lindex $line 1]/[lindex $line 2]" }
}
close $channel
if {[llength $pins] == 0} { error "No new pin in $::env(FLOW_ECO_ROUTE_LIST)" }

# Worst path of each endpoint through a new pin, or ending on it
proc new_paths {pins delay} {
  set rows {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "No pin $name in the changed top" }
    set found [find_timing_paths -path_delay $delay -through $pin -group_path_count 20 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      set found [find_timing_paths -path_delay $delay -to $pin -group_path_count 20 -endpoint_path_count 1]
    }
    foreach path $found {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set launch [expr {$launch eq "" ? "-" : [get_full_name $launch]}]
      set capture [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
      lappend rows [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $launch $capture [get_property $path slack]]
    }
  }
  # One row for each start and end, its worst slack
  set worst {}
  foreach row $rows {
    set key [lrange $row 0 1]
    if {![dict exists $worst $key] || [lindex $row 4] < [lindex [dict get $worst $key] 4]} { dict set worst $key $row }
  }
  return [lsort -real -index 4 [dict values $worst]]
}

set corner $::env(FLOW_CORNERS)
set mode $::env(FLOW_ECO_MODE)
if {$mode ni {func shift}} { error "FLOW_ECO_MODE is '$mode', not func or shift" }
set report [open $::env(FLOW_ECO_PATHS) w]
puts $report "# Paths through the [llength $pins] pins that $::env(FLOW_ECO_NAME) connected, corner $corner, mode $mode"
puts $report "# ($::sdc_file), with the extraction $::env(FLOW_ECO_SPEF). Written by flow/vdet/eco_paths.tcl."
set summary {}
foreach {delay check} {max setup min hold} {
  set rows [new_paths $pins $delay]
  if {[llength $rows] == 0} { error "No $check path through a new pin" }
  set between [lmap row $rows {expr {[lindex $row 2] ne [lindex $row 3] ? $row : [continue]}}]
  set within [lmap row $rows {expr {[lindex $row 2] eq [lindex $row 3] ? $row : [continue]}}]
  foreach {label group} [list "between clocks" $between "within one clock or from a port" $within] {
    puts $report "\n$check, $label: [llength $group] paths"
    puts $report [format "  %-48s %-48s %-8s %-8s %8s" "Start" "End" "Launch" "Capture" "Slack"]
    foreach row $group {
      lassign $row start end launch capture slack
      puts $report [format "  %-48s %-48s %-8s %-8s %8.3f" $start $end $launch $capture $slack]
    }
    set worst [expr {[llength $group] ? [format "%.3f ns" [lindex $group 0 4]] : "none"}]
    lappend summary "$check $label $worst"
  }
}
close $report
puts "New paths at $corner, mode $mode: [join $summary {; }]"

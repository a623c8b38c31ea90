# Power estimate of a stage

set ::clock_tree_built $::env(FLOW_POWER_PROPAGATED)
source flow/load.tcl

# Load the stage from its database, or from its DEF for a tool that reads no database of the router
set database $::env(FLOW_POWER_DB)
puts "Loading $database"
if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }
read_sdc $sdc_file
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $rc_script
run_hook after_load

# Wires of the stage
set parasitics $::env(FLOW_POWER_PARASITICS)
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    extract_routed $::env(FLOW_POWER_SPEF)
    read_extracted $::env(FLOW_POWER_SPEF)
  }
  default { error "power_estimate: unknown parasitics $parasitics" }
}

# Read the activity of every net under the scope
# The simulator writes nets only, and read_saif splits the flattened names at their '/', so each
# net's toggle count and high time are given to all pins of the net here.
proc read_net_activity {file scope} {
  # Match names without their escapes, which the file and the design's reader write differently
  set design_nets [dict create]
  foreach net [get_nets -hierarchical *] { dict set design_nets [string map {\\ {}} [get_full_name $net]] $net }

  set channel [open $file]
  set path {}
  set duration 0.0
  set unit 1e-12
  set nets 0
  set missing 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE ([0-9]+) (s|ms|us|ns|ps|fs)\)} $line -> count suffix]} {
      set unit [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $suffix]}]
      continue
    }
    if {[regexp {^\(DURATION ([0-9.eE+]+)\)} $line -> duration]} {
      set duration [expr {$duration * $unit * 1e9}]
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path [string map {\\/ /} $name]
      continue
    }
    if {$line eq "(NET"} {
      lappend path NET
      continue
    }
    if {$line eq ")"} {
      set path [lrange $path 0 end-1]
      continue
    }
    if {[join [lrange $path 0 end-1] /] ne $scope} { continue }
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\).*\(TC ([0-9]+)\)} $line -> name low high toggles]} { continue }
    # Leave a net that was unknown all along to propagation
    if {$low + $high == 0} { continue }
    set plain [string map {\\ {}} $name]
    if {![dict exists $design_nets $plain]} {
      if {[incr missing] <= 5} { puts "Not in the design: $name" }
      continue
    }
    set density [expr {$toggles / $duration}]
    set duty [expr {double($high) / ($low + $high)}]
    set ports [get_ports -quiet -filter "direction == input" $name]
    if {[llength $ports]} { set_power_activity -input_ports $ports -density $density -duty $duty }
    set pins [get_pins -quiet -of_objects [dict get $design_nets $plain]]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
      lappend ::annotated_nets $pins
    }
    incr nets
  }
  close $channel
  if {$duration == 0.0} { error "power_estimate: no DURATION in $file" }
  return [list $nets $missing]
}

set activity $::env(FLOW_POWER_ACTIVITY)
set ::refused_pins [dict create]
set ::annotated_nets {}
lassign [read_net_activity $activity $::env(FLOW_POWER_SCOPE)] net_count missing_count
puts "Activity of $net_count nets from $activity, $missing_count names not in the design"

# Keep the pins that would not take it, on the nets that a macro's output drives
foreach pins $::annotated_nets {
  if {[lindex [get_property [lindex $pins 0] activity] 2] ne "user"} {
    foreach pin $pins { dict set ::refused_pins [get_full_name $pin] 1 }
  }
}

# Count the pins by the source of their activity
# Every signal pin of a cell with a Liberty view counts, so that a file that misses a part of the
# design shows as pins left to propagation. Pins of the clock networks take the clocks' own activity
# whatever the file says, and are counted apart, as are the pins on the output nets of macros, which
# the power engine keeps idle whatever it is given.
set from_file 0
set from_clock 0
set refused 0
set propagated 0
set unannotated_file $::env(FLOW_POWER_UNANNOTATED)
set unannotated [open $unannotated_file w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} { continue }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} { continue }
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "user"} {
      incr from_file
    } elseif {$origin eq "clock"} {
      incr from_clock
    } elseif {[dict exists $::refused_pins [get_full_name $pin]]} {
      incr refused
      puts $unannotated "[get_full_name $pin] idle"
    } else {
      incr propagated
      puts $unannotated [get_full_name $pin]
    }
  }
}
close $unannotated
set pin_count [expr {$from_file + $propagated}]
set share [expr {$pin_count ? double($from_file) / $pin_count : 0.0}]
set pin_line [format "Pins with activity from the file: %d of %d (%.2f%%), propagated: %d, clock networks: %d, idle macro outputs: %d" \
                $from_file $pin_count [expr {100.0 * $share}] $propagated $from_clock $refused]
puts $pin_line

# Stop short of a figure where too few pins were annotated, or too many kept idle
set least $::env(FLOW_POWER_MIN_ANNOTATED)
if {$share < $least} {
  puts "FAIL power estimate: [format %.2f%% [expr {100.0 * $share}]] of the pins annotated, at least\
        [format %.2f%% [expr {100.0 * $least}]] needed (see $unannotated_file)"
  exit 1
}
set idle_share [expr {double($refused) / ($pin_count + $refused + $from_clock)}]
set most $::env(FLOW_POWER_MAX_IDLE)
if {$idle_share > $most} {
  puts "FAIL power estimate: [format %.2f%% [expr {100.0 * $idle_share}]] of the pins kept idle, at most\
        [format %.2f%% [expr {100.0 * $most}]] allowed (see $unannotated_file)"
  exit 1
}

# Power of every instance
set scene [sta::cmd_scene]
set partition_masters $::env(FLOW_POWER_PARTITIONS)
set partitions {}
set ranked {}
set table_file $::env(FLOW_POWER_INSTANCES)
set table [open $table_file w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set values [sta::instance_power $inst $scene]
  set row [list [get_full_name $inst] $cell]
  foreach value $values { lappend row [format %.6f [expr {$value * 1e3}]] }
  puts $table [join $row \t]
  lappend ranked [list [get_full_name $inst] $cell {*}[lrange $row 2 end]]
  if {[lsearch -exact $partition_masters $cell] >= 0} { lappend partitions [get_full_name $inst] [lindex $values 3] }
}
close $table

# Totals by group, in mW
# design_power gives internal, switching, leakage and total of the total and of each group in turn.
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
set report_file $::env(FLOW_POWER_REPORT)
set report [open $report_file w]
puts $report "Power estimate of [file tail $database] ($parasitics wires, typical corner, [file tail [info nameofexecutable]])"
puts $report "Activity: $activity, scope $::env(FLOW_POWER_SCOPE)"
puts $report $pin_line
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s" group internal switching leakage total]
foreach group $groups {
  set index [expr {4 * [lsearch -exact $groups $group]}]
  set row [lrange $values $index [expr {$index + 3}]]
  dict set group_mw $group [expr {[lindex $row 3] * 1e3}]
  puts $report [format "%-16s %10.3f %10.3f %10.4f %10.3f" $group \
                  {*}[lmap value $row { expr {$value * 1e3} }]]
}

# Partitions at their own figure
# A partition's view holds no power of its cells, so the level's own cells are the total less the
# partitions, and each partition is then counted at the figure of its own estimate or sign-off.
if {[llength $partitions]} {
  set partition_view 0.0
  foreach {name power} $partitions { set partition_view [expr {$partition_view + $power * 1e3}] }
  set own [expr {[dict get $group_mw total] - $partition_view}]
  set each $::env(FLOW_POWER_PARTITION_MW)
  set count [expr {[llength $partitions] / 2}]
  puts $report ""
  puts $report [format "Own cells (total less %d partitions at %.3f mW in their view): %.3f mW" $count $partition_view $own]
  puts $report [format "Level with each partition at %.3f mW: %.3f mW" $each [expr {$own + $count * $each}]]
  puts "Own cells: [format %.3f $own] mW"
}

# List the highest instances
set top_count 20
puts $report ""
puts $report "The $top_count highest instances (mW), all of them in [file tail $table_file]:"
puts $report [format "%-56s %-32s %9s %9s %9s %9s" instance cell internal switching leakage total]
foreach row [lrange [lsort -real -decreasing -index 5 $ranked] 0 [expr {$top_count - 1}]] {
  puts $report [format "%-56s %-32s %9s %9s %9s %9s" {*}$row]
}
close $report
puts "Total: [format %.3f [dict get $group_mw total]] mW, report $report_file"

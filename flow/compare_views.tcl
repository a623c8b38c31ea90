# Timing across the partitions' pins

set design vdet
set partition vdet_engine
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set table $::env(COMPARE_TABLE)
set_thread_count $::env(COMPARE_THREADS)
puts "Compare: $design in $mode mode at the $corner corner, partitions [expr {$side eq "flat" ? "flat" : "by their $side views"}]"

# Check the inputs
set top_netlist $::env(COMPARE_TOP_NETLIST)
set top_spef $::env(COMPARE_TOP_SPEF)
set sdc_file $::env(COMPARE_SDC)
set inputs [list $top_netlist $top_spef $sdc_file]
if {$side eq "flat"} {
  set partition_netlist $::env(COMPARE_PARTITION_NETLIST)
  set partition_spef $::env(COMPARE_PARTITION_SPEF)
  lappend inputs $partition_netlist $partition_spef
} else {
  set view $::env(COMPARE_VIEW)
  lappend inputs $view
}
foreach path $inputs {
  if {![file readable $path]} { error "compare: cannot read $path" }
}

# Find the memories of the netlists
set macros {}
foreach netlist [expr {$side eq "flat" ? [list $top_netlist $partition_netlist] : [list $top_netlist]}] {
  set stream [open $netlist]
  lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]
  close $stream
}
set macros [lsort -unique $macros]

# Read the views of the corner
# The kit has no -40 C view of the memories, so the fast corner takes their -55 C one.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$memory_corner.lib
}
if {$side ne "flat"} {
  puts "Compare: reading $view"
  read_liberty $view
}

# Link the top, with the partitions as netlists or as library cells
if {$side eq "flat"} { read_verilog $partition_netlist }
read_verilog $top_netlist
link_design -no_black_boxes $design
set instances [get_cells -filter "ref_name == $partition"]
if {[llength $instances] != 4} { error "compare: $design holds [llength $instances] copies of $partition, not 4" }

# Read the parasitics of the top, and of each copy when flat
read_spef $top_spef
if {$side eq "flat"} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $partition_spef
  }
}

with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+} [string trim $line]]} { puts "Compare: parasitics, [string trim $line]" }
}

# Read the constraints with the trees built, as sign-off does
set ::clock_tree_built 1
puts "Compare: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the constraints as read, for the flat session. The port delays count from the register nearest
# the mean clock arrival, and flat that mean would take in the partitions' registers too, which moves
# every port path of the top. Flat timing then places them as sign-off does.
if {[info exists ::env(COMPARE_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(COMPARE_WRITE_SDC)
  puts "Compare: wrote the constraints as read to $::env(COMPARE_WRITE_SDC)"
}

# Take the slack at each pin of each copy. Flat, a pin is timed at the cells inside that it joins: the
# loads of an input and the driver of an output, so that every path through the pin is counted.
proc inside_pins {pin} {
  set direction [get_property $pin direction]
  set found {}
  set iterator [[[$pin term] net] pin_iterator]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {[$leaf is_hierarchical]} { continue }
    if {($direction eq "input" && [get_property $leaf direction] eq "input") ||
        ($direction eq "output" && [get_property $leaf direction] eq "output")} {
      lappend found $leaf
    }
  }
  $iterator finish
  return $found
}

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string match *INF $slack] || abs($slack) > 1e20} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

set channel [open $table.new w]
puts $channel "# $design $mode $corner $side"
set count 0
foreach instance $instances {
  set name [get_full_name $instance]
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    set direction [get_property $pin direction]
    if {$port eq "core_clk" || $direction ni {input output}} { continue }
    set timed [expr {$side eq "flat" ? [inside_pins $pin] : [list $pin]}]
    if {![llength $timed]} { error "compare: nothing inside $name joins $port" }
    puts $channel [join [list $name $port $direction [worst $timed slack_max] [worst $timed slack_min]] \t]
    incr count
  }
}
close $channel
file rename -force $table.new $table
puts "Compare: wrote $count pins of [llength $instances] copies to $table"

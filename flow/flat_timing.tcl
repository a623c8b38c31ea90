# Flat timing of the top with its partitions

set design vdet
set partition vdet_engine
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Read an optional input, empty where it is not given
proc argument {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

set passed 0
set failed 0

# Count a check and print its verdict
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Print the counts and stop, with exit code 1 on any failure
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Sum up a search: worst slack, negative slack and failing endpoints
proc path_figures {delay args} {
  set worst ""
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  set count 0
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# Print the five worst paths of a search
proc print_paths {args} {
  foreach end [lrange [find_timing_paths {*}$args -group_path_count 5 -sort_by_slack] 0 4] {
    puts [format "    %8.3f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Give a slack in ns, or none where no path was found
proc slack_text {value} {
  if {$value eq ""} { return "none" }
  return [format "%.3f" $value]
}

puts "Flat timing of $design, $mode mode, corner $corner"

# Check the inputs
set sdc_file [argument FLAT_SDC]
if {$sdc_file eq ""} { set sdc_file constraints/$design.$mode.sdc }
set top_netlist [argument FLAT_TOP_NETLIST]
set partition_netlist [argument FLAT_PARTITION_NETLIST]
set top_spef [argument FLAT_TOP_SPEF]
set partition_spef [argument FLAT_PARTITION_SPEF]
foreach {name path} [list "top netlist" $top_netlist "$partition netlist" $partition_netlist constraints $sdc_file \
                          "top parasitics" $top_spef "$partition parasitics" $partition_spef] {
  check "input $name" [expr {$path ne "" && [file readable $path]}] [expr {$path eq "" ? "none given" : $path}]
}
if {![file readable $top_netlist] || ![file readable $partition_netlist] || ![file readable $sdc_file]} { finish }

# Find the memories of both netlists
set macros {}
foreach netlist [list $top_netlist $partition_netlist] {
  set stream [open $netlist]
  lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]
  close $stream
}
set macros [lsort -unique $macros]

# Read the views of the corner
# The kit has no -40 C view of the memories, so the fast corner takes their -55 C one.
set memory_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $memory_corners $corner]} {
  check "corner" 0 "$corner is none of [dict keys $memory_corners]"
  finish
}
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [list $cell_dir/sg13g2_stdcell_$corner.lib]
foreach macro $macros { lappend libs $sram_dir/${macro}_[dict get $memory_corners $corner].lib }
set missing {}
foreach lib $libs {
  if {![file readable $lib]} { lappend missing $lib }
}
check "views" [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing $missing" : "[llength $libs] Liberty files"}]
if {[llength $missing]} { finish }
puts "Reading [llength $libs] Liberty files of $corner"
foreach lib $libs { read_liberty $lib }

# Link the hierarchy
puts "Reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
set linked [link_design -no_black_boxes $design]
check "link" $linked "$design from Liberty and both netlists"
if {!$linked} { finish }
set instances [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]
check "instances" [expr {[llength $instances] > 0}] "[llength $instances] of $partition: [join $instances {, }]"

# Read the parasitics of each level
if {[file readable $top_spef]} {
  puts "Reading $top_spef"
  read_spef $top_spef
}
if {[file readable $partition_spef]} {
  foreach instance $instances {
    puts "Reading $partition_spef into $instance"
    read_spef -path $instance $partition_spef
  }
}

# Check that every driven net has parasitics
# A driver without loads (an unused memory output) has no net in the SPEF and is left out. report_net
# counts the loads across the partitions' ports, which get_pins -of_objects on the net does not.
sta::find_logic_constants
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated} $line]} { set list unannotated; continue }
  if {[regexp {^Found \d+ partially} $line]} { set list partial; continue }
  if {$line eq "" || $list eq ""} { continue }
  set object [get_pins -quiet $line]
  if {$object eq ""} { set object [get_ports -quiet $line] }
  if {$list eq "unannotated" && $object ne ""} {
    # A driver on no net, such as a spare gate's open output, has no wire to annotate
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { continue }
    with_output_to_variable text [list report_net [get_full_name $net]]
    if {[regexp {Number of loads: 0\M} $text]} { continue }
    # A tie cell's output, and the buffers after it, hold a constant, which wires estimated from a
    # placement leave out and which no path times
    with_output_to_variable value [list report_constant $object]
    if {[regexp {\s[01]\s*$} $value]} { continue }
  }
  if {$list eq "unannotated"} { lappend unannotated $line } else { lappend partial $line }
}
set detail "[llength $unannotated] unannotated and [llength $partial] partly annotated drivers"
if {[llength $unannotated] + [llength $partial]} {
  append detail " ([join [lrange [concat $unannotated $partial] 0 4] {, }][expr {[llength $unannotated] + [llength $partial] > 5 ? ", ..." : ""}])"
}
check "parasitics" [expr {[llength $unannotated] + [llength $partial] == 0}] $detail

# Read the constraints with the trees built
# The SDC puts the port delays at the mean clock arrival only where ::clock_tree_built is set. Flat, that
# mean covers the partitions' registers too, so port paths can differ from those of the top timed alone.
# The command goes to with_output_to_variable as a list, because sta evaluates a braced body in a scope
# of its own and drops its errors.
puts "Reading $sdc_file"
set ::clock_tree_built 1
with_output_to_variable messages [list read_sdc $sdc_file]
puts -nonewline $messages
set_propagated_clock [all_clocks]

# Fail on any warning from the constraints
# The router only warns on a line that it cannot apply. Warnings on parasitics come out here too, with the
# first timing that the SDC starts, and are left to the parasitics check.
set warnings {}
foreach line [split $messages \n] {
  if {[regexp -nocase {^\[?(warning|error)\M} $line] && ![regexp {parasitic|\.spef} $line]} { lappend warnings $line }
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
check "constraints" [expr {[llength $warnings] == 0 && [llength $clocks] > 0}] \
  "[llength $warnings] warnings from $sdc_file, clocks [join $clocks {, }]"

set figures [open $reports/$mode.$corner.txt w]

# Set apart the class of checks that the caller names
# The class is reported here and then made a false path, so that every other path into the same
# endpoints still decides the verdict.
set apart [argument FLAT_APART]
if {$apart ne ""} {
  lassign $apart apart_mode apart_kind apart_port
  set apart_delays {setup max hold min}
  set known [expr {[llength $apart] == 3 && [file readable constraints/$design.$apart_mode.sdc]
                   && [dict exists $apart_delays $apart_kind]}]
  check "apart class" $known "FLAT_APART '$apart' [expr {$known ? "names a mode, a kind and a port" : "is not MODE setup|hold PORT"}]"
  if {$known && $apart_mode eq $mode} {
    set port [get_ports -quiet $apart_port]
    check "apart port" [expr {$port ne ""}] "$apart_port [expr {$port eq "" ? "is no port of $design" : "is a port of $design"}]"
    if {$port ne ""} {
      set delay [dict get $apart_delays $apart_kind]
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr failing }
      }
      puts [format "Apart: %s-mode %s checks from %s at %s, %d endpoints, %d failing, worst %s ns, not in the verdict" \
              $mode $apart_kind $apart_port $corner [llength $ends] $failing [slack_text $worst]]
      foreach end [lrange $ends 0 19] {
        puts [format "    %8.3f  %s -> %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
      if {[llength $ends] > 20} { puts "    ... [expr {[llength $ends] - 20}] more in $reports/$mode.$corner.apart.rpt" }
      puts $figures [format "apart_%s_endpoints %d\napart_%s_failing %d\napart_%s_wns_ns %s" \
                       $apart_kind [llength $ends] $apart_kind $failing $apart_kind [slack_text $worst]]
      report_checks -from $port -path_delay $delay -group_path_count 1000 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > $reports/$mode.$corner.apart.rpt
      set_false_path -$apart_kind -from $port
    }
  }
}

# Time the whole design
puts "Timing setup and hold"
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  if {abs($worst) > 1e30} { set worst "" }
  set total [total_negative_slack -$delay]
  set count [lindex [path_figures $delay] 2]
  puts $figures [format "%s_wns_ns %s\n%s_tns_ns %.4f\n%s_failing %d" $side [slack_text $worst] $side $total $side $count]
  puts [format "%-8s %-6s worst %8s ns   TNS %9.3f ns   failing endpoints %d" $mode $side [slack_text $worst] $total $count]
  print_paths -path_delay $delay
  if {$worst eq ""} {
    check "$side" 0 "no path was timed"
  } else {
    check "$side" [expr {$worst >= 0}] [format "worst slack %.3f ns, TNS %.3f ns" $worst $total]
  }
}

# Time the paths across the partitions' ports
set ports [get_pins [lmap instance $instances { string cat $instance /* }]]
foreach {side delay} {setup max hold min} {
  lassign [path_figures $delay -through $ports] worst total count
  puts $figures [format "boundary_%s_wns_ns %s\nboundary_%s_tns_ns %.4f\nboundary_%s_failing %d" \
                   $side [slack_text $worst] $side $total $side $count]
  puts [format "%-8s %-6s across the ports: worst %s ns, TNS %.3f ns, failing endpoints %d" \
          $mode $side [slack_text $worst] $total $count]
  print_paths -through $ports -path_delay $delay
}

# Time each partition within itself
foreach instance $instances {
  set cells [get_cells $instance/*]
  set line [format "%-8s %s inside:" $mode $instance]
  foreach {side delay} {setup max hold min} {
    lassign [path_figures $delay -from $cells -to $cells] worst total count
    puts $figures [format "%s_%s_wns_ns %s\n%s_%s_tns_ns %.4f" $instance $side [slack_text $worst] $instance $side $total]
    append line [format " %s %s ns (TNS %.3f)," $side [slack_text $worst] $total]
  }
  puts [string trimright $line ,]
}
close $figures

# Write the worst paths
foreach {side delay} {setup max hold min} {
  set report $reports/$mode.$corner.$side.rpt
  report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
  report_checks -through $ports -path_delay $delay -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
  puts "Wrote $report"
}

finish

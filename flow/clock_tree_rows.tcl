# Clock tree rows

source flow/load.tcl
source flow/memory_clocks.tcl

set database $::env(FLOW_TREE_DB)
set report_file $::env(FLOW_TREE_REPORT)
set power_file [expr {[info exists ::env(FLOW_TREE_POWER)] ? $::env(FLOW_TREE_POWER) : ""}]
if {![file exists $database]} { error "tree rows: no database $database" }
if {$power_file ne "" && ![file exists $power_file]} { error "tree rows: no power table $power_file" }

# Load the database as a built tree
puts "Loading $database"
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
run_hook after_load

# Return the kind of a cell on a clock net: tree (buffer, inverter, delay), gate, diode or sink
proc clock_role {inst} {
  if {[is_clock_gate $inst]} { return gate }
  if {[clock_pass_input $inst] ne "NULL"} { return tree }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return sink }
  }
  if {[[$inst getMaster] isBlock]} { return sink }
  return diode
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  error "tree rows: [$inst getName] has no output"
}

# Walk a clock from its port. Every tree cell and gate gets its level, whether a gate lies above it,
# its fanout and the sinks it drives. A gate's enable and test pins are not clock loads.
proc walk_clock {port} {
  set cells {}
  set sinks {}
  set seen {}
  set pending [list [[[block] findBTerm $port] getNet] 0 0]
  while {[llength $pending]} {
    set pending [lassign $pending net level gated]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set role [clock_role $inst]
      if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} { set role sink }
      switch $role {
        diode { continue }
        sink {
          lappend sinks [list $iterm $gated]
          continue
        }
      }
      set child [output_net $inst]
      set loads [expr {$child eq "NULL" ? {} : [input_loads $child]}]
      set fanout 0
      set driven 0
      foreach load $loads {
        set load_role [clock_role [$load getInst]]
        if {$load_role eq "diode"} { continue }
        incr fanout
        if {$load_role eq "sink" || ($load_role eq "gate" && [[$load getMTerm] getName] ne "CLK")} { incr driven }
      }
      dict set cells $inst [dict create level [expr {$level + 1}] gated $gated role $role \
        master [[$inst getMaster] getName] net $child fanout $fanout sinks $driven]
      lappend pending $child [expr {$level + 1}] [expr {$gated || $role eq "gate"}]
    }
  }
  return [list $cells $sinks]
}

# Return the wire length of a net in microns, routed where it has wires, else its pins' HPWL
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { return [list [microns [$wire getLength]] routed] }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return [list 0.0 hpwl] }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]] hpwl]
}

proc cell_counts {masters} {
  set counts {}
  foreach master $masters { dict incr counts [string map {sg13g2_ ""} $master] }
  set words {}
  foreach master [lsort [dict keys $counts]] { lappend words "$master x[dict get $counts $master]" }
  return [join $words ", "]
}

# Read the power table, in mW by instance
set power {}
if {$power_file ne ""} {
  set channel [open $power_file]
  gets $channel header
  set columns [split $header \t]
  foreach column {instance internal_w switching_w leakage_w total_w} {
    if {$column ni $columns} { error "tree rows: $power_file has no column $column" }
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set values {}
    foreach column {internal_w switching_w leakage_w total_w} {
      lappend values [expr {1e3 * [lindex $fields [lsearch $columns $column]]}]
    }
    dict set power [string map {\\ ""} [lindex $fields 0]] $values
  }
  close $channel
  puts "Power table: [dict size $power] instances"
}

# Sum the power of some cells as internal, switching, leakage and total mW. Cells that the table
# lacks are counted in ::unpriced.
set unpriced {}
proc power_of {insts} {
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $insts {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $::power $name]} {
      dict set ::unpriced $name 1
      continue
    }
    set sums [lmap sum $sums value [dict get $::power $name] { expr {$sum + $value} }]
  }
  return $sums
}

# Return a power column of some cells, empty without a power table
proc power_column {insts} {
  if {![dict size $::power]} { return "" }
  return [format " %6.3f" [lindex [power_of $insts] 3]]
}

# Time the sinks on extracted wires where the database is routed, else on placement estimates
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $report_file].spef
  extract_routed $spef
  read_extracted $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ports [expr {[info exists clock_ports] ? $clock_ports : [list $clock_port]}]
set out [open $report_file w]
puts $out "Clock tree rows of $design, [file tail $database]"
puts $out "Database: $database"
puts $out "Power table: [expr {$power_file eq "" ? "none" : $power_file}]"
puts $out ""

foreach port $ports {
  if {[[block] findBTerm $port] eq "NULL"} {
    if {$port eq $clock_port} { error "tree rows: $design has no port $port" }
    puts $out "== $port: no such port\n"
    continue
  }
  lassign [walk_clock $port] cells sinks
  if {![llength $sinks]} { error "tree rows: the clock $port reaches no sink" }
  puts "Clock $port: [dict size $cells] tree cells and gates, [llength $sinks] sinks"

  puts $out "== $port"
  set port_net [[[block] findBTerm $port] getNet]
  puts $out "Port net [$port_net getName]: fanout [llength [input_loads $port_net]]"

  # Sort the sinks into scan registers, macros and other cells
  set registers 0
  set others {}
  foreach sink $sinks {
    set inst [[lindex $sink 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match $register_cell_pattern $master]} {
      incr registers
    } else {
      lappend others $master
    }
  }
  puts $out "Sinks: [llength $sinks], of which $registers scan registers[expr {[llength $others] ? ", others [cell_counts $others]" : ""}]"
  puts $out ""

  # Group the cells by level and side of the gates
  set rows {}
  set leaves {}
  set gates {}
  foreach inst [dict keys $cells] {
    set cell [dict get $cells $inst]
    dict lappend rows [list [dict get $cell level] [dict get $cell gated]] $inst
    if {[dict get $cell role] eq "gate"} {
      lappend gates $inst
    } elseif {[dict get $cell sinks] > 0} {
      lappend leaves $inst
    }
  }

  # Write the levels
  set power_head [expr {[dict size $power] ? "    mW" : ""}]
  puts $out "Levels (side: above or below a clock gate; buffers count inverters and delay cells)"
  puts $out [format "%5s %5s %7s %5s %7s %6s %6s%s  %s" level side buffers gates fanout mean sinks $power_head cells]
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $rows]]] {
    lassign $key level gated
    set insts [dict get $rows $key]
    set buffers {}
    set gate_count 0
    set fanout 0
    set driven 0
    set masters {}
    foreach inst $insts {
      set cell [dict get $cells $inst]
      if {[dict get $cell role] eq "gate"} { incr gate_count } else { lappend buffers $inst }
      incr fanout [dict get $cell fanout]
      incr driven [dict get $cell sinks]
      lappend masters [dict get $cell master]
    }
    set power_text [power_column $buffers]
    puts $out [format "%5d %5s %7d %5d %7d %6.2f %6d%s  %s" $level [expr {$gated ? "below" : "above"}] \
      [llength $buffers] $gate_count $fanout [expr {double($fanout) / [llength $insts]}] $driven $power_text \
      [cell_counts $masters]]
  }
  puts $out ""

  # Compare the gated and ungated trees
  set sides {0 {} 1 {}}
  foreach inst [dict keys $cells] {
    set cell [dict get $cells $inst]
    if {[dict get $cell role] ne "gate"} { dict lappend sides [dict get $cell gated] $inst }
  }
  set sink_counts {0 0 1 0}
  foreach sink $sinks { dict incr sink_counts [lindex $sink 1] }
  puts $out "Clock gates: [llength $gates] ([cell_counts [lmap inst $gates { dict get $cells $inst master }]])"
  if {[dict size $power]} {
    puts $out [format "Clock gates' power: %.3f mW, whole tree %.3f mW" [lindex [power_of $gates] 3] \
      [lindex [power_of [dict keys $cells]] 3]]
  }
  puts $out [format "%-18s %7s %6s%s" tree buffers sinks $power_head]
  foreach {gated label} {0 "ungated (above)" 1 "under the gates"} {
    set power_text [power_column [dict get $sides $gated]]
    puts $out [format "%-18s %7d %6d%s" $label [llength [dict get $sides $gated]] [dict get $sink_counts $gated] $power_text]
  }
  set direct 0
  foreach inst $gates { if {[dict get $cells $inst sinks] > 0} { incr direct } }
  puts $out "Gates that drive sinks directly: $direct"
  puts $out ""

  # Describe the leaves, with each leaf net's load and slew at the slow corner
  if {![llength $leaves]} { error "tree rows: the clock $port has no leaf buffer" }
  set histogram {}
  set total_length 0.0
  set total_sinks 0
  set methods {}
  set by_master {}
  foreach inst $leaves {
    set cell [dict get $cells $inst]
    set count [dict get $cell sinks]
    dict incr histogram [expr {$count > 8 ? ">8" : $count}]
    lassign [net_length [dict get $cell net]] length method
    dict incr methods $method
    set total_length [expr {$total_length + $length}]
    incr total_sinks $count
    set net [get_nets [[dict get $cell net] getName]]
    set slew [get_property [get_pins [output_pin $inst]] slew_max]
    dict lappend by_master [dict get $cell master] [list $count $length $inst \
      [get_property $net wire_capacitance] [get_property $net pin_capacitance] $slew]
  }
  set method_text [join [lmap {method count} $methods { expr {$method eq "routed" ? "$count routed" : "$count by placement HPWL"} }] ", "]
  puts $out "Leaves: [llength $leaves], driving $total_sinks sinks ([format %.2f [expr {double($total_sinks) / [llength $leaves]}]] a leaf)"
  puts $out "Sinks a leaf: [join [lmap count {1 2 3 4 5 6 7 8 >8} { expr {[dict exists $histogram $count] ? "$count:[dict get $histogram $count]" : "$count:0"} }] {  }]"
  puts $out [format "Leaf wire: %.0f um, mean %.1f um a leaf (%s)" $total_length [expr {$total_length / [llength $leaves]}] $method_text]
  if {[dict size $power]} {
    lassign [power_of $leaves] internal switching leakage total
    puts $out [format "Leaves' power: %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $total $internal $switching $leakage]
  }
  puts $out "Leaf cells (means a leaf; load in fF, slew in ns at the leaf output)"
  puts $out [format "%-10s %6s %6s %8s %7s %7s %6s%s" cell leaves sinks "wire um" "wire fF" "pin fF" slew \
    [expr {[dict size $power] ? "     mW internal  uW/leaf" : ""}]]
  foreach master [lsort [dict keys $by_master]] {
    set entries [dict get $by_master $master]
    set sums {0 0.0 {} 0.0 0.0 0.0}
    foreach entry $entries {
      set sums [lmap sum $sums value $entry { expr {[string is double -strict $value] ? $sum + $value : {}} }]
    }
    lassign $sums count_sum length_sum - wire_sum pin_sum slew_sum
    set size [llength $entries]
    set power_text ""
    if {[dict size $power]} {
      lassign [power_of [lmap entry $entries { lindex $entry 2 }]] internal - - total
      set power_text [format " %6.3f %8.3f %8.1f" $total $internal [expr {1e3 * $total / $size}]]
    }
    puts $out [format "%-10s %6d %6.2f %8.1f %7.1f %7.1f %6.3f%s" [string map {sg13g2_ ""} $master] $size \
      [expr {double($count_sum) / $size}] [expr {$length_sum / $size}] [expr {1e3 * $wire_sum / $size}] \
      [expr {1e3 * $pin_sum / $size}] [expr {$slew_sum / $size}] $power_text]
  }
  puts $out ""

  # Report the insertion delay at the slow corner
  set arrivals {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    puts $out [format "Insertion delay, slow corner, rising, wires %s: min %.3f, mean %.3f, max %.3f ns over %d of %d sinks" \
      $parasitics [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals] [llength $sinks]]
  } else {
    puts $out "Insertion delay: no sink has an arrival"
  }
  puts $out ""
}

if {[dict size $unpriced]} {
  puts $out "Tree cells missing from the power table: [dict size $unpriced], such as [lrange [dict keys $unpriced] 0 2]"
}
close $out
puts "Wrote $report_file"

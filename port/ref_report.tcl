#!/usr/bin/env tclsh
# Reference report

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/port/netlist.tcl

lassign $argv reference ihp_top ihp_engine work commit

proc read_text {path} {
  if {![file readable $path]} { return "" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Count cells, registers, memories and clock gates under each level of a netlist.
# In the flat reference each engine copy stands under u_engineN.
proc count_levels {path kit} {
  lassign [read_netlist $path] modules instances
  set counts [dict create]
  foreach item $instances {
    lassign $item cell name
    if {$kit eq "sky130" && ![string match sky130_* $cell]} { continue }
    if {$kit eq "ihp" && ![string match sg13g2_* $cell] && ![string match RM_IHPSG13_* $cell] && $cell ne "vdet_engine"} {
      continue
    }
    set level vdet
    if {[regexp {^(u_engine\d+)\.} $name -> copy]} { set level "vdet_engine $copy" }
    foreach key {cells registers memories gates engines} {
      if {![dict exists $counts $level $key]} { dict set counts $level $key 0 }
    }
    if {$cell eq "vdet_engine"} {
      set kinds engines
    } elseif {[string match *sram* $cell] || [string match RM_IHPSG13_* $cell]} {
      set kinds {cells memories}
    } elseif {[string match *clkp* $cell] || [string match sg13g2_*lgcp* $cell]} {
      set kinds {cells gates}
    } elseif {[regexp {__s?e?df|^sg13g2_s?df} $cell]} {
      set kinds {cells registers}
    } else {
      set kinds cells
    }
    foreach key $kinds {
      dict set counts $level $key [expr {[dict get $counts $level $key] + 1}]
    }
  }
  return $counts
}

proc table {counts} {
  set lines {}
  lappend lines [format "  %-22s %9s %9s %8s %11s" level cells registers memories "clock gates"]
  set total {cells 0 registers 0 memories 0 gates 0}
  foreach level [lsort [dict keys $counts]] {
    set row [dict get $counts $level]
    lappend lines [format "  %-22s %9d %9d %8d %11d" $level \
      [dict get $row cells] [dict get $row registers] [dict get $row memories] [dict get $row gates]]
    foreach key {cells registers memories gates} { dict incr total $key [dict get $row $key] }
  }
  lappend lines [format "  %-22s %9d %9d %8d %11d" total \
    [dict get $total cells] [dict get $total registers] [dict get $total memories] [dict get $total gates]]
  return [join $lines \n]
}

puts "sky130 reference of Narrows-VDET"
puts ""
puts "Commit $commit, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC."
puts "Reference netlist $reference ([lindex [exec md5sum $reference] 0]), synthesized at the slow corner (ss, 100 C, 1.60 V)."
puts "IHP netlists $ihp_top and $ihp_engine (final)."
puts ""
puts "Reference cells by level (flat netlist; each engine copy under u_engineN)"
puts [table [count_levels $reference sky130]]
puts ""
puts "IHP final netlists by level (fill removed; the partition's netlist serves every copy)"
set ihp [count_levels $ihp_top ihp]
set engine [dict get [count_levels $ihp_engine ihp] vdet]
set copies [dict get $ihp vdet engines]
for {set copy 0} {$copy < $copies} {incr copy} {
  dict set ihp "vdet_engine u_engine$copy" $engine
}
puts [table $ihp]
puts ""
puts "Static timing of the reference netlist at the slow corner with port/ref_sky130.sdc: ideal clocks, wires by"
puts "the library's Small load model, memories by their typical view. Synthesis leaves the buffering of"
puts "high-fanout nets to layout, so the reset nets make the asynchronous group (recovery and removal) meaningless."
foreach line [split [read_text $work/timing.log] \n] {
  if {[regsub {^Reference timing: } $line {  } line]} { puts $line }
}
if {![regexp -line {^set_clock_uncertainty.*-hold} [read_text $root/port/ref_sky130.sdc]]} {
  puts "The reference constraints give each clock one uncertainty, which the hold checks take as well."
}
puts ""
puts "Port checks on the final IHP netlists"
foreach {label log} {"mapping table (check_map.tcl)" check_map.log "box records (check_records.sh)" check_records.log} {
  set text [read_text $work/$log]
  set status [string trim [read_text $work/$log.status]]
  set verdict [expr {$status eq "0" ? "PASS" : "FAIL (exit $status)"}]
  puts "  $label: $verdict"
  foreach line [split $text \n] {
    if {[regexp {^check_map: (reference|IHP netlist|\d+ mapped rows|PASS|FAIL)} $line] ||
        [regexp {^port: (sky130|ihp): \d+ records$|^port: sky130 and IHP|^PORT CHECK|^port: FAIL|^port: case} $line]} {
      puts "    $line"
    }
  }
}

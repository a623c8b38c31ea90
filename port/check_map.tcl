#!/usr/bin/env tclsh
# First port check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/port/netlist.tcl

proc fail {message} {
  puts "check_map: FAIL: $message"
  exit 1
}

# read the arguments
set table $root/port/mapping.tsv
set netlists {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--table"} {
    incr index
    set table [lindex $argv $index]
  } else {
    lappend netlists $word
  }
}
if {[llength $netlists] < 2} {
  fail "usage: check_map.tcl \[--table TABLE\] REFERENCE_NETLIST IHP_NETLIST.."
}
set reference [lindex $netlists 0]
set ihp_netlists [lrange $netlists 1 end]

if {[catch {read_table $table} rows]} {
  fail $rows
}
foreach row $rows {
  dict set mapped [dict get $row sky130_instance] $row
}
puts "check_map: table $table has [llength $rows] rows"

# every memory macro and clock gate of the reference has its row
if {[catch {read_netlist $reference} result]} {
  fail $result
}
lassign $result modules instances
set errors 0
set memories 0
set gates 0
set seen {}
foreach item $instances {
  lassign $item cell path
  if {![sky130_mapped_cell $cell]} {
    continue
  }
  dict set seen $path 1
  if {[string match sky130_sram_* $cell]} {
    incr memories
  } else {
    incr gates
  }
  if {![dict exists $mapped $path]} {
    puts "check_map: $path ($cell) has no row"
    incr errors
  } elseif {[dict get $mapped $path sky130_cell] ne $cell} {
    puts "check_map: $path is $cell in the netlist and [dict get $mapped $path sky130_cell] in the table"
    incr errors
  }
}
foreach path [dict keys $mapped] {
  if {![dict exists $seen $path]} {
    puts "check_map: row $path is not in the reference netlist"
    incr errors
  }
}
puts "check_map: reference $reference: $memories memory macros, $gates clock gates"

# no sky130 cell is left in the IHP netlists, and each mapped instance is there
set ihp_names {}
set engine_names {}
foreach path $ihp_netlists {
  if {[catch {read_netlist $path} result]} {
    fail $result
  }
  lassign $result modules instances
  set leftovers 0
  foreach item $instances {
    lassign $item cell name
    if {[string match sky130_* $cell]} {
      if {$leftovers < 10} {
        puts "check_map: $path: $name is a $cell"
      }
      incr leftovers
    }
    if {"vdet_engine" in $modules} {
      dict set engine_names $name $cell
    } else {
      dict set ihp_names $name $cell
    }
  }
  foreach module $modules {
    if {[string match sky130_* $module]} {
      puts "check_map: $path defines $module"
      incr leftovers
    }
  }
  puts "check_map: IHP netlist $path ([join $modules {, }]): [llength $instances] cells, $leftovers of sky130"
  incr errors $leftovers
}

# find each IHP instance in the top, or in the engine below its u_engineN
set found 0
foreach row $rows {
  set path [dict get $row ihp_instance]
  set cell [dict get $row ihp_cell]
  set actual ""
  if {[dict exists $ihp_names $path]} {
    set actual [dict get $ihp_names $path]
  } elseif {[regexp {^u_engine\d+\.(.*)$} $path -> inner] && [dict exists $engine_names $inner]} {
    set actual [dict get $engine_names $inner]
  }
  if {$actual eq ""} {
    puts "check_map: $path ($cell) is in no IHP netlist"
    incr errors
  } elseif {$actual ne $cell} {
    puts "check_map: $path is $actual, the table says $cell"
    incr errors
  } else {
    incr found
  }
}
puts "check_map: [llength $rows] mapped rows, $found found in the IHP netlists"

if {$errors > 0} {
  fail [expr {$errors == 1 ? "1 error" : "$errors errors"}]
}
puts "check_map: PASS: $memories memory macros and $gates clock gates mapped, [llength $ihp_netlists] IHP netlists free of sky130 cells"

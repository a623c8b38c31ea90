# Floorplan and scan check

source flow/load.tcl

set database $::env(FLOW_CHECK_DB)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

set failures 0
set checks 0

proc verdict {name problems {detail ""}} {
  incr ::checks
  if {[llength $problems] == 0} {
    puts "CHECK $name: PASS $detail"
    return
  }
  incr ::failures
  puts "CHECK $name: FAIL [llength $problems] problem(s) $detail"
  foreach problem [lrange $problems 0 9] { puts "  $problem" }
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Check the utilization that sized the core
set problems {}
set summary $results/reports/floorplan.txt
if {![file exists $summary]} {
  lappend problems "no floorplan summary $summary"
  set measured 0.0
} else {
  set channel [open $summary]
  set measured [lindex [regexp -inline -line {^utilization_pct (\S+)} [read $channel]] 1]
  close $channel
  if {$measured eq "" || abs($measured - 100.0 * $utilization) > 2.0} {
    lappend problems "floorplan utilization $measured% against [expr {100.0 * $utilization}]%"
  }
}
set cell_area 0.0
foreach inst [std_cells] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set macro_area 0.0
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set free_area [expr {[microns [$core getDX]] * [microns [$core getDY]] - $macro_area}]
set placed [expr {100.0 * $cell_area / $free_area}]
if {$placed > $max_utilization} { lappend problems [format "cells fill %.1f%% of the free core" $placed] }
verdict utilization $problems [format "(floorplan %s%%, now %.1f%%)" $measured $placed]

# Check that no cell sits in a macro's halo or in a narrow channel beside it
set keepouts {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $macro_halo}]
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  set y1 [expr {[microns [$box yMax]] + $macro_halo}]
  if {$x0 - [microns [$core xMin]] < $min_channel} { set x0 [microns [$core xMin]] }
  if {[microns [$core xMax]] - $x1 < $min_channel} { set x1 [microns [$core xMax]] }
  if {$y0 - [microns [$core yMin]] < $min_channel} { set y0 [microns [$core yMin]] }
  if {[microns [$core yMax]] - $y1 < $min_channel} { set y1 [microns [$core yMax]] }
  lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
}
set problems {}
foreach inst [std_cells] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set cx0 [microns [$box xMin]]
  set cy0 [microns [$box yMin]]
  set cx1 [microns [$box xMax]]
  set cy1 [microns [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout macro kx0 ky0 kx1 ky1
    if {$cx1 > $kx0 && $cx0 < $kx1 && $cy1 > $ky0 && $cy0 < $ky1} {
      lappend problems [format "%s at %.1f %.1f lies in the keep-out of %s" [$inst getName] $cx0 $cy0 $macro]
    }
  }
}
verdict keepouts $problems "([llength $keepouts] macros, halo $macro_halo um, channels under $min_channel um closed)"

# Check that every signal port lies on the east edge, on a signal layer
set problems {}
set ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr ports
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend problems "[$bterm getName] has no pin" }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$box xMax] != [$die xMax]} {
        lappend problems [format "%s at %.2f %.2f is off the east edge" [$bterm getName] \
          [microns [$box xMin]] [microns [$box yMin]]]
      }
      if {$level < 1 || $level > $top_level} {
        lappend problems "[$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict ports $problems "($ports signal ports)"

# Check that each macro faces its pins away from its own long edge, toward the logic
set problems {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set pin_y [expr {$sum / $pins}]
  set macro_middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins_face [expr {$pin_y < $macro_middle ? "south" : "north"}]
  set logic_side [expr {$macro_middle > $core_middle ? "south" : "north"}]
  if {$pins_face ne $logic_side} {
    lappend problems "[$inst getName] ([$inst getOrient]) faces its pins $pins_face, the logic lies $logic_side"
  }
}
verdict macros $problems "([llength [macro_insts]] macros)"

# Trace the scan chains through buffers
set scan_masters {}
foreach {plain scan} $scan_cells { lappend scan_masters $scan }
# Repair may put buffers or pairs of inverters on a chain
proc is_buffer {inst} { return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] }

proc next_loads {net pin_name} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $visited} { continue }
    lappend visited $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $pin_name && [[$inst getMaster] getName] in $::scan_masters} {
        lappend found $inst
      } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] { lappend found "port:[$bterm getName]" }
  }
  return $found
}

set sync_names {}
foreach file $rtl_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  set pattern "\\m${sync_module}\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)"
  foreach {match name} [regexp -all -inline $pattern $text] { lappend sync_names $name }
}
proc in_synchronizer {inst} {
  foreach part [split [string map {\\ ""} [$inst getName]] /] {
    regsub {\[\d+\]$} $part "" part
    if {$part in $::sync_names} { return 1 }
  }
  return 0
}

set problems {}
set lengths {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [[block] findBTerm "$scan_in_port\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend problems "chain $chain: no scan input"
    lappend lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  while 1 {
    set loads [lsearch -all -inline -not [next_loads $net SCD] "port:$scan_in_port*"]
    set flops [lsearch -all -inline -not $loads "port:*"]
    set ports [lsearch -all -inline $loads "port:*"]
    if {[llength $flops] > 1} {
      lappend problems "chain $chain forks after [llength $chained] flops"
      break
    }
    if {[llength $flops] == 0} {
      if {"port:$scan_out_port\[$chain\]" ni $ports} {
        lappend problems "chain $chain ends after $length flops without reaching $scan_out_port\[$chain\]"
      }
      break
    }
    set inst [lindex $flops 0]
    if {$inst in $chained} {
      lappend problems "chain $chain loops at [$inst getName]"
      break
    }
    lappend chained $inst
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$inst getName]"
      break
    }
  }
  if {$last ne "" && [in_synchronizer $last]} {
    lappend problems "chain $chain ends on synchronizer flop [$last getName]"
  }
  lappend lengths $length
}
set total 0
foreach inst [std_cells] {
  if {[[$inst getMaster] getName] in $scan_masters} { incr total }
}
if {[llength $chained] != $total} {
  lappend problems "[llength $chained] of $total scan flops are on a chain"
}
set plain 0
foreach inst [std_cells] {
  set index [lsearch -exact $scan_cells [[$inst getMaster] getName]]
  if {$index >= 0 && $index % 2 == 0} { incr plain }
}
if {$plain} { lappend problems "$plain flops were not swapped for scan flops" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chains are unbalanced: $lengths"
}
verdict scan_chains $problems "(lengths $lengths)"

# Check the scan enable's buffer tree
set problems {}
set root [[[block] findBTerm $scan_enable] getNet]
set pending [list $root]
set reached 0
set widest 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr reached
    }
  }
}
set expected 0
foreach inst [std_cells] {
  if {[[$inst getMaster] getName] in $scan_masters || [[$inst getMaster] getName] eq $clock_gate_cell} { incr expected }
}
if {$reached != $expected} { lappend problems "$scan_enable reaches $reached of $expected scan and clock gate enables" }
if {$widest > $max_fanout} { lappend problems "a net of the $scan_enable tree drives $widest pins" }
verdict scan_enable $problems "(largest fanout $widest)"

# Check the routing layers and the supply pins
set problems {}
set min_level [[block] getMinRoutingLayer]
set max_level [[block] getMaxRoutingLayer]
if {$min_level < 1 || $max_level > $top_level} {
  lappend problems "signals may use routing levels $min_level to $max_level"
}
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_level} { lappend problems "settings route signals up to $high" }
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $supply_pin_layer] getRoutingLevel]} {
          lappend problems "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
    continue
  }
}

# Read the signal wires' layers from the router's summary, once the design is routed
set routed 0
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  with_output_to_variable summary { report_wire_length -summary -detailed_route }
  set layers_seen 0
  foreach {line name length} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)um} $summary] {
    incr layers_seen
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ([$layer getRoutingLevel] > $top_level && $length > 0)} {
      lappend problems "signal wires on $name: $length um"
    }
  }
  if {!$layers_seen} { lappend problems "no wire length by layer could be read" }
}
foreach name {VDD VSS} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend problems "no supply port $name"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend problems "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers $problems "(signals $signal_layers, supply pins on $supply_pin_layer)"

if {$failures} {
  puts "FAIL $failures of $checks checks on $database"
  exit 1
}
puts "PASS $checks checks on $database"

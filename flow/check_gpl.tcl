# Placement checks for CI

source flow/load.tcl

set database $::env(FLOW_CHECK_DB)
set sdc $::env(FLOW_CHECK_SDC)
set scope [expr {[info exists ::env(FLOW_CHECK_SCOPE)] ? $::env(FLOW_CHECK_SCOPE) : "all"}]
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
puts "Checking $database with $sdc"
read_db $database

set failures 0
set checks 0
set shown 20

proc verdict {name problems detail} {
  incr ::checks
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr ::failures
  foreach problem [lrange $problems 0 [expr {$::shown - 1}]] { puts "FAIL $name: $problem" }
  if {[llength $problems] > $::shown} {
    puts "FAIL $name: [expr {[llength $problems] - $::shown}] more like these"
  }
}

proc finish {} {
  if {$::failures} {
    puts "FAIL $::failures of $::checks checks on $::database with $::sdc"
    exit 1
  }
  puts "PASS $::checks checks on $::database with $::sdc"
  exit 0
}

# Re-run each pattern of the constraints' object queries alone, after the query returns.
# A query of several patterns still finds objects when one of its patterns finds none, and the
# warning for that pattern would only be in the log.
set unmatched {}
set rechecking 0
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc recheck_query {command code result op} {
  if {$::rechecking} { return }
  set name [lindex $command 0]
  set words [lrange $command 1 end]
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -glob -- $word {
      -quiet - -of_objects { return }
      -filter - -hsc { lappend options $word [lindex $words [incr i]] }
      -* { lappend options $word }
      default { lappend patterns {*}$word }
    }
  }
  set ::rechecking 1
  foreach pattern $patterns {
    if {[llength [$name -quiet {*}$options [list $pattern]]] == 0} {
      lappend ::unmatched "$name $pattern matches nothing"
    }
  }
  set ::rechecking 0
}

# Read the constraints with every query watched
foreach query $queries { trace add execution ::$query leave recheck_query }
read_sdc $sdc
foreach query $queries { trace remove execution ::$query leave recheck_query }
verdict unmatched $unmatched "every object query of [file tail $sdc] finds something"

# Find the pins that a setup check times, by cell
proc setup_pins {lib_cell} {
  set name [$lib_cell name]
  if {![info exists ::setup_pins($name)]} {
    set ::setup_pins($name) {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "setup"} { lappend ::setup_pins($name) [[$arc_set to] name] }
    }
  }
  return $::setup_pins($name)
}

# Check that every setup-checked pin and every output port has a late requirement
# Pins held by case analysis and pins with only recovery and removal checks are left out. Wires are
# not estimated, because only the presence of a requirement matters here.
sta::find_logic_constants
set problems {}
set timed 0
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port]} {
    if {[get_property $pin direction] ne "output"} { continue }
  } else {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [$port name] ni [setup_pins [[$port cell] liberty_cell]]} { continue }
    if {[sta::pin_case_logic_value $pin] in {0 1}} { continue }
  }
  incr timed
  if {[get_property $pin slack_max] eq "INF"} {
    lappend problems "[get_full_name $pin] is an unconstrained endpoint"
  }
}

# Collect the data pins that have no net at all, which timing cannot see
# Before the stitch no scan data pin has a net, and those pins wait for it.
set open_pins {}
set stitched 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists lib_cells($master)]} { set lib_cells($master) [lindex [get_lib_cells -quiet */$master] 0] }
  set lib_cell $lib_cells($master)
  if {$lib_cell eq ""} { continue }
  foreach pin_name [setup_pins $lib_cell] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { continue }
    set scan_data [expr {[[$lib_cell find_liberty_port $pin_name] scan_signal_type] eq "test_scan_in"}]
    if {[$iterm getNet] ne "NULL"} {
      if {$scan_data} { set stitched 1 }
      continue
    }
    lappend open_pins [list "[$inst getName]/$pin_name" $scan_data]
  }
}
set waiting 0
foreach entry $open_pins {
  lassign $entry name scan_data
  if {!$stitched && $scan_data} {
    incr waiting
  } else {
    lappend problems "$name is an unconstrained endpoint on no net"
  }
}
set detail "$timed endpoints timed for setup"
if {$waiting} { append detail ", $waiting scan data pins wait for the stitch" }
verdict unconstrained $problems $detail

# Leave the layout to the run with the first constraints
if {$scope eq "timing"} { finish }

set core [[block] getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc contains {outer inner} {
  expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] && \
        [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Check that each macro is inside the core, on the manufacturing grid, fixed and clear of the others
# A macro lies inside its own halo blockage, so only a blockage that cuts across it counts.
set problems {}
set macros [macro_insts]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![contains $core $box]} {
    lappend problems "$name at [box_text $box] is outside the core [box_text $core]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems [format "%s at %.4f %.4f is off the %.3f um manufacturing grid" $name [microns $x] [microns $y] [microns $grid]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not FIRM"
  }
  foreach blockage [[block] getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[overlaps $box $blockage_box] && ![contains $blockage_box $box]} {
      lappend problems "$name overlaps the blockage [box_text $blockage_box]"
    }
  }
  foreach obstruction [[block] getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[overlaps $box $obstruction_box]} {
      lappend problems "$name overlaps the [[$obstruction_box getTechLayer] getName] obstruction [box_text $obstruction_box]"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [lindex $macros $i]
    set second [lindex $macros $j]
    if {[overlaps [$first getBBox] [$second getBBox]]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros $problems "[llength $macros] macros inside the core, fixed, on the grid and apart"

# Check that every supply pin is on its own net, then that each grid is one piece
# The cells are not yet on their rows after global placement, so the grid is checked as at the
# floorplan, and the pins by their nets.
set problems {}
set supply_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "POWER"} {
      set expected VDD
    } elseif {$type eq "GROUND"} {
      set expected VSS
    } else {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $expected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net_name -error_file $reports/check_gpl.$net_name.rpt} message]} {
    lappend problems "the grid of $net_name is not connected ($message)"
  }
}
verdict supply $problems "$supply_pins supply pins on VDD and VSS, both grids connected"

finish

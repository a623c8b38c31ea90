# Spare cell map of one layout

foreach lib $::env(SPARE_MAP_LIBS) { read_liberty $lib }
read_db $::env(SPARE_MAP_DB)
set block [ord::get_db_block]
set level [$block getName]
set units [$block getDbUnitsPerMicron]
puts "Spare map of $level from $::env(SPARE_MAP_DB)"

proc plain {name} { return [string map {\\ ""} $name] }
proc microns {value} { return [expr {double($value) / $::units}] }

proc lib_cell {inst} { return [get_lib_cells -quiet [[$inst getMaster] getName]] }

proc is_buffer {inst} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set cell [lib_cell $inst]
    if {$cell eq ""} { break }
    set sig_type [expr {[get_property $cell is_clock_gate] ? "CLOCK" : "SIGNAL"}]
    if {$sig_type eq "SIGNAL" && ![is_buffer $inst]} { break }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq $sig_type} { set net [$input getNet] }
    }
  }
  return "none"
}

# Chain of a scan flop: walk back from its scan input to a scan input port, through buffers,
# lockup latches, other flops and the chains of partitions below, counting this level's flops
proc chain_of {inst} {
  set steps 0
  set net [[$inst findITerm SCD] getNet]
  for {set guard 0} {$guard < 100000} {incr guard} {
    if {$net eq "NULL"} { return [list none 0] }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { return [list $index $steps] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return [list none 0] }
    set source [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[[$source getMaster] isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} { return [list none 0] }
      set net [[$source findITerm "scan_in\[$index\]"] getNet]
    } elseif {[$source findITerm SCD] ne "NULL"} {
      incr steps
      set net [[$source findITerm SCD] getNet]
    } elseif {[$source findITerm GATE_N] ne "NULL" || [$source findITerm GATE] ne "NULL"} {
      set net [[$source findITerm D] getNet]
    } elseif {[is_buffer $source]} {
      set net NULL
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    } else {
      return [list none 0]
    }
  }
  return [list none 0]
}

# A spare gate is taken when its output drives a pin, and a tie cell when it drives a pin of a cell
# that is no spare
proc in_use {inst} {
  set tie [string match *_tie* [plain [$inst getName]]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} { continue }
      if {!$tie || ![string match spare_g* [plain [[$load getInst] getName]]]} { return 1 }
    }
  }
  return 0
}

# List the spare cells and the groups' centres
set spares {}
set groups {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^spare_g(\d+)_(\w+)$} $name -> group role]} { continue }
  set box [$inst getBBox]
  set clock ""
  set chain ""
  set position ""
  if {[$inst findITerm SCD] ne "NULL"} {
    set clock [clock_root [$inst findITerm CLK]]
    lassign [chain_of $inst] chain position
    if {$chain eq "none"} { error "spare map: $name is in no scan chain" }
    set status [expr {[[$inst findITerm D] getNet] ne "NULL" && ![string match spare_g*_net [[[$inst findITerm D] getNet] getName]] ? "taken" : "spare"}]
  } else {
    set status [expr {[in_use $inst] ? "taken" : "spare"}]
  }
  lappend spares [list $name [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [$inst getPlacementStatus] $clock $chain $position $status]
  dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $spares]} { error "spare map: $level has no spare cell" }

set centres {}
dict for {group boxes} $groups {
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend x0 $bx0
    lappend y0 $by0
    lappend x1 $bx1
    lappend y1 $by1
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2.0}] \
                        [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2.0}]]
}

# Write the map
set channel [open $::env(SPARE_MAP_OUT) w]
puts $channel "# Spare cells of $level, generated by flow/spare_map.tcl from the routed database"
puts $channel "instance,cell,x_um,y_um,placement,clock,chain,position,status"
foreach entry [lsort -index 0 $spares] {
  lassign $entry name master x y placement clock chain position status
  puts $channel [format "%s,%s,%.2f,%.2f,%s,%s,%s,%s,%s" $name $master $x $y $placement $clock $chain $position $status]
}
close $channel

# Reach: distance from each standard cell to the nearest group centre, by area of the floorplan
set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set areas {}
if {[info exists ::env(SPARE_MAP_REGION)] && $::env(SPARE_MAP_REGION) ne ""} {
  set summary [open $::env(SPARE_MAP_REGION)]
  foreach line [split [read $summary] \n] {
    if {[lindex $line 0] eq "spine_um"} { lassign [lrange $line 1 2] spine_x0 spine_x1 }
    if {[lindex $line 0] eq "region_um"} { lassign [lrange $line 1 2] region_y0 region_y1 }
  }
  close $summary
}
set cells 0
set spare_cells 0
set reach {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set master [[$inst getMaster] getName]
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $master]} { set skip 1 }
  }
  if {[string match spare_g* [plain [$inst getName]]]} {
    incr spare_cells
    continue
  }
  if {$skip} { continue }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best -1
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  set area all
  if {[info exists spine_x0]} {
    set xu [microns $x]
    set yu [microns $y]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set area "fence [$group getName]"
    } elseif {$xu >= $spine_x0 && $xu <= $spine_x1 && $yu >= $region_y0 && $yu <= $region_y1} {
      set area "middle region"
    } elseif {$yu < $region_y0} {
      set area "south rows"
    } else {
      set area "north rows"
    }
  }
  if {![dict exists $reach $area] || [lindex [dict get $reach $area] 0] < $best} {
    dict set reach $area [list $best [plain [$inst getName]]]
  }
  dict incr counts $area
}

set channel [open $::env(SPARE_MAP_SUMMARY) w]
puts $channel [format "level %s groups %d spare_cells %d placed_cells %d share_pct %.2f" $level [dict size $groups] \
  $spare_cells [expr {$cells + $spare_cells}] [expr {100.0 * $spare_cells / ($cells + $spare_cells)}]]
puts [format "Spare map: %d groups, %d spare cells, %.2f%% of %d placed cells (fill, decap and diodes left out)" \
  [dict size $groups] $spare_cells [expr {100.0 * $spare_cells / ($cells + $spare_cells)}] [expr {$cells + $spare_cells}]]
foreach area [lsort [dict keys $reach]] {
  lassign [dict get $reach $area] distance name
  puts $channel [format "reach {%s} cells %d farthest_um %.1f at %s" $area [dict get $counts $area] [microns $distance] $name]
  puts [format "Spare map: %s, %d cells, farthest %.1f um from a group (%s)" $area [dict get $counts $area] [microns $distance] $name]
}
set taken 0
foreach entry $spares {
  if {[lindex $entry 8] eq "taken"} { incr taken }
}
puts $channel "taken $taken"
close $channel
puts "Spare map: $taken spare cells taken"

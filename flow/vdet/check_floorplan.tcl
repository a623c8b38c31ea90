# Top-level floorplan check

source flow/load.tcl

set database $::env(FLOW_CHECK_DB)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
source flow/vdet/listed_misses.tcl

set failures 0
set checks 0
set misses 0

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

proc box_text {box} {
  return [format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set engine_insts {}
set memory_insts {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $engine_master} { lappend engine_insts $inst } else { lappend memory_insts $inst }
}

# Check the utilization against the target, with the spine taken from the engines' placement and the
# cells as the floorplan counted them with scan flops. The spine may be wider than the target needs
# only where the north row of memories needs it: the projection memory and the outer north bank side
# by side with the pixel pins' gap, between the engines' halos. A utilization more than 2 points under
# the target for that reason is a miss, which passes only while it is listed in listed_misses; a
# listed miss that no longer occurs fails too, so that the list stays true.
set problems {}
set miss ""
set summary $results/reports/floorplan.txt
array set plan {}
if {[file exists $summary]} {
  set channel [open $summary]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} { set plan([lindex $line 0]) [lrange $line 1 end] }
  }
  close $channel
}
foreach key {utilization_pct scan_cell_area_um2} {
  if {![info exists plan($key)]} { lappend problems "the floorplan summary $summary has no $key" }
}
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
foreach inst $engine_insts {
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set spine_width [microns [expr {$spine_x1 - $spine_x0}]]
set memory_area 0.0
set north_row_memories 0
set north_row_width 0.0
foreach inst $memory_insts {
  set box [$inst getBBox]
  set memory_area [expr {$memory_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {[$box yMax] == [$core yMax]} {
    incr north_row_memories
    set north_row_width [expr {$north_row_width + [microns [$box getDX]]}]
  }
}
set cell_area 0.0
foreach inst [std_cells] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_height [microns [$core getDY]]
set free_area [expr {$spine_width * $core_height - $memory_area}]
set pitch_x [lindex $track_pitch 0]
set detail ""
if {$north_row_memories != 2} {
  lappend problems "$north_row_memories memories stand against the core's north edge, 2 expected"
}
if {![llength $problems]} {
  set target [expr {100.0 * $utilization}]
  set measured [expr {100.0 * $plan(scan_cell_area_um2) / $free_area}]
  # The narrowest spine for the target alone, and for the north row, each on the track pitch
  set target_width [expr {ceil(($plan(scan_cell_area_um2) / $utilization + $memory_area) / $core_height \
    / $pitch_x - 1e-6) * $pitch_x}]
  set row_width [expr {ceil(($north_row_width + $pixel_gap + 2 * $engine_halo) / $pitch_x - 1e-6) * $pitch_x}]
  set needed_width [expr {max($target_width, $row_width)}]
  if {$spine_width > $needed_width + 1e-6} {
    lappend problems [format "the spine is %.2f um, wider than the %.2f um for %.0f%% and the %.2f um of the north row" \
      $spine_width $target_width $target $row_width]
  }
  if {abs($measured - $plan(utilization_pct)) > 0.1} {
    lappend problems [format "the floorplan summary gives %s%%, the placed spine %.1f%%" $plan(utilization_pct) $measured]
  }
  set listed [expr {"utilization" in $listed_misses}]
  set row_bound [expr {$row_width > $target_width + 1e-6 && abs($spine_width - $row_width) < 1e-6}]
  if {$measured > $target + 2.0} {
    lappend problems [format "utilization %.1f%% in a spine of %.2f um, over %.0f%%" $measured $spine_width $target]
  } elseif {$measured < $target - 2.0} {
    if {!$row_bound} {
      lappend problems [format "utilization %.1f%% in a spine of %.2f um, under %.0f%%" $measured $spine_width $target]
    } elseif {!$listed} {
      lappend problems [format "utilization %.1f%% under %.0f%%, since the north row of memories sets the spine at\
        %.2f um (%.2f um for %.0f%%), is listed in no listed_misses" $measured $target $row_width $target_width $target]
    } else {
      set miss [format "utilization %.1f%% under the %.0f%% target: the north row of memories sets the spine at\
        %.2f um, against %.2f um for %.0f%%" $measured $target $row_width $target_width $target]
    }
  } elseif {$listed} {
    lappend problems [format "utilization %.1f%% is within 2 points of %.0f%%, but listed in listed_misses" $measured $target]
  }
  set detail [format "(target %.0f%%, %.1f%% in a spine of %.2f um, now %.1f%%)" $target $measured $spine_width \
    [expr {100.0 * $cell_area / $free_area}]]
}
if {$miss ne "" && ![llength $problems]} {
  incr ::checks
  incr ::misses
  puts "CHECK utilization: MISS (listed) $detail"
  puts "  $miss"
} else {
  verdict utilization $problems $detail
}

# Check each engine's corner, orientation, channel and port edge
set problems {}
if {[llength $engine_insts] != [llength $engines]} {
  lappend problems "[llength $engine_insts] instances of $engine_master, [llength $engines] expected"
}
set column(west) {}
set column(east) {}
foreach entry $engines {
  lassign $entry name side half orientation
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "no engine $name"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} { lappend problems "$name is [$inst getOrient], $orientation expected" }
  if {$side eq "west" && [$box xMin] != [$core xMin]} { lappend problems "$name ([box_text $box]) is off the core's west edge" }
  if {$side eq "east" && [$box xMax] != [$core xMax]} { lappend problems "$name ([box_text $box]) is off the core's east edge" }
  if {$half eq "south" && [$box yMin] != [$core yMin]} { lappend problems "$name ([box_text $box]) is off the core's south edge" }
  if {$half eq "north" && [$box yMax] != [$core yMax]} { lappend problems "$name ([box_text $box]) is off the core's north edge" }
  lappend column($side) $box

  # Every signal pin must lie on the edge that faces the spine
  set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  set astray 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] > $edge || [$pin_box xMax] < $edge} { incr astray }
  }
  if {$astray} { lappend problems "$name has $astray signal pins off its $side edge toward the spine" }
}
foreach side {west east} {
  if {[llength $column($side)] != 2} { continue }
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column($side)] lower upper
  set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
  if {$channel < 0.0 || $channel > $engine_channel_max} {
    lappend problems [format "the %s engines stand %.2f um apart, 0 to %.1f um expected" $side $channel $engine_channel_max]
  }
}
verdict engines $problems "([llength $engine_insts] engines, channel at most $engine_channel_max um)"

# Check that the pixel port lies on the north edge and every other port on the south edge
set problems {}
set ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr ports
  set name [$bterm getName]
  set edge [expr {[string match pix_* $name] ? "north" : "south"}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend problems "$name has no pin" }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$edge eq "north" && [$box yMax] != [$die yMax] || $edge eq "south" && [$box yMin] != [$die yMin]} {
        lappend problems "$name at [box_text $box] is off the $edge edge"
      }
      if {$level < 1 || $level > $top_level} { lappend problems "$name is on [[$box getTechLayer] getName]" }
    }
  }
}
verdict ports $problems "($ports signal ports, pix_* north, the rest south)"

# Check that every memory turns its pin edge toward the logic: the projection memory south, and each
# bank toward the core's middle, the outer one of a pair with room for its capture rows before the
# inner one, and the inner one with the middle region before it
proc pin_side {inst} {
  set sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
  set box [$inst getBBox]
  return [expr {$sum / $pins < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}

set problems {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set region_y0 [$core yMin]
set region_y1 [$core yMax]
set banks_found 0
foreach inst $memory_insts {
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {[[$inst getMaster] getName] ne $bank_master} {
    if {$side ne "south"} { lappend problems "[$inst getName] ([$inst getOrient]) faces its pins $side, away from the logic" }
    continue
  }
  incr banks_found
  set middle_side [expr {([$box yMin] + [$box yMax]) / 2.0 < $core_middle ? "north" : "south"}]
  if {$side ne $middle_side} {
    lappend problems "[$inst getName] ([$inst getOrient]) faces its pins $side, away from the core's middle"
    continue
  }
  set room [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  set next ""
  foreach other $memory_insts {
    if {$other eq $inst || [[$other getMaster] getName] ne $bank_master} { continue }
    set other_box [$other getBBox]
    if {$side eq "north" && [$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] < $room} {
      set room [expr {[$other_box yMin] - [$box yMax]}]
      set next $other
    }
    if {$side eq "south" && [$other_box yMax] <= [$box yMin] && [$box yMin] - [$other_box yMax] < $room} {
      set room [expr {[$box yMin] - [$other_box yMax]}]
      set next $other
    }
  }
  set room [microns $room]
  set facing_bank [expr {$next ne "" && [pin_side $next] eq $side}]
  if {$facing_bank} {
    set needed [expr {$sram_halo + $capture_rows * $site_height}]
    if {$room < $needed} {
      lappend problems [format "%s has %.2f um for its capture rows before %s, %.2f um needed" \
        [$inst getName] $room [$next getName] $needed]
    }
  } else {
    if {$room < $region_min} {
      lappend problems [format "%s faces %.1f um of middle region, under %.1f um" [$inst getName] $room $region_min]
    }
    if {$side eq "north"} {
      set region_y0 [expr {max($region_y0, [$box yMax])}]
    } else {
      set region_y1 [expr {min($region_y1, [$box yMin])}]
    }
  }
}
if {$banks_found != [llength $banks]} { lappend problems "$banks_found instances of $bank_master, [llength $banks] expected" }

# Every engine pin must face the middle region, so that no engine net passes a bank
foreach inst $engine_insts {
  set astray 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] < $region_y0 || [$pin_box yMax] > $region_y1} { incr astray }
  }
  if {$astray} {
    lappend problems [format "%s has %d pins outside the middle region (%.2f to %.2f um)" [$inst getName] $astray \
      [microns $region_y0] [microns $region_y1]]
  }
}
verdict macros $problems [format "(%d memories, middle region %.2f to %.2f um)" [llength $memory_insts] \
  [microns $region_y0] [microns $region_y1]]

# Check the routing layers and the supply pins
set problems {}
set min_level [[block] getMinRoutingLayer]
set max_level [[block] getMaxRoutingLayer]
if {$min_level < 1 || $max_level > $top_level} {
  lappend problems "signals may use routing levels $min_level to $max_level"
}
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_level} { lappend problems "settings route signals up to $high" }
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          lappend problems "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getGeometry] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [$layer getName]"
    }
  }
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
verdict layers $problems "(signals $signal_layers, supply up to $supply_pin_layer)"

if {$failures} {
  puts "FAIL $failures of $checks checks on $database"
  exit 1
}
if {$misses} {
  puts "PASS $checks checks on $database, $misses of them a listed miss"
} else {
  puts "PASS $checks checks on $database"
}

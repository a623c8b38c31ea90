# Spare cell groups

source flow/load.tcl
load_stage 4_gpl

set tech_site_height 3.78

# Masters of one group, gate row first, then the flop row. The flops' clocks come from the settings.
set gate_row {}
foreach {role master} $spare_gates { lappend gate_row $role $master }
set flop_row {}
foreach {role clock} $spare_flops { lappend flop_row $role $clock }

proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return [microns [$master getWidth]]
}

set gate_width 0.0
foreach {role master} $gate_row { set gate_width [expr {$gate_width + [master_width $master]}] }
set flop_width [expr {[llength $flop_row] / 2 * [master_width $spare_flop_cell]}]
set group_width [expr {max($gate_width, $flop_width)}]
puts [format "Spare group: %d gates and %d flops, %.2f um wide in two rows" \
  [expr {[llength $gate_row] / 2}] [expr {[llength $flop_row] / 2}] $group_width]

# Collect the row pieces by their lower edge
set rows_at {}
set site_width 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]

# Collect what a group may not overlap: placement blockages and macros with a margin
set keepouts {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_margin [dbu $spare_macro_margin]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                         [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return the orientation of the row piece that holds x0..x1 at y, or an empty string
proc row_holds {y x0 x1} {
  if {![dict exists $::rows_at $y]} { return "" }
  foreach piece [dict get $::rows_at $y] {
    lassign $piece px0 px1 orient
    if {$px0 <= $x0 && $x1 <= $px1} { return $orient }
  }
  return ""
}

# Build a map of placed cell area and row area in square bins, to keep groups out of rows that the
# placement has already filled. A group there would push port and capture registers away from
# their pins.
set bin [dbu $spare_density_bin]
set core [[block] getCoreArea]
set bins_x [expr {([$core xMax] - [$core xMin]) / $bin + 1}]
set bins_y [expr {([$core yMax] - [$core yMin]) / $bin + 1}]
set cell_area [dict create]
set row_area [dict create]
proc add_area {map_name x0 y0 x1 y1} {
  upvar #0 $map_name map
  set core [[block] getCoreArea]
  set bx0 [expr {max(0, ($x0 - [$core xMin]) / $::bin)}]
  set bx1 [expr {min($::bins_x - 1, ($x1 - 1 - [$core xMin]) / $::bin)}]
  set by0 [expr {max(0, ($y0 - [$core yMin]) / $::bin)}]
  set by1 [expr {min($::bins_y - 1, ($y1 - 1 - [$core yMin]) / $::bin)}]
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    set cx0 [expr {[$core xMin] + $bx * $::bin}]
    set ox [expr {min($x1, $cx0 + $::bin) - max($x0, $cx0)}]
    if {$ox <= 0} { continue }
    for {set by $by0} {$by <= $by1} {incr by} {
      set cy0 [expr {[$core yMin] + $by * $::bin}]
      set oy [expr {min($y1, $cy0 + $::bin) - max($y0, $cy0)}]
      if {$oy <= 0} { continue }
      dict incr map "$bx $by" [expr {wide($ox) * $oy}]
    }
  }
}
foreach inst [std_cells] {
  set box [$inst getBBox]
  add_area cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  add_area row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the share of the row area round a box that cells fill, the group counted in
proc local_density {x0 y0 x1 y1} {
  set core [[block] getCoreArea]
  set margin [dbu $::spare_density_window]
  set cells [expr {wide($x1 - $x0) * ($y1 - $y0)}]
  set rows 0
  set bx0 [expr {max(0, ($x0 - $margin - [$core xMin]) / $::bin)}]
  set bx1 [expr {min($::bins_x - 1, ($x1 + $margin - [$core xMin]) / $::bin)}]
  set by0 [expr {max(0, ($y0 - $margin - [$core yMin]) / $::bin)}]
  set by1 [expr {min($::bins_y - 1, ($y1 + $margin - [$core yMin]) / $::bin)}]
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      if {[dict exists $::cell_area "$bx $by"]} { incr cells [dict get $::cell_area "$bx $by"] }
      if {[dict exists $::row_area "$bx $by"]} { incr rows [dict get $::row_area "$bx $by"] }
    }
  }
  return [expr {$rows > 0 ? double($cells) / $rows : 1.0}]
}

# Find the region whose box holds a group, so that its cells join that fence
proc region_group_at {box} {
  foreach region [[block] getRegions] {
    foreach region_box [$region getBoundaries] {
      set outline [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
      if {[overlaps $box $outline]} {
        foreach group [[block] getGroups] {
          if {[$group getRegion] eq $region} { return $group }
        }
      }
    }
  }
  return NULL
}

# A group's place: lower-left corner on a site, two rows that hold it, nothing in the way, and room
# left in the rows round it
set group_dbu [dbu $group_width]
set gap [dbu $spare_gap]
set placed_boxes {}
proc fits {x y} {
  set x1 [expr {$x + $::group_dbu}]
  set y2 [expr {$y + 2 * $::row_height}]
  if {[row_holds $y $x $x1] eq "" || [row_holds [expr {$y + $::row_height}] $x $x1] eq ""} { return 0 }
  set box [list [expr {$x - $::gap}] [expr {$y - $::gap}] [expr {$x1 + $::gap}] [expr {$y2 + $::gap}]]
  foreach keepout $::keepouts {
    if {[overlaps $box $keepout]} { return 0 }
  }
  foreach other $::placed_boxes {
    if {[overlaps $box $other]} { return 0 }
  }
  if {[local_density $x $y $x1 $y2] > $::spare_max_density} { return 0 }
  if {[info exists ::spare_fences] && !$::spare_fences && [region_group_at $box] ne "NULL"} { return 0 }
  return 1
}

# Search outward from a point for the nearest place that fits, within a radius
set core [[block] getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_ys [lsort -integer [dict keys $rows_at]]
proc nearest_fit {cx cy radius} {
  set step [expr {$::site_width * 10}]
  set candidates {}
  foreach y $::row_ys {
    set dy [expr {abs($y + $::row_height - $cy)}]
    if {$dy > $radius} { continue }
    set span [expr {int(sqrt(double($radius) * $radius - double($dy) * $dy))}]
    set x_start [expr {$cx - $::group_dbu / 2 - $span}]
    set x_start [expr {$::core_x0 + (($x_start - $::core_x0) / $::site_width) * $::site_width}]
    for {set x $x_start} {$x <= $cx + $span} {incr x $step} {
      set dx [expr {$x + $::group_dbu / 2 - $cx}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {$x < $::core_x0 || $x + $::group_dbu > $::core_x1} { continue }
    if {[fits $x $y]} { return [list $x $y] }
  }
  return {}
}

# Put a group in each slot that the floorplan kept, in place of the slot's blockage. A slot lies
# closer to a memory than a group elsewhere may, so it is not held to the keep-outs.
set places {}
if {[info exists spare_channel_slots]} {
  set summary [open $reports/floorplan.txt]
  set slots {}
  foreach line [split [read $summary] \n] {
    if {[lindex $line 0] eq "spare_slot_um"} { lappend slots [lrange $line 1 5] }
  }
  close $summary
  if {![llength $slots]} { error "spares: the floorplan summary gives no spare slot" }
  foreach slot $slots {
    lassign $slot name x0 y0 x1 y1
    set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    set found 0
    foreach blockage [[block] getBlockages] {
      set bbox [$blockage getBBox]
      if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
        odb::dbBlockage_destroy $blockage
        set found 1
        break
      }
    }
    if {!$found} { error "spares: no blockage holds slot $name" }
    set keepout_index [lsearch -exact $keepouts $box]
    if {$keepout_index >= 0} { set keepouts [lreplace $keepouts $keepout_index $keepout_index] }
    set x [expr {[dbu $x0] + (($gap + $site_width - 1) / $site_width) * $site_width}]
    set y [dbu $y0]
    if {$x + $group_dbu > [dbu $x1] || [row_holds $y $x [expr {$x + $group_dbu}]] eq "" \
        || [row_holds [expr {$y + $row_height}] $x [expr {$x + $group_dbu}]] eq ""} {
      error "spares: slot $name does not hold a group"
    }
    lappend places [list $x $y]
    lappend placed_boxes $box
  }
  puts [format "Slot groups: %d" [llength $places]]
}
set slot_groups [llength $places]

# Place the groups on a regular grid over the core, each at the nearest place that fits
set pitch [dbu $spare_pitch]
set columns [expr {max(1, int(round(double($core_x1 - $core_x0) / $pitch)))}]
set lines [expr {max(1, int(round(double($core_y1 - $core_y0) / $pitch)))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set radius [dbu $spare_search_radius]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set cx [expr {$core_x0 + $pitch_x / 2 + $column * $pitch_x}]
    set cy [expr {$core_y0 + $pitch_y / 2 + $line * $pitch_y}]
    set place [nearest_fit $cx $cy $radius]
    if {![llength $place]} { continue }
    lappend places $place
    lassign $place x y
    lappend placed_boxes [list $x $y [expr {$x + $group_dbu}] [expr {$y + 2 * $row_height}]]
  }
}
puts [format "Grid: %d by %d points at %.1f by %.1f um, %d groups placed" $columns $lines \
  [microns $pitch_x] [microns $pitch_y] [expr {[llength $places] - $slot_groups}]]

# Distance from each placed standard cell to the nearest group centre
proc cell_centres {} {
  set centres {}
  foreach inst [std_cells] {
    set box [$inst getBBox]
    lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}
proc farthest {centres skipped} {
  set worst 0
  set worst_cell {}
  foreach entry $centres {
    lassign $entry inst x y
    if {[dict exists $skipped $inst]} { continue }
    set best -1
    foreach place $::places {
      lassign $place px py
      set dx [expr {double($x - ($px + $::group_dbu / 2))}]
      set dy [expr {double($y - ($py + $::row_height))}]
      set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
      if {$best < 0 || $distance < $best} { set best $distance }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [list $x $y]
    }
  }
  return [list $worst $worst_cell]
}

# Add groups where a cell lies beyond a reach, nearest to the farthest cell first. These serve the
# narrow rows that the grid's points miss. Where no place fits near such a cell, the cells round it
# are left out of the search and stay beyond the reach.
proc add_groups {centres reach limit} {
  set added 0
  set skipped [dict create]
  set unplaced 0
  for {set attempt 0} {$added < $limit && $attempt < 4 * $limit + 4} {incr attempt} {
    lassign [farthest $centres $skipped] worst worst_cell
    if {$worst <= $reach} { break }
    lassign $worst_cell x y
    set place [nearest_fit $x $y [expr {2 * $::radius}]]
    if {![llength $place]} {
      incr unplaced
      foreach entry $centres {
        lassign $entry inst cx cy
        if {hypot($cx - $x, $cy - $y) <= $::radius} { dict set skipped $inst 1 }
      }
      continue
    }
    lappend ::places $place
    lassign $place px py
    lappend ::placed_boxes [list $px $py [expr {$px + $::group_dbu}] [expr {$py + 2 * $::row_height}]]
    incr added
  }
  lassign [farthest $centres {}] worst worst_cell
  return [list $added $unplaced $worst $worst_cell]
}

# Hold the reach over the cells that it binds: every cell, or at the top those of the middle region
# between the bank pairs, from the floorplan's summary
set centres [cell_centres]
set bound $centres
if {[info exists spare_reach_region] && $spare_reach_region eq "middle"} {
  set summary [open $reports/floorplan.txt]
  foreach line [split [read $summary] \n] {
    if {[lindex $line 0] eq "spine_um"} { lassign [lrange $line 1 2] box_x0 box_x1 }
    if {[lindex $line 0] eq "region_um"} { lassign [lrange $line 1 2] box_y0 box_y1 }
  }
  close $summary
  if {![info exists box_x0] || ![info exists box_y0]} { error "spares: the floorplan summary gives no spine or region" }
  set bound {}
  foreach entry $centres {
    lassign $entry inst x y
    if {$x >= [dbu $box_x0] && $x <= [dbu $box_x1] && $y >= [dbu $box_y0] && $y <= [dbu $box_y1]} { lappend bound $entry }
  }
  puts [format "Reach held over the middle region, %.1f to %.1f um by %.1f to %.1f um: %d cells" \
    $box_x0 $box_x1 $box_y0 $box_y1 [llength $bound]]
}
lassign [add_groups $bound [dbu $spare_reach] $spare_extra_groups] added unplaced worst worst_cell
puts [format "Extra groups: %d (%d spots without room), farthest bound cell %.1f um from a group at %.1f %.1f" \
  $added $unplaced [microns $worst] [microns [lindex $worst_cell 0]] [microns [lindex $worst_cell 1]]]

# Give the other rows groups where they fit, to a longer reach
if {[info exists spare_outer_reach]} {
  lassign [add_groups $centres [dbu $spare_outer_reach] $spare_outer_groups] added unplaced worst worst_cell
  puts [format "Outer groups: %d (%d spots without room), farthest cell %.1f um from a group at %.1f %.1f" \
    $added $unplaced [microns $worst] [microns [lindex $worst_cell 0]] [microns [lindex $worst_cell 1]]]
}

# Find the supply and clock nets
proc clock_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on clock port $port" }
  return [$bterm getNet]
}

proc new_cell {name master_name x y orient} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc tie {iterm net} {
  $iterm connect $net
}

# Build each group: gates in the lower row, flops in the upper, inputs on the group's ties
set index 0
set cell_count 0
set gates {}
set fenced 0
foreach place [lsort -integer -index 1 [lsort -integer -index 0 $places]] {
  lassign $place x0 y0
  set prefix [format "spare_g%02d" $index]
  set lower_orient [row_holds $y0 $x0 [expr {$x0 + $group_dbu}]]
  set upper_y [expr {$y0 + $row_height}]
  set upper_orient [row_holds $upper_y $x0 [expr {$x0 + $group_dbu}]]
  set members {}

  # Place the gate row
  set x $x0
  foreach {role master} $gate_row {
    set inst [new_cell ${prefix}_$role $master $x $y0 $lower_orient]
    lappend members $inst
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  # Place the flop row
  set x $x0
  foreach {role clock} $flop_row {
    set inst [new_cell ${prefix}_$role $spare_flop_cell $x $upper_y $upper_orient]
    lappend members $inst
    [$inst findITerm $spare_flop_clock_pin] connect [clock_net $clock]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  # Tie the inputs: each tie cell drives at most tie_loads pins, the rest of its fanout kept free
  set low_nets {}
  set high_net NULL
  foreach inst $members {
    set role [string range [$inst getName] [string length $prefix]+1 end]
    if {[string match tielo* $role]} {
      set net [odb::dbNet_create [block] ${prefix}_${role}_net]
      [$inst findITerm $spare_tie_low_pin] connect $net
      lappend low_nets $net
    } elseif {[string match tiehi* $role]} {
      set high_net [odb::dbNet_create [block] ${prefix}_${role}_net]
      [$inst findITerm $spare_tie_high_pin] connect $high_net
    }
  }
  if {![llength $low_nets] || $high_net eq "NULL"} { error "spares: a group needs a tie-low and a tie-high cell" }
  set low_index 0
  set low_loads 0
  foreach inst $members {
    set role [string range [$inst getName] [string length $prefix]+1 end]
    if {[string match tie* $role] || [string match diode* $role]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} { continue }
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
      # Scan pins are left to the stitch
      if {$pin in $spare_scan_pins} { continue }
      if {$pin eq $spare_flop_reset_pin} {
        tie $iterm $high_net
        continue
      }
      if {$low_loads == $spare_tie_loads} {
        incr low_index
        set low_loads 0
        if {$low_index >= [llength $low_nets]} { error "spares: group $prefix needs more tie-low cells" }
      }
      tie $iterm [lindex $low_nets $low_index]
      incr low_loads
    }
  }

  # Keep the gates as they are; the flops stay free for the tree builder
  foreach inst $members {
    if {[$inst getName] ni [lmap {role clock} $flop_row {string cat ${prefix}_$role}]} { lappend gates $inst }
  }

  # Join a fence that holds the group
  set group_box [list $x0 $y0 [expr {$x0 + $group_dbu}] [expr {$y0 + 2 * $row_height}]]
  set fence [region_group_at $group_box]
  if {$fence ne "NULL"} {
    foreach inst $members { $fence addInst $inst }
    incr fenced
  }
  incr cell_count [llength $members]
  incr index
}
global_connect
foreach inst $gates { $inst setDoNotTouch 1 }
foreach net [[block] getNets] {
  if {[string match spare_g*_net [$net getName]]} { $net setDoNotTouch 1 }
}

set logic_cells [llength [std_cells]]
puts [format "Spare cells: %d in %d groups (%d in a fence), %.2f%% of %d cells" $cell_count $index $fenced \
  [expr {100.0 * $cell_count / ($logic_cells - $cell_count)}] [expr {$logic_cells - $cell_count}]]

save_stage 4_spares

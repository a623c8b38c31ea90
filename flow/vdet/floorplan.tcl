# Top-level floorplan

source flow/load.tcl
source flow/vdet/cut.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_script

# Return the area that a cell will take once scan is in
set db [ord::get_db]
proc scan_cell_area {inst} {
  set master [$inst getMaster]
  set index [lsearch -exact $::scan_cells [$master getName]]
  if {$index >= 0 && $index % 2 == 0} {
    set master [$::db findMaster [lindex $::scan_cells [expr {$index + 1}]]]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Measure the cells as synthesized and as they will stand after the scan swap
set cell_area 0.0
set scan_area 0.0
foreach inst [std_cells] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set scan_area [expr {$scan_area + [scan_cell_area $inst]}]
}

# Find the engines and the spine macros by master and name
proc find_insts {master_name pattern count} {
  set found {}
  foreach inst [macro_insts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} { lappend found $inst }
  }
  if {[llength $found] != $count} {
    error "floorplan: [llength $found] instances of $master_name match $pattern, $count expected"
  }
  return $found
}

# Measure the engines' abstract and the memories
set engine_master_db [$db findMaster $engine_master]
if {$engine_master_db eq "NULL"} { error "floorplan: no abstract of $engine_master" }
set engine_width [microns [$engine_master_db getWidth]]
set engine_height [microns [$engine_master_db getHeight]]
find_insts $engine_master * [llength $engines]
lassign $proj_memory proj_master proj_pattern
set proj_inst [find_insts $proj_master $proj_pattern 1]
set proj_width [microns [[$proj_inst getMaster] getWidth]]
set proj_height [microns [[$proj_inst getMaster] getHeight]]
set bank_master_db [$db findMaster $bank_master]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]
set sram_area [expr {$proj_width * $proj_height + [llength $banks] * $bank_width * $bank_height}]
set engine_area [expr {[llength $engines] * $engine_width * $engine_height}]
puts [format "Standard cells %.0f um2 (%.0f um2 with scan flops), memories %.0f um2, engines %.0f x %.2f um" \
  $cell_area $scan_area $sram_area $engine_width $engine_height]

# Stack the engines two high with the channel between them
lassign $track_pitch pitch_x pitch_y
set core_height [expr {ceil((2 * $engine_height + $engine_channel) / $site_height - 1e-6) * $site_height}]
set engine_channel [expr {$core_height - 2 * $engine_height}]

# Size the spine for the utilization once scan is in
# The spine alone holds the cells and memories, since the channel between the engines is kept clear
set free_area [expr {$scan_area / $utilization}]
set area_spine_width [expr {ceil(($free_area + $sram_area) / $core_height / $pitch_x) * $pitch_x}]

# Widen it where the north row of memories needs more: a bank, the pixel pins' gap and the
# projection memory between the engines' halos
set row_width [expr {$bank_width + $pixel_gap + $proj_width + 2 * $engine_halo}]
set spine_width [expr {max($area_spine_width, ceil($row_width / $pitch_x - 1e-6) * $pitch_x)}]

# Stack each bank pair from its core edge: the outer bank at the edge, the capture channel, then
# the inner bank, both with their pins toward the middle region
set pair_height [expr {2 * $bank_height + $pair_channel}]
set region_height [expr {$core_height - 2 * $pair_height - 2 * $sram_halo}]
if {$region_height < $region_min} {
  error [format "floorplan: the middle region is %.1f um high, under %.1f um" $region_height $region_min]
}

# Lay out the strip for a spine width
proc lay_out_strip {spine_width} {
  global core_inset core_height engine_width engine_height pitch_x pitch_y site engines track_layers
  global core_x0 core_y0 core_x1 core_y1 spine_x0 spine_x1 die_width die_height bank_x0 bank_x1
  global region_y0 region_y1 bank_height pair_channel sram_halo engine_halo

  foreach inst [macro_insts] { $inst setPlacementStatus UNPLACED }
  lassign $core_inset inset_y inset_x
  set core_width [expr {2 * $engine_width + $spine_width}]
  set die_width [expr {$core_width + 2 * $inset_x}]
  set die_height [expr {$core_height + 2 * $inset_y}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
  set core [[block] getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]

  foreach layer $track_layers {
    make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
  }
  make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
  make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

  # Place the engines in the corners, port edges toward the spine
  set spine_x0 [expr {$core_x0 + $engine_width}]
  set spine_x1 [expr {$core_x1 - $engine_width}]
  foreach entry $engines {
    lassign $entry name side half orientation
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $engine_width}]
    set y [expr {$half eq "south" ? $core_y0 : $core_y1 - $engine_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }

  # Put both pairs against the west engines' halo, outer banks at the core's edges
  set bank_x0 [expr {ceil(($spine_x0 + $engine_halo) / $pitch_x - 1e-6) * $pitch_x}]
  set bank_x1 [expr {$bank_x0 + $::bank_width}]
  foreach entry $::banks {
    lassign $entry pattern edge place
    set inst [find_insts $::bank_master $pattern 1]
    set offset [expr {$place eq "outer" ? 0.0 : $bank_height + $pair_channel}]
    if {$edge eq "south"} {
      set y [expr {$core_y0 + $offset}]
      set orientation MX
    } else {
      set y [expr {$core_y1 - $bank_height - $offset}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $bank_x0 $y] -orientation $orientation -exact
  }
  set region_y0 [expr {$core_y0 + 2 * $bank_height + $pair_channel + $sram_halo}]
  set region_y1 [expr {$core_y1 - 2 * $bank_height - $pair_channel - $sram_halo}]

  # Put the projection memory at the north edge beside the pixel pins' gap, pins facing south. Where
  # the cells widen the spine beyond the north row, the room goes east of it, so that it keeps its
  # place against the supply straps: moved 4.32 um east, it left TopVia1 cuts of the grid too close.
  set proj_x [expr {floor(min($spine_x1 - $engine_halo - $::proj_width, $bank_x1 + $::pixel_gap) / $pitch_x + 1e-6) \
    * $pitch_x}]
  place_macro -macro_name [$::proj_inst getName] -location [list $proj_x [expr {$core_y1 - $::proj_height}]] \
    -orientation R0 -exact
  foreach inst [macro_insts] { $inst setPlacementStatus FIRM }
}

lay_out_strip $spine_width

# Order the ports of the edge groups
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return -1
}

proc compare_bits {a b} {
  set base_a [regsub {\[\d+\]$} $a ""]
  set base_b [regsub {\[\d+\]$} $b ""]
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  return [expr {[bit_index $a] - [bit_index $b]}]
}

# List the signal ports
set ports {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  lappend ports [$bterm getName]
}

# Collect the ports of an edge by group, each port once
set placed_ports {}
proc edge_order {groups} {
  global ports placed_ports
  set ordered {}
  set starts {}
  foreach group $groups {
    lappend starts [llength $ordered]
    foreach pattern $group {
      set matched {}
      foreach port $ports {
        if {[string match $pattern $port] && [lsearch -exact $placed_ports $port] < 0} { lappend matched $port }
      }
      if {[llength $matched] == 0} { error "floorplan: no port matches $pattern" }
      set matched [lsort -command compare_bits $matched]
      lappend ordered {*}$matched
      lappend placed_ports {*}$matched
    }
  }
  return [list $ordered $starts]
}

# Place the ports of one edge in order, centred on an x
proc place_edge {groups edge centre} {
  global pin_pitch pin_group_gap pin_layer pitch_x die_height
  lassign [edge_order $groups] ordered starts
  set offsets {}
  set offset 0.0
  for {set i 0} {$i < [llength $ordered]} {incr i} {
    if {$i > 0} {
      set offset [expr {$offset + $pin_pitch}]
      if {$i in $starts} { set offset [expr {$offset + $pin_group_gap}] }
    }
    lappend offsets $offset
  }
  set pin_length 0.8
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2.0 : $pin_length / 2.0}]
  set first [expr {round(($centre - $offset / 2.0) / $pitch_x) * $pitch_x}]
  foreach port $ordered offset $offsets {
    place_pin -pin_name $port -layer $pin_layer -location [list [expr {$first + $offset}] $y] \
      -pin_size [list 0.2 $pin_length]
  }
  puts [format "Placed %d ports on the %s edge from %.2f to %.2f um" [llength $ordered] $edge \
    $first [expr {$first + [lindex $offsets end]}]]
}

# Put the pixel port over the gap between the north pair and the projection memory, the rest under
# the strip beside the south pair
set proj_x0 [microns [[$proj_inst getBBox] xMin]]
place_edge $north_pins north [expr {($bank_x1 + $proj_x0) / 2.0}]
place_edge $south_pins south [expr {($bank_x1 + $sram_halo + $spine_x1 - $engine_halo) / 2.0}]
foreach port $ports {
  if {[lsearch -exact $placed_ports $port] < 0} { error "floorplan: port $port is in no pin group" }
}

# Return the fence of a guide: its rows, and as wide as its cells need at the guide density
proc guide_box {area cells} {
  global core_y0 sram_halo site_height guide_density
  set needed 0.0
  foreach inst $cells { set needed [expr {$needed + [scan_cell_area $inst]}] }
  set needed [expr {$needed / $guide_density}]

  switch -glob $area {
    pins:* {
      # Rows along a memory's pin edge, clear of its halo
      set pattern [string range $area 5 end]
      if {[string match $pattern [string map {\\ ""} [$::proj_inst getName]]]} {
        set bank $::proj_inst
      } else {
        set bank [find_insts $::bank_master $pattern 1]
      }
      set box [$bank getBBox]
      set x0 [microns [$box xMin]]
      set x1 [microns [$box xMax]]
      # The channel is drawn for capture_rows rows and one spare row, so a fence that needs more at
      # the guide density is held to capture_rows and filled denser
      set rows [expr {min($::capture_rows, ceil($needed / ($x1 - $x0) / $site_height))}]
      set density [expr {$needed * $guide_density / (($x1 - $x0) * $rows * $site_height)}]
      if {$density > $::guide_max_density} {
        error [format "floorplan: the capture rows of %s would be %.0f%% full" $area [expr {100 * $density}]]
      }
      if {[$bank getOrient] eq "MX"} {
        set y0 [expr {[microns [$box yMax]] + $sram_halo}]
        set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / $site_height - 1e-6) * $site_height}]
        set y1 [expr {$y0 + $rows * $site_height}]
      } else {
        set y1 [expr {[microns [$box yMin]] - $sram_halo}]
        set y1 [expr {$core_y0 + floor(($y1 - $core_y0) / $site_height + 1e-6) * $site_height}]
        set y0 [expr {$y1 - $rows * $site_height}]
      }
      return [list $x0 $y0 $x1 $y1]
    }
    default { error "floorplan: unknown guide area $area" }
  }
}

# Match a cell name against a guide pattern. A final index range such as fifo_entry[0:51] takes
# the flattened bits of one engine; brackets elsewhere are literal.
proc guide_match {pattern name} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base low high]} {
    set base [string map {[ \\[ ] \\]} $base]
    if {![regexp {^(.*)\[(\d+)\](\$.*)?$} $name -> stem index]} { return 0 }
    return [expr {[string match $base $stem] && $index >= $low && $index <= $high}]
  }
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Collect the registers and gates of each guide by name
set guided {}
foreach inst [std_cells] {
  set name [string map {\\ ""} [$inst getName]]
  foreach guide $guides {
    lassign $guide group area patterns
    set hit 0
    foreach pattern $patterns {
      if {[guide_match $pattern $name]} { set hit 1; break }
    }
    if {$hit} {
      dict lappend guided $group $inst
      break
    }
  }
}

# Pull into each guide the gates that feed its registers alone, such as the hold multiplexers of
# enabled flops. The placer keeps every other cell out of a fence, so these would land outside it.
proc pull_fanin {cells claimed_name depth} {
  upvar $claimed_name claimed
  foreach inst $cells { set member([$inst getName]) 1 }
  for {set level 0} {$level < $depth} {incr level} {
    set added {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set candidate [$driver getInst]
          set name [$candidate getName]
          if {[[$candidate getMaster] isBlock] || [info exists member($name)] || [info exists claimed($name)]} { continue }
          set alone 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
            if {[llength [[$output getNet] getBTerms]]} { set alone 0 }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} { set alone 0 }
            }
          }
          if {$alone} {
            set member($name) 1
            lappend added $candidate
          }
        }
      }
    }
    if {![llength $added]} { break }
    lappend cells {*}$added
  }
  foreach inst $cells { set claimed([$inst getName]) 1 }
  return $cells
}

# Extend every guide, each cell joining one guide at most
array set claimed {}
dict for {group cells} $guided {
  foreach inst $cells { set claimed([$inst getName]) 1 }
}
dict for {group cells} $guided {
  dict set guided $group [pull_fanin $cells claimed $guide_fanin_depth]
}

# Estimate the cut across the stack, with guided cells anchored in their areas
proc estimate_cut {} {
  global guides guided anchors reports
  array unset anchors
  foreach guide $guides {
    lassign $guide group area patterns
    if {![dict exists $guided $group]} { continue }
    lassign [guide_box $area [dict get $guided $group]] x0 y0 x1 y1
    foreach inst [dict get $guided $group] { set anchors([$inst getName]) [expr {($y0 + $y1) / 2.0}] }
  }
  estimate_cell_y anchors estimated
  return [report_cut estimated floorplan $reports/cut_floorplan.txt]
}

lassign [estimate_cut] demand supply

# Report the strip
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {($spine_x1 - $spine_x0) * ($core_y1 - $core_y0) - $sram_area}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, engine channel %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $engine_channel]
puts [format "Spine %.2f to %.2f um (%.2f um wide, %.2f um for the utilization alone)" \
  $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}] $area_spine_width]
puts [format "Region %.2f to %.2f um between the pairs (%.2f um high)" $region_y0 $region_y1 \
  [expr {$region_y1 - $region_y0}]]
puts [format "Utilization %.1f%% with scan flops, %.1f%% as synthesized" \
  [expr {100.0 * $scan_area / $free_area}] [expr {100.0 * $cell_area / $free_area}]]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts [format "%s %s (%s) at %.2f %.2f to %.2f %.2f" \
    [expr {[[$inst getMaster] getName] eq $engine_master ? "Engine" : "Macro"}] [$inst getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Cut the rows under the macros, then block the memories' halos and all beside the spine
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo

# Block a rectangle clipped to the core
proc add_blockage {x0 y0 x1 y1} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  if {$x1 <= $x0 || $y1 <= $y0} { return }
  odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Close a rectangle to cells and take out its rows, so that no rail or rail via takes its tracks
proc close_area {x0 y0 x1 y1} {
  add_blockage $x0 $y0 $x1 $y1
  set index 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $y0 - 1e-3 || [microns [$box yMax]] > $y1 + 1e-3} { continue }
    if {[microns [$box xMax]] <= $x0 || [microns [$box xMin]] >= $x1} { continue }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {([dbu $x0] - $row_x0) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create [block] ${name}_w$index $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x0 + (([dbu $x1] - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_x1 - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create [block] ${name}_e$index $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
    incr index
  }
}

# Block each memory's halo beside it and on its pin side. Its back faces the core edge or the
# channel of the other bank in its pair, whose rows the capture registers need.
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $engine_master} { continue }
  set box [$inst getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {$y1 + $sram_halo}]
  } else {
    set y0 [expr {$y0 - $sram_halo}]
  }
  add_blockage [expr {[microns [$box xMin]] - $sram_halo}] $y0 [expr {[microns [$box xMax]] + $sram_halo}] $y1
}
add_blockage $core_x0 $core_y0 [expr {$spine_x0 + $engine_halo}] $core_y1

# Keep the capture rows of each outer bank and a spare row beside them, and close the rest of its
# channel, whose tracks carry the bank's nets out. Buffers that repair adds to the capture registers
# belong to no fence and would otherwise be legalized beyond the next bank.
foreach entry $banks {
  lassign $entry pattern edge place
  if {$place ne "outer"} { continue }
  set box [[find_insts $bank_master $pattern 1] getBBox]
  if {$edge eq "south"} {
    set rows_y [expr {[microns [$box yMax]] + $sram_halo}]
    set rows_y [expr {$core_y0 + ceil(($rows_y - $core_y0) / $site_height - 1e-6) * $site_height}]
    set channel_end [expr {[microns [$box yMax]] + $pair_channel}]
    close_area $bank_x0 [expr {$rows_y + ($capture_rows + 1) * $site_height}] $bank_x1 $channel_end
  } else {
    set rows_y [expr {[microns [$box yMin]] - $sram_halo}]
    set rows_y [expr {$core_y0 + floor(($rows_y - $core_y0) / $site_height + 1e-6) * $site_height}]
    set channel_end [expr {[microns [$box yMin]] - $pair_channel}]
    close_area $bank_x0 $channel_end $bank_x1 [expr {$rows_y - ($capture_rows + 1) * $site_height}]
  }
}

# Close the strips beside the pairs, but for the rows of the south ports' buffers and of the
# projection memory's pins
close_area $bank_x1 [expr {$core_y0 + $south_port_rows * $site_height}] $spine_x1 $region_y0
set proj_y0 [microns [[$proj_inst getBBox] yMin]]
set proj_rows_y0 [expr {$core_y0 + floor(($proj_y0 - $sram_halo - $core_y0) / $site_height + 1e-6) * $site_height \
  - $proj_pin_rows * $site_height}]
close_area $bank_x1 $region_y1 $spine_x1 $proj_rows_y0
add_blockage [expr {$spine_x1 - $engine_halo}] $core_y0 $core_x1 $core_y1

# Reserve slots for spare groups in rows that groups of the middle region cannot reach within the
# spare reach: the two closed rows of each outer bank's channel, and two rows each beside the south
# ports' rows and the projection memory's pin rows. A slot is two rows as wide as a group and its
# gaps, closed to the placer until the spare stage takes the blockage away and puts a group there.
proc spare_group_width {} {
  set gates 0.0
  foreach {role master} $::spare_gates {
    set gates [expr {$gates + [microns [[[ord::get_db] findMaster $master] getWidth]]}]
  }
  set flop [microns [[[ord::get_db] findMaster $::spare_flop_cell] getWidth]]
  return [expr {max($gates, [llength $::spare_flops] / 2 * $flop)}]
}

# Rows alternate R0 and MX from the core's foot, so that neighbours share their supply rail
proc row_orient {y} {
  set row [lindex [[block] getRows] 0]
  set steps [expr {round(([microns [[$row getBBox] yMin]] - $y) / $::site_height)}]
  if {$steps % 2 == 0} { return [$row getOrient] }
  return [expr {[$row getOrient] eq "R0" ? "MX" : "R0"}]
}

# Cut a box out of every placement blockage that overlaps it, keeping the rest of each as up to four boxes
proc cut_blockages {x0 y0 x1 y1} {
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    if {$bx0 >= $x1 || $x0 >= $bx1 || $by0 >= $y1 || $y0 >= $by1} { continue }
    odb::dbBlockage_destroy $blockage
    set pieces [list [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] \
                     [list $bx0 [expr {max($by0, $y0)}] $x0 [expr {min($by1, $y1)}]] \
                     [list $x1 [expr {max($by0, $y0)}] $bx1 [expr {min($by1, $y1)}]]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} { odb::dbBlockage_create [block] $px0 $py0 $px1 $py1 }
    }
  }
}

set site_db [[lindex [[block] getRows] 0] getSite]
set site_width_um [microns [$site_db getWidth]]
set slot_width [expr {ceil(([spare_group_width] + 2 * $spare_gap) / $site_width_um - 1e-6) * $site_width_um}]
set spare_slots {}
proc spare_slot {name x_centre y0} {
  global core_x0 site_db site_height site_width_um slot_width
  set x0 [expr {$core_x0 + round(($x_centre - $slot_width / 2.0 - $core_x0) / $site_width_um) * $site_width_um}]
  set x1 [expr {$x0 + $slot_width}]
  set y1 [expr {$y0 + 2 * $site_height}]
  set sites [expr {round($slot_width / $site_width_um)}]
  foreach index {0 1} {
    set y [expr {$y0 + $index * $site_height}]
    odb::dbRow_create [block] ${name}_row$index $site_db [dbu $x0] [dbu $y] [row_orient $y] HORIZONTAL $sites \
      [$site_db getWidth]
  }
  cut_blockages [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  lappend ::spare_slots [list $name $x0 $y0 $x1 $y1]
  puts [format "Spare slot %s: %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
}

# Slots along each outer bank's channel, between its kept rows and the inner bank
foreach entry $banks {
  lassign $entry pattern edge place
  if {$place ne "outer"} { continue }
  set box [[find_insts $bank_master $pattern 1] getBBox]
  if {$edge eq "south"} {
    set rows_y [expr {[microns [$box yMax]] + $sram_halo}]
    set rows_y [expr {$core_y0 + ceil(($rows_y - $core_y0) / $site_height - 1e-6) * $site_height}]
    set slot_y [expr {$rows_y + ($capture_rows + 1) * $site_height}]
    set room [expr {[microns [$box yMax]] + $pair_channel - $slot_y}]
  } else {
    set rows_y [expr {[microns [$box yMin]] - $sram_halo}]
    set rows_y [expr {$core_y0 + floor(($rows_y - $core_y0) / $site_height + 1e-6) * $site_height}]
    set slot_y [expr {$rows_y - ($capture_rows + 3) * $site_height}]
    set room [expr {$slot_y + 2 * $site_height - ([microns [$box yMin]] - $pair_channel)}]
  }
  if {$room < 2 * $site_height - 1e-3} {
    error [format "floorplan: the channel of %s leaves %.2f um for a spare slot" $pattern $room]
  }
  set bank_name [string trim $pattern *]
  for {set index 0} {$index < $spare_channel_slots} {incr index} {
    set x_centre [expr {$bank_x0 + (2 * $index + 1) * $bank_width / (2.0 * $spare_channel_slots)}]
    spare_slot ${bank_name}_$index $x_centre $slot_y
  }
}

# One slot above the south ports' rows and one below the projection memory's pin rows, each centred
# on the strip beside its pair
set strip_centre [expr {($bank_x1 + $sram_halo + $spine_x1 - $engine_halo) / 2.0}]
spare_slot south_ports $strip_centre [expr {$core_y0 + $south_port_rows * $site_height}]
spare_slot proj_pins $strip_centre [expr {$proj_rows_y0 - 2 * $site_height}]

# Fence each guide's cells
foreach guide $guides {
  lassign $guide group area patterns
  if {![dict exists $guided $group]} { error "floorplan: guide $group matches no cell" }
  lassign [guide_box $area [dict get $guided $group]] x0 y0 x1 y1
  set region [odb::dbRegion_create [block] $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set members [odb::dbGroup_create $region $group]
  foreach inst [dict get $guided $group] { $members addInst $inst }
  puts [format "Guide %s: %d cells in %.1f %.1f %.1f %.1f" $group [llength [dict get $guided $group]] $x0 $y0 $x1 $y1]
}

# Keep signals at or below the top signal layer
set_routing_layers -signal $signal_layers -clock $signal_layers

# Write the summary that the floorplan check reads
set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "scan_cell_area_um2 %.1f" $scan_area]
puts $summary [format "macro_area_um2 %.1f" $sram_area]
puts $summary [format "engine_area_um2 %.1f" $engine_area]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]
puts $summary [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $summary [format "spine_um %.2f %.2f" $spine_x0 $spine_x1]
puts $summary [format "area_spine_width_um %.2f" $area_spine_width]
puts $summary [format "engine_channel_um %.2f" $engine_channel]
puts $summary [format "region_um %.2f %.2f" $region_y0 $region_y1]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * $scan_area / $free_area}]]
puts $summary [format "synth_utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
puts $summary "cut_demand $demand"
puts $summary "cut_supply $supply"
foreach slot $spare_slots {
  puts $summary [format "spare_slot_um %s %.2f %.2f %.2f %.2f" {*}$slot]
}
close $summary

save_stage 1_floorplan

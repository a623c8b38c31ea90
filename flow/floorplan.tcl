# Floorplan

source flow/load.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_script

set dbu_per_micron [[block] getDbUnitsPerMicron]

# Measure the synthesized cells and the macros
set cell_area 0.0
foreach inst [std_cells] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst [macro_insts] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Find each macro by its master, then by its name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# Size the core from the cell area, at the planned aspect, wide and tall enough for the macro rows
set edge_width(north) 0.0
set edge_width(south) 0.0
set edge_height(north) 0.0
set edge_height(south) 0.0
foreach entry $macros {
  lassign $entry master_name pattern edge end room
  set inst [find_macro $master_name $pattern]
  set master [$inst getMaster]
  set edge_width($edge) [expr {$edge_width($edge) + [microns [$master getWidth]] + $room}]
  set edge_height($edge) [expr {max($edge_height($edge), [microns [$master getHeight]])}]
}
set min_width [expr {max($edge_width(north), $edge_width(south)) + $sweep_width}]
set min_height [expr {$edge_height(north) + $edge_height(south) + $band_height}]

set core_area [expr {$macro_area + $cell_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
if {$core_height < $min_height} {
  set core_height $min_height
  set core_width [expr {$core_area / $core_height}]
}
if {$core_width < $min_width} {
  set core_width $min_width
  set core_height [expr {max($min_height, $core_area / $core_width)}]
}

# Hold a fixed core where the settings give one, so that the outline stays when the cells change
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  if {$core_width < $min_width || $core_height < $min_height || $core_width * $core_height < $core_area * 0.95} {
    error [format "floorplan: the fixed core %.2f x %.2f um is smaller than the cells and macro rows need" $core_width $core_height]
  }
}

lassign $track_pitch pitch_x pitch_y
set site_height 3.78
# Round up to whole tracks and rows, allowing for the rounding of a size that is already whole
set core_width [expr {ceil($core_width / $pitch_x - 1e-6) * $pitch_x}]
set core_height [expr {ceil($core_height / $site_height - 1e-6) * $site_height}]
lassign $core_inset inset_y inset_x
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
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * $cell_area / $free_area}]]

set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]
puts $summary [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
close $summary

# Make tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

# Place the macros against the long edges, pins facing the logic
set macro_boxes {}
foreach entry $macros {
  lassign $entry master_name pattern edge end room
  set inst [find_macro $master_name $pattern]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {$end eq "west"} {
    set x [expr {$core_x0 + $room}]
  } else {
    set x [expr {$core_x1 - $room - $width}]
  }
  if {$edge eq "north"} {
    set y [expr {$core_y1 - $height}]
    set orientation R0
  } else {
    set y $core_y0
    set orientation MX
  }
  set x [expr {round($x / $pitch_x) * $pitch_x}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macro %s (%s) at %.2f %.2f %s" [$inst getName] $master_name $x $y $orientation]
  lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
foreach inst [macro_insts] { $inst setPlacementStatus FIRM }

# Cut rows around the macros, then block their halos and the channels too narrow to route
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc add_blockage {x0 y0 x1 y1} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  if {$x1 <= $x0 || $y1 <= $y0} { return }
  odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  puts [format "Blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set left [expr {$x0 - $macro_halo}]
  set right [expr {$x1 + $macro_halo}]
  set bottom [expr {$y0 - $macro_halo}]
  set top [expr {$y1 + $macro_halo}]
  if {$left - $core_x0 < $min_channel} { set left $core_x0 }
  if {$core_x1 - $right < $min_channel} { set right $core_x1 }
  if {$bottom - $core_y0 < $min_channel} { set bottom $core_y0 }
  if {$core_y1 - $top < $min_channel} { set top $core_y1 }
  add_blockage $left $bottom $right $top
}

# Fill the gap between two macros whose channel is too narrow
foreach first $macro_boxes {
  foreach second $macro_boxes {
    if {$first eq $second} { continue }
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
      if {$bx0 - $ax1 - 2 * $macro_halo < $min_channel} {
        add_blockage $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
      }
    }
    if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
      if {$by0 - $ay1 - 2 * $macro_halo < $min_channel} {
        add_blockage [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
      }
    }
  }
}

# Keep signals at or below the top signal layer
set_routing_layers -signal $signal_layers -clock $signal_layers

# Order the ports by group along the east edge
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return -1
}

proc compare_bits {a b} {
  set base_a [regsub {\[\d+\]$} $a ""]
  set base_b [regsub {\[\d+\]$} $b ""]
  if {$base_a ne $base_b} { return 0 }
  return [expr {[bit_index $a] - [bit_index $b]}]
}

set ports {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  lappend ports [$bterm getName]
}

set ordered {}
set group_starts {}
foreach group $pin_groups {
  lappend group_starts [llength $ordered]
  foreach pattern $group {
    set matched {}
    foreach port $ports {
      if {[string match $pattern $port] && [lsearch -exact $ordered $port] < 0} { lappend matched $port }
    }
    if {[llength $matched] == 0} { error "floorplan: no port matches $pattern" }
    lappend ordered {*}[lsort -command compare_bits $matched]
  }
}
foreach port $ports {
  if {[lsearch -exact $ordered $port] < 0} { error "floorplan: port $port is in no pin group" }
}

set offsets {}
set offset 0.0
for {set i 0} {$i < [llength $ordered]} {incr i} {
  if {$i > 0} {
    set offset [expr {$offset + $pin_pitch}]
    if {$i in $group_starts} { set offset [expr {$offset + $pin_group_gap}] }
  }
  lappend offsets $offset
}
set pin_length 0.8
set pin_x [expr {$die_width - $pin_length / 2.0}]
set first [expr {round(($core_y0 + $pin_start) / $pitch_y) * $pitch_y}]
foreach port $ordered offset $offsets {
  set y [expr {$first + $offset}]
  if {$y < $core_y0 || $y > $core_y1} { error "floorplan: port $port falls outside the core span" }
  place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $y] -pin_size [list $pin_length 0.2]
}
puts [format "Placed %d ports from %.2f to %.2f um" [llength $ordered] $first [expr {$first + [lindex $offsets end]}]]

save_stage 1_floorplan

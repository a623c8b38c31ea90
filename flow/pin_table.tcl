# Pin table of one layout

set database $::env(PIN_TABLE_DB)
set output $::env(PIN_TABLE_OUT)
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
puts "Pin table: $level from $database"

proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

# Write a simple table with every column as wide as its widest cell
proc rst_table {channel header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set format [join [lmap width $widths { string cat %- $width s }] " "]
  puts $channel [join $rule " "]
  puts $channel [string trimright [format $format {*}$header]]
  puts $channel [join $rule " "]
  foreach row $rows { puts $channel [string trimright [format $format {*}$row]] }
  puts $channel [join $rule " "]
}

# Read the die and core outline
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set core [$block getCoreArea]

# Find the edge, layer, centre and size of every signal pin
set pins {}
set supplies {}
set edge_order {north 0 east 1 south 2 west 3 inside 4}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} {
    puts "Pin table: FAIL $name has [llength $boxes] shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == $die_y1} {
    set edge north
    set place $x
  } elseif {[$box xMax] == $die_x1} {
    set edge east
    set place $y
  } elseif {[$box yMin] == $die_y0} {
    set edge south
    set place $x
  } elseif {[$box xMin] == $die_x0} {
    set edge west
    set place $y
  } else {
    set edge inside
    set place $x
  }
  set origin [expr {$edge in {east west} ? $die_y0 : $die_x0}]
  set size "[um [$box getDX]] x [um [$box getDY]]"
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set base $name
    set bit -1
  }
  lappend pins [list $base $bit $edge [[$box getTechLayer] getName] [expr {$place - $origin}] $size]
}

# Join consecutive bits of a bus with one edge, layer and pitch into one row
set rows {}
set sizes {}
set sorted [lsort -index 0 [lsort -integer -index 1 $pins]]
set run {}
proc close_run {} {
  global run rows
  if {![llength $run]} { return }
  lassign [lindex $run 0] base low edge layer first
  lassign [lindex $run end] - high - - last
  set name [expr {$low < 0 ? $base : ($low == $high ? "$base\[$low\]" : "$base\[$high:$low\]")}]
  set pitch [expr {[llength $run] > 1 ? [um [expr {abs($last - $first) / ([llength $run] - 1)}]] : ""}]
  lappend rows [list $name $edge $layer [um $first] [um $last] $pitch [llength $run] [dict get $::edge_order $edge] [expr {min($first, $last)}]]
  set run {}
}
foreach pin $sorted {
  lassign $pin base bit edge layer place size
  dict incr sizes "$layer $size"
  if {[llength $run]} {
    lassign [lindex $run end] last_base last_bit last_edge last_layer last_place
    set joins [expr {$base eq $last_base && $bit >= 0 && $bit == $last_bit + 1 && $edge eq $last_edge && $layer eq $last_layer}]
    if {$joins && [llength $run] > 1} {
      set step [expr {[lindex $run 1 4] - [lindex $run 0 4]}]
      set joins [expr {$place - $last_place == $step}]
    }
    if {!$joins} { close_run }
  }
  lappend run [list $base $bit $edge $layer $place]
}
close_run
set rows [lsort -integer -index 8 $rows]
set rows [lsort -integer -index 7 $rows]

# Group the supply shapes of each net by layer, direction and width
set supply_rows {}
foreach bterm $supplies {
  set groups {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] < [$box getDY]} {
        dict lappend groups [list $layer vertical [$box getDX]] [list [expr {([$box xMin] + [$box xMax]) / 2 - $die_x0}] [$box yMin] [$box yMax]]
      } else {
        dict lappend groups [list $layer horizontal [$box getDY]] [list [expr {([$box yMin] + [$box yMax]) / 2 - $die_y0}] [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {key shapes} $groups {
    lassign $key layer direction width
    set shapes [lsort -integer -index 0 $shapes]
    set centres [lmap shape $shapes { lindex $shape 0 }]
    set steps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    }
    set steps [lsort -integer -unique $steps]
    set pitch [expr {[llength $steps] == 0 ? "" : [llength $steps] == 1 ? [um [lindex $steps 0]] : "[um [lindex $steps 0]] to [um [lindex $steps end]]"}]
    set from [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
    set to [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 2 }]]
    set axis [expr {$direction eq "vertical" ? "x" : "y"}]
    set span_axis [expr {$direction eq "vertical" ? "y" : "x"}]
    set span_origin [expr {$direction eq "vertical" ? $die_y0 : $die_x0}]
    lappend supply_rows [list [$bterm getName] $layer [llength $shapes] "$direction, [um $width]" \
      "$axis [um [lindex $centres 0]]" "$axis [um [lindex $centres end]]" $pitch \
      "$span_axis [um [expr {$from - $span_origin}]] to [um [expr {$to - $span_origin}]]"]
  }
}

# Write the tables
set digest [lindex [exec md5sum $database] 0]
set stamp [clock format [file mtime $database] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
set channel [open $output w]
puts $channel ".. Generated by flow/pin_table.tcl from $database (md5 $digest, $stamp UTC)."
puts $channel "   Do not edit: run make pin_tables again after a new layout."
puts $channel ""
puts $channel "The die of ``$level`` runs from ([um $die_x0], [um $die_y0]) to ([um $die_x1], [um $die_y1]) um, and its core"
puts $channel "from ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]) um. A pin's position is the centre of"
puts $channel "its shape along the edge, counted from the die's west edge on the north and"
puts $channel "south edges and from its south edge on the east and west edges. First and"
puts $channel "last give the positions of a bus's lowest and highest bits."
puts $channel ""
rst_table $channel {pins edge layer {first (um)} {last (um)} {pitch (um)} count} [lmap row $rows { lrange $row 0 6 }]
puts $channel ""
set shape_text [lmap {key count} $sizes { string cat "[lrange $key 1 end] um on [lindex $key 0] ($count pins)" }]
puts $channel "Signal pin shapes, x by y: [string map {" x " " by "} [join $shape_text {, }]]."
puts $channel ""
puts $channel "Supply pins:"
puts $channel ""
rst_table $channel {net layer shapes {direction, width (um)} {first (um)} {last (um)} {pitch (um)} {extent (um)}} $supply_rows
close $channel
puts "Pin table: [llength $pins] signal pins in [llength $rows] rows, [llength $supply_rows] supply rows"
puts "Pin table: wrote $output"

# North-south cut across the bank stack

# Return the south and north edges of the bank stack
proc stack_span {} {
  set y0 ""
  set y1 ""
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $::bank_master} { continue }
    set box [$inst getBBox]
    if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
  }
  if {$y0 eq ""} { error "cut: no $::bank_master instance" }
  return [list [microns $y0] [microns $y1]]
}

# Return the cut lines, one through the middle of each bank
proc cut_lines {} {
  set lines {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $::bank_master} { continue }
    set box [$inst getBBox]
    lappend lines [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lsort -real $lines]
}

# Return the routing strips beside the banks as {x0 x1} pairs, from the spine's edges to the stack
proc cut_strips {} {
  set bank_x0 ""
  set bank_x1 ""
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $::bank_master} { continue }
    set box [$inst getBBox]
    if {$bank_x0 eq "" || [$box xMin] < $bank_x0} { set bank_x0 [$box xMin] }
    if {$bank_x1 eq "" || [$box xMax] > $bank_x1} { set bank_x1 [$box xMax] }
  }
  set west [[[block] getCoreArea] xMin]
  set east [[[block] getCoreArea] xMax]
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $::engine_master} { continue }
    set box [$inst getBBox]
    if {[$box xMax] <= $bank_x0} { set west [expr {max($west, [$box xMax])}] }
    if {[$box xMin] >= $bank_x1} { set east [expr {min($east, [$box xMin])}] }
  }
  return [list [list [microns $west] [microns $bank_x0]] [list [microns $bank_x1] [microns $east]]]
}

# Count the vertical tracks of the strips that through-routes may take
proc cut_supply {} {
  set tech [[ord::get_db] getTech]
  set width 0.0
  foreach strip [cut_strips] {
    lassign $strip x0 x1
    set width [expr {$width + $x1 - $x0}]
  }
  set tracks 0.0
  foreach name $::cut_layers {
    set pitch [microns [[$tech findLayer $name] getPitch]]
    set tracks [expr {$tracks + $width / $pitch}]
  }
  return [list [expr {int(floor($tracks * (1.0 - $::cut_track_use)))}] [expr {int(floor($tracks))}] $width]
}

# Return the height of every pin of a net, fixed pins from their shapes and cells from the array given
proc net_pins_y {net cell_y} {
  upvar $cell_y y_of
  set ys {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[info exists y_of([$inst getName])]} {
      lappend ys $y_of([$inst getName])
    }
  }
  return $ys
}

# List the nets that are not supplies
proc signal_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    lappend nets $net
  }
  return $nets
}

# Estimate the height of unplaced cells from their fixed neighbours. Each pass sets a net to the mean
# of its pins and a cell to the mean of its nets, with anchored cells held. Nets of many pins are
# left out, because the clocks, resets and the scan enable would pull everything to one height.
proc estimate_cell_y {anchors_name result_name {passes 40} {max_pins 24}} {
  upvar $anchors_name anchors
  upvar $result_name y_of
  array unset y_of
  array set y_of [array get anchors]
  # Split each net into fixed heights and free cells
  set fixed_y {}
  set members {}
  set cell_nets {}
  set index 0
  foreach net [signal_nets] {
    if {[$net getITermCount] + [$net getBTermCount] > $max_pins} { continue }
    set ys {}
    set cells {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set name [$inst getName]
        if {[info exists anchors($name)]} {
          lappend ys $anchors($name)
        } else {
          lappend cells $name
          dict lappend cell_nets $name $index
        }
      }
    }
    lappend fixed_y $ys
    lappend members $cells
    incr index
  }

  # Start free cells at the middle of the stack
  lassign [stack_span] stack_y0 stack_y1
  set start [expr {($stack_y0 + $stack_y1) / 2.0}]
  dict for {name nets} $cell_nets { set y_of($name) $start }

  # Relax the free cells toward their nets
  for {set pass 0} {$pass < $passes} {incr pass} {
    set net_y {}
    foreach ys $fixed_y cells $members {
      set sum 0.0
      set count 0
      foreach y $ys { set sum [expr {$sum + $y}]; incr count }
      foreach name $cells { set sum [expr {$sum + $y_of($name)}]; incr count }
      lappend net_y [expr {$count ? $sum / $count : $start}]
    }
    dict for {name nets} $cell_nets {
      set sum 0.0
      foreach net $nets { set sum [expr {$sum + [lindex $net_y $net]}] }
      set y_of($name) [expr {$sum / [llength $nets]}]
    }
  }
  return [dict size $cell_nets]
}

# Count the nets whose pins span each cut line, and print demand against supply
proc report_cut {cell_y label {report ""}} {
  upvar $cell_y y_of
  lassign [stack_span] stack_y0 stack_y1
  set lines [cut_lines]
  set crossing {}
  foreach line $lines { lappend crossing 0 }
  set through 0
  set spans {}
  foreach net [signal_nets] {
    set ys [net_pins_y $net y_of]
    if {[llength $ys] < 2} { continue }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    if {$low < $stack_y0 && $high > $stack_y1} { incr through }
    set counts {}
    foreach line $lines count $crossing {
      if {$low < $line && $high > $line} { incr count }
      lappend counts $count
    }
    set crossing $counts
    lappend spans [list [string map {\\ ""} [$net getName]] $low $high $net]
  }
  set demand [tcl::mathfunc::max {*}$crossing]

  # Name the buses on the busiest line, by the name of the net less its bit index
  set busiest [lindex $lines [lsearch -exact $crossing $demand]]
  set buses {}
  foreach span $spans {
    lassign $span name low high
    if {$low < $busiest && $high > $busiest} { dict incr buses [regsub -all {\[\d+\]} $name {[*]}] }
  }

  # Sort the nets across each line by what they join, when a report is asked for
  set group_counts {}
  set routes {}
  if {$report ne ""} {
    foreach span $spans {
      lassign $span name low high net
      set hits {}
      foreach line $lines { lappend hits [expr {$low < $line && $high > $line}] }
      if {[lsearch -exact $hits 1] < 0} { continue }
      lassign [cut_group $net] group route
      foreach line $lines hit $hits {
        if {$hit} { dict incr group_counts [list $group $line] }
      }
      if {$low < $busiest && $high > $busiest} { dict incr routes [list $group [regsub -all {\[\d+\]} $route {}]] }
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $buses]
  lassign [cut_supply] supply tracks width
  puts [format "Cut demand (%s): %d nets across the busiest bank line, %d across the whole stack (%.1f to %.1f um)" \
    $label $demand $through $stack_y0 $stack_y1]
  foreach line $lines count $crossing { puts [format "Cut line at %.1f um: %d nets" $line $count] }
  puts [format "Cut supply: %d of %d vertical tracks on %s in %.1f um of strips, %.0f%% kept for the strips' cells" \
    $supply $tracks [join $::cut_layers /] $width [expr {100.0 * $::cut_track_use}]]
  if {$report ne ""} {
    set channel [open $report w]
    puts $channel "stage $label"
    puts $channel [format "stack_um %.2f %.2f" $stack_y0 $stack_y1]
    foreach line $lines count $crossing { puts $channel [format "cut_line %.2f %d" $line $count] }
    puts $channel "cut_demand $demand"
    puts $channel "cut_through $through"
    puts $channel "cut_supply $supply"
    puts $channel "cut_tracks $tracks"
    puts $channel [format "strip_width_um %.2f" $width]
    foreach {name count} [lrange $ranked 0 59] { puts $channel [format "bus %5d %s" $count $name] }
    foreach entry [concat $::cut_groups {{other {}}}] {
      set group [lindex $entry 0]
      set counts {}
      foreach line $lines {
        lappend counts [expr {[dict exists $group_counts [list $group $line]] ? [dict get $group_counts [list $group $line]] : 0}]
      }
      puts $channel [format "group %-24s %s" $group [join $counts " "]]
    }
    foreach {key count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $routes] 0 159] {
      puts $channel [format "route %5d %-22s %s" $count [lindex $key 0] [lindex $key 1]]
    }
    close $channel
  }
  return [list $demand $supply]
}

# Return the register group or block pin that an instance stands for, or "" for an unnamed gate.
# Bit indices are dropped, generate indices kept.
proc unit_label {inst {pin ""}} {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq $::engine_master} {
      return "$name/[regsub -all {\[\d+\]} $pin {}]"
    }
    return [regsub {/u_mem$} $name {}]
  }
  if {![string match u_* $name]} { return "" }
  set name [regsub {\$.*$} $name {}]
  set parts [split $name /]
  set leaf [regsub -all {\[\d+\]$} [regsub -all {(\[\d+\])+$} [lindex $parts end] {}] {}]
  return [join [lrange [lreplace $parts end end $leaf] 0 2] /]
}

# Collect the named cells, block pins and ports behind or ahead of a net, through unnamed gates
proc trace_labels {net direction {depth 6}} {
  set labels {}
  set pending [list $net 0]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current level]
    if {[info exists seen([$current getName])]} { continue }
    set seen([$current getName]) 1
    foreach bterm [$current getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "back" && $io eq "INPUT") || ($direction eq "ahead" && $io eq "OUTPUT")} {
        lappend labels "port:[regsub -all {\[\d+\]} [$bterm getName] {}]"
      }
    }
    foreach iterm [$current getITerms] {
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set label [unit_label $inst [[$iterm getMTerm] getName]]
      if {$label ne ""} {
        lappend labels $label
        continue
      }
      if {$level >= $depth} { continue }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} { continue }
        if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
          lappend pending $other_net [expr {$level + 1}]
        }
      }
    }
  }
  return [lsort -unique $labels]
}

# Sort a crossing net into the first group whose pattern matches its sources and sinks
proc cut_group {net} {
  set from [trace_labels $net back]
  set to [trace_labels $net ahead]
  set route "[join $from ,] -> [join $to ,]"
  foreach entry $::cut_groups {
    lassign $entry group patterns
    foreach pattern $patterns {
      if {[string match $pattern $route]} { return [list $group $route] }
    }
  }
  return [list other $route]
}

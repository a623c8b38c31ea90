# Netlist edits of the metal-only change

set ::clock_tree_built 1
source flow/load.tcl
set base $::env(FLOW_ECO_BASE)
set edit_file $::env(FLOW_ECO_EDITS)
set hold_report $::env(FLOW_ECO_HOLD_REPORT)

puts "Loading $base/final.odb"
read_db $base/final.odb
run_hook after_load

proc net_pins {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc find_iterm {inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} { error "No instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "No pin $pin_name on $inst_name" }
  return $iterm
}

# Instance and pin of an escaped name
proc split_pin {name} {
  set cut [string last / $name]
  return [list [string range $name 0 $cut-1] [string range $name $cut+1 end]]
}

proc get_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tie net nearest to a pin
proc nearest_tie {iterm level} {
  set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e18
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set output [lindex [$inst getITerms] 0]
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} { set output $candidate }
    }
    if {[$output getNet] eq "NULL"} { continue }
    lassign [centre $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$output getNet]
    }
  }
  return $best
}

# The base keeps its spares and their tie nets dont_touch. Lift it for each edit, and set it again
# once the edits are done, so that later repairs leave the spares as the change wired them.
set untouched {}
proc let_edit {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

# Apply the edits of the logic step
set before [net_pins]
set channel [open $edit_file]
set new_pins {}
set edits 0
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
  lassign $line verb inst_name pin_name value
  set iterm [find_iterm $inst_name $pin_name]
  let_edit [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} { let_edit [$iterm getNet] }
  switch -- $verb {
    connect {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect [get_net $value]
      if {[$iterm isInputSignal]} { lappend new_pins "$inst_name/$pin_name" }
    }
    disconnect {
      $iterm disconnect
    }
    tie {
      set net [nearest_tie $iterm $value]
      let_edit $net
      $iterm disconnect
      $iterm connect $net
      lappend new_pins "$inst_name/$pin_name"
    }
    default { error "Unknown edit: $line" }
  }
  incr edits
}
close $channel
puts "Edits applied: $edits"

# Sort the touched nets. A net that lost a pin is routed anew, and one that only gained pins keeps its
# wires and gets a branch for each new pin.
proc touched_nets {before} {
  set full {}
  set branch {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name]} {
      if {[llength $pins] > 1} { lappend full $name }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $pins} { continue }
    set lost 0
    foreach pin $old {
      if {$pin ni $pins} { set lost 1; break }
    }
    if {$lost} { lappend full $name } else { lappend branch $name }
  }
  return [list $full $branch]
}
lassign [touched_nets $before] full_nets branch_nets

# SPEF without the touched nets
proc spef_without {source target names} {
  set unescaped {}
  foreach name $names { dict set unescaped [string map {\\ ""} $name] 1 }
  set input [open $source]
  set output [open $target w]
  set skip {}
  set dropping 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $unescaped [string map {\\ ""} $name]]} { dict set skip "*$index" 1 }
    } elseif {[string match "\*D_NET *" $line]} {
      set dropping [dict exists $skip [lindex $line 1]]
    }
    if {!$dropping} { puts $output $line }
    if {$dropping && $line eq "*END"} { set dropping 0 }
  }
  close $input
  close $output
}

# Time the edited netlist
proc time_edits {full_nets branch_nets} {
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  source $::rc_script
  estimate_parasitics -placement
  foreach corner $::env(FLOW_CORNERS) {
    spef_without $::base/final.$corner.spef $::results/base.$corner.spef [concat $full_nets $branch_nets]
    read_spef -corner $corner $::results/base.$corner.spef
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}
time_edits $full_nets $branch_nets

# Worst hold path through each new pin
proc new_paths {pins corner} {
  set rows {}
  foreach name $pins {
    set pin [get_pins $name]
    set found [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 20 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      set found [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 20 -endpoint_path_count 1]
    }
    foreach path $found {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq ""} { continue }
      lappend rows [list $name [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_full_name $launch] [get_full_name $capture] [get_property $path slack] $path]
    }
  }
  return $rows
}

# First new pin on a path
proc first_new_pin {path pins} {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} { continue }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name in $pins} { return $name }
  }
  return ""
}

# Free spare delay cells
proc free_delay_cells {} {
  set free {}
  foreach inst [[block] getInsts] {
    if {![string match spare_g* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} { continue }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
    }
    if {!$used} { lappend free $inst }
  }
  return $free
}

proc nearest {insts iterm} {
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $inst }
  }
  return $best
}

proc write_paths {channel label rows} {
  puts $channel $label
  puts $channel [format "  %-44s %-44s %-8s %-8s %8s" "Start" "End" "Launch" "Capture" "Slack"]
  foreach row [lsort -unique -index 2 $rows] {
    lassign $row pin start end launch capture slack
    puts $channel [format "  %-44s %-44s %-8s %-8s %8.3f" $start $end $launch $capture $slack]
  }
}

# Delay cells on new paths between the clocks, and on new paths from input ports
# A path that misses the margin at the fast corner gets one at its first new pin, where it lengthens
# the new paths alone. Between the clocks the margin is eco_delay_margin. From an input port into a
# spare register it is the base's own margin for port paths (eco_port_hold_margin), since their
# reference register moves when the hierarchy is timed flat.
set report [open $hold_report w]
set delay_count 0
for {set round 0} {$round <= $eco_delay_rounds} {incr round} {
  set fast_rows [new_paths $new_pins fast]
  set slow_rows [new_paths $new_pins slow]
  set crossing [lmap row $fast_rows {expr {[lindex $row 3] ne [lindex $row 4] ? $row : [continue]}}]
  set slow_crossing [lmap row $slow_rows {expr {[lindex $row 3] ne [lindex $row 4] ? $row : [continue]}}]
  write_paths $report "Round $round, hold at the fast corner, paths between clocks" $crossing
  write_paths $report "Round $round, hold at the slow corner, paths between clocks" $slow_crossing
  write_paths $report "Round $round, hold at the fast corner, paths within one clock" \
    [lmap row $fast_rows {expr {[lindex $row 3] eq [lindex $row 4] ? $row : [continue]}}]
  set from_ports [lmap row $fast_rows {expr {[lindex $row 3] eq [lindex $row 4] && [string match spare_g* [lindex $row 2]]
                                              && [llength [get_ports -quiet [lindex $row 1]]] > 0 ? $row : [continue]}}]
  set padded {}
  foreach row [concat $crossing $from_ports] {
    lassign $row pin start end launch capture slack path
    set margin [expr {$launch ne $capture ? $eco_delay_margin : $eco_port_hold_margin}]
    if {$slack >= $margin} { continue }

    # A base register that takes a new term was timed between the clocks before: a delay cell there
    # also lengthens the base's own path, so it gets one only where hold fails
    if {![string match spare_g* $end] && $slack >= 0} { continue }
    set target [first_new_pin $path $new_pins]
    if {$target eq "" || $target in $padded} { continue }
    set iterm [find_iterm {*}[split_pin $target]]
    set cell [nearest [free_delay_cells] $iterm]
    if {$cell eq ""} {
      puts "No free delay cell for $target"
      continue
    }
    set net [$iterm getNet]
    set delayed [get_net "$::env(FLOW_ECO_NAME)_delay_$delay_count"]
    set input ""
    set output ""
    foreach delay_iterm [$cell getITerms] {
      if {[$delay_iterm isInputSignal]} { set input $delay_iterm }
      if {[$delay_iterm isOutputSignal]} { set output $delay_iterm }
    }
    let_edit $cell
    let_edit $net
    if {[$input getNet] ne "NULL"} { let_edit [$input getNet] }
    $input disconnect
    $input connect $net
    $output connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    lappend new_pins "[$cell getName]/[[$input getMTerm] getName]"
    lappend padded $target
    puts [format "Delay cell %s at %s: %s to %s, from %s, %.3f ns at the fast corner" [$cell getName] $target $launch $capture $start $slack]
    incr delay_count
  }
  puts $report "Round $round: [llength $padded] delay cells\n"
  if {[llength $padded] == 0} { break }
  lassign [touched_nets $before] full_nets branch_nets
  time_edits $full_nets $branch_nets
}
close $report
puts "Hold delay cells: $delay_count"

# Setup of the new paths
set worst_setup 1e9
set worst_pin ""
foreach name $new_pins {
  foreach path [find_timing_paths -path_delay max -corner slow -through [get_pins $name] -group_path_count 1] {
    if {[get_property $path slack] < $worst_setup} {
      set worst_setup [get_property $path slack]
      set worst_pin $name
    }
  }
}
puts [format "New paths: setup %.3f ns at the slow corner" $worst_setup]
if {$worst_pin ne ""} {
  report_checks -path_delay max -corner slow -through [get_pins $worst_pin] -fields {cap slew fanout} -digits 3 >> $hold_report
}

# Drop changed wires and list the nets to route
lassign [touched_nets $before] full_nets branch_nets
foreach name $full_nets {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $results/route_nets.txt w]
foreach name $full_nets { puts $channel [list full $name] }
foreach name $branch_nets { puts $channel [list branch $name] }
foreach name [lsort -unique $new_pins] { puts $channel [list pin {*}[split_pin $name]] }
close $channel
puts "Nets to route: [llength $full_nets] anew, [llength $branch_nets] with a new branch"

foreach object $untouched { $object setDoNotTouch 1 }
write_db $results/1_edit.odb
write_def $results/1_edit.def
puts "Wrote $results/1_edit.odb and 1_edit.def"

# Scan stitch by clock tree and location

source flow/load.tcl
load_stage 4_spares

# Name the synchronizer instances from the RTL
set sync_names {}
foreach file $rtl_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  set pattern "\\m${sync_module}\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)"
  foreach {match name} [regexp -all -inline $pattern $text] { lappend sync_names $name }
}
set sync_names [lsort -unique $sync_names]
puts "Synchronizer instances: [llength $sync_names] ($sync_names)"

proc in_synchronizer {inst} {
  set path [string map {\\ ""} [$inst getName]]
  foreach part [split $path /] {
    regsub {\[\d+\]$} $part "" part
    if {$part in $::sync_names} { return 1 }
  }
  return 0
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Trace a clock pin back to its clock port through buffers, inverters and clock gates.
# The result is the port's name, with a leading ~ where an odd number of inverters lies between,
# and the clock gates passed on the way.
proc clock_tree {iterm} {
  set inverted 0
  set gates {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} { error "scan stitch: the clock of [pin_name $iterm] is unconnected" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [expr {$inverted ? "~" : ""}][$bterm getName] $gates]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { error "scan stitch: clock net [$net getName] of [pin_name $iterm] has no driver" }
    set inst [$driver getInst]
    set cell [get_lib_cells [[$inst getMaster] getName]]
    if {[get_property $cell is_clock_gate]} {
      set sig_type CLOCK
      lappend gates [$inst getName]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set sig_type SIGNAL
      if {[get_property $cell is_inverter]} { set inverted [expr {!$inverted}] }
    } else {
      error "scan stitch: the clock of [pin_name $iterm] comes from [pin_name $driver], neither a buffer nor a clock gate"
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq $sig_type && [$input getNet] ne "NULL"} {
        set next $input
      }
    }
    if {$next eq "NULL"} { error "scan stitch: no clock input on [$inst getName]" }
    set net [$next getNet]
  }
}

# Collect the scan flops with their places and clock trees
set scan_masters {}
foreach {plain scan} $scan_cells { lappend scan_masters $scan }
set flops {}
set tree_gates {}
set tree_gated_flops {}
foreach inst [std_cells] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set box [$inst getBBox]
  lassign [clock_tree [$inst findITerm CLK]] tree gates
  lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $tree]
  foreach gate $gates { dict set tree_gates $tree $gate 1 }
  dict incr tree_gated_flops $tree [expr {[llength $gates] > 0}]
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan stitch: $count scan flops for $scan_chains chains" }
puts "Scan flops: $count"

# Group the flops by clock tree, the largest tree last.
# Every chain then ends in the largest tree, because in functional mode the scan outputs are timed
# against the main clock and the last flop of a chain drives its output directly.
set by_tree {}
foreach flop $flops { dict lappend by_tree [lindex $flop 3] $flop }
set tree_sizes {}
dict for {tree members} $by_tree { lappend tree_sizes [list $tree [llength $members]] }
set trees {}
foreach entry [lsort -integer -index 1 [lsort -index 0 $tree_sizes]] { lappend trees [lindex $entry 0] }

# Put the other trees in order of their mean distance from the scan inputs, nearest first, so that
# each chain starts beside its input port
set input_x 0.0
set input_y 0.0
set inputs 0
foreach bterm [[block] getBTerms] {
  if {![string match "$scan_in_port\\\[*" [$bterm getName]]} { continue }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set input_x [expr {$input_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set input_y [expr {$input_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr inputs
  }
}
if {$inputs && [llength $trees] > 2} {
  set input_x [expr {$input_x / $inputs}]
  set input_y [expr {$input_y / $inputs}]
  set distances {}
  foreach tree [lrange $trees 0 end-1] {
    set sum 0.0
    foreach flop [dict get $by_tree $tree] {
      set sum [expr {$sum + abs([lindex $flop 1] - $input_x) + abs([lindex $flop 2] - $input_y)}]
    }
    lappend distances [list $tree [expr {$sum / [llength [dict get $by_tree $tree]]}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $distances] { lappend ordered [lindex $entry 0] }
  set trees [concat $ordered [lindex $trees end]]
}
foreach tree $trees {
  set gates [expr {[dict exists $tree_gates $tree] ? [dict size [dict get $tree_gates $tree]] : 0}]
  puts [format "Clock tree %s: %d scan flops, %d of them behind %d clock gates" $tree \
    [llength [dict get $by_tree $tree]] [dict get $tree_gated_flops $tree] $gates]
}

# Order a set of flops in columns, alternating up and down, west or east first
proc serpentine {flops westward} {
  set column_width 30.0
  set columns {}
  foreach flop $flops {
    set column [expr {int(floor([lindex $flop 1] / $column_width))}]
    dict lappend columns $column $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  set ordered {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Loop a band of flops from the east edge and back
proc loop_band {band} {
  set half [expr {[llength $band] / 2}]
  return [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] [serpentine [lrange $band $half end] 0]]
}

# Line up the trees one after another, each by height, and cut the line into chains of equal count.
# A chain thus changes tree only where the line does, at most once for each tree after the first.
set line {}
foreach tree $trees { lappend line {*}[lsort -real -index 2 [dict get $by_tree $tree]] }
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set band [lrange $line $start [expr {$end - 1}]]
  set start $end

  # Loop each tree's part of the band on its own
  set order {}
  set part {}
  foreach flop $band {
    if {[llength $part] && [lindex $part end 3] ne [lindex $flop 3]} {
      lappend order {*}[loop_band $part]
      set part {}
    }
    lappend part $flop
  }
  lappend order {*}[loop_band $part]

  # Never end a chain on a synchronizer stage
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![in_synchronizer [lindex $order $last 0]]} { break }
  }
  if {$last < 0} { error "scan stitch: chain $chain holds synchronizer flops only" }
  set tail [lindex $order $last]
  if {[lindex $tail 3] ne [lindex $order end 3]} { error "scan stitch: chain $chain ends on synchronizers of its last tree" }
  set order [concat [lreplace $order $last $last] [list $tail]]
  if {[lindex $tail 3] ne [lindex $trees end]} {
    puts "Warning: chain $chain ends in clock tree [lindex $tail 3], not in [lindex $trees end]"
  }
  lappend chains $order
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[string map {\\ "" / _ [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a port's old driver once nothing else reads it
proc release_net {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} { return }
  foreach inst $drivers {
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
    }
    if {!$others} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# Place a new cell on a flop's spot, in the flop's fence where it has one
proc place_beside {inst flop} {
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} { $group addInst $inst }
}

# Put a lockup latch behind a flop whose chain goes on in another clock tree.
# The latch opens while the launching flop's clock is low, so the next flop's capture edge,
# early or late in its own tree, still sees the bit of the previous cycle.
set db [ord::get_db]
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster $scan_lockup_tie]
proc lockup {chain index launch data} {
  set name "scan_lockup_${chain}_$index"
  set latch [odb::dbInst_create [block] $::lockup_master $name]
  set tie [odb::dbInst_create [block] $::tie_master "scan_high_${chain}_$index"]
  place_beside $latch $launch
  place_beside $tie $launch
  [$latch findITerm D] connect $data
  [$latch findITerm $::scan_lockup_gate] connect [[$launch findITerm CLK] getNet]
  set tie_net [odb::dbNet_create [block] "scan_high_${chain}_$index"]
  [$tie findITerm $::scan_lockup_tie_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set out [odb::dbNet_create [block] ${name}_q]
  [$latch findITerm Q] connect $out
  return [list $latch $out]
}

# Stitch each chain from its scan input to its scan output
set listing [open $reports/scan_chains.txt w]
set scan_enable_net [port_net $scan_enable]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "$scan_in_port\[$chain\]"]
  set previous_flop ""
  set chain_trees {}
  set chain_latches 0
  foreach flop $order {
    lassign $flop inst x y tree
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $tree} {
      incr chain_latches
      lassign [lockup $chain $chain_latches [lindex $previous_flop 0] $previous] latch previous
      puts $listing "$chain lockup [$latch getName] [lindex $previous_flop 3] $tree"
    }
    if {[lindex $chain_trees end] ne $tree} { lappend chain_trees $tree }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set scan_enable_pin [$inst findITerm SCE]
    if {[$scan_enable_pin getNet] ne $scan_enable_net} {
      if {[$scan_enable_pin getNet] ne "NULL"} { $scan_enable_pin disconnect }
      $scan_enable_pin connect $scan_enable_net
    }
    set previous [output_net $inst Q]
    set previous_flop $flop
    puts $listing "$chain [$inst getName]"
  }
  set out_port [[block] findBTerm "$scan_out_port\[$chain\]"]
  if {$out_port eq "NULL"} { error "scan stitch: no port $scan_out_port\[$chain\]" }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    release_net $old_net
  }
  $out_port connect $previous
  incr latches $chain_latches
  puts [format "Chain %d: %d flops, clocks %s, %d lockup latches, ends on %s" $chain [llength $order] \
    [join $chain_trees " > "] $chain_latches [[lindex $order end 0] getName]]
}
close $listing
puts "Lockup latches: $latches"

save_stage 5_stitch

# Clock tree

source flow/load.tcl
source flow/memory_clocks.tcl
load_stage 8_dpl

set clock_net [[[block] findBTerm $clock_port] getNet]
set_max_fanout $max_fanout [current_design]

# Take the memories' clock pins off the clock while the tree is built.
# The builder would give them a tree of their own, clocked apart from the registers that read them.
set macro_pins {}
foreach inst [macro_insts] {
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} { continue }
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "Memory clock pins held out of the tree: [llength $macro_pins]"

# Build the tree
estimate_parasitics -placement
set tree_options [list -sink_clustering_size $cluster_size -max_skew $max_skew]
if {$cluster_diameter ne ""} { lappend tree_options -sink_clustering_max_diameter $cluster_diameter }
if {[llength $leaf_buffers]} { lappend tree_options -sink_clustering_buffer $leaf_buffers }
clock_tree_synthesis {*}$tree_options
report_cts -out_file $reports/9_cts.cts.txt

proc is_register {inst} { return [string match $::register_cell_pattern [[$inst getMaster] getName]] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Find the registers that a memory port's outputs feed, through two gates at most
proc read_registers {inst port} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet] 0
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || $cell eq $inst} { continue }
      if {[is_register $cell]} {
        lappend found $cell
      } elseif {$depth < 2} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] [expr {$depth + 1}] }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Hang each memory clock pin on the tree beside its read registers.
# A copy of the leaf buffer that clocks most of them joins the same parent net, so the memory and its
# read registers see the same depth of tree.
set hung {}
set unread {}
set copies 0
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set port [lindex [split $pin _] 0]
  set leaves {}
  foreach register [read_registers $inst $port] {
    dict incr leaves [[$register findITerm CLK] getNet]
  }
  set chosen NULL
  set gate NULL
  foreach {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {
    set leaf_driver [driver_of $leaf]
    if {$leaf_driver eq "NULL"} { continue }

    # Hang a memory whose read registers are gated ahead of the outermost gate, on the net of its
    # clock input. The copy of the leaf buffer then stands in for the gate and the tree below it.
    set gates [lindex [trace_clock_net $leaf] 1]
    if {[llength $gates]} {
      set gate [[block] findInst [lindex $gates end]]
      set parent [[$gate findITerm CLK] getNet]
      if {$parent ne "NULL" && [load_count $parent] < $cluster_size} {
        set chosen $leaf_driver
        break
      }
      set gate NULL
      continue
    }

    set parent_input [input_of [$leaf_driver getInst]]
    if {$parent_input eq "NULL"} { continue }
    if {[load_count [$parent_input getNet]] < $cluster_size} {
      set chosen $leaf_driver
      set parent [$parent_input getNet]
      break
    }
  }

  if {$chosen eq "NULL"} {
    lappend unread $iterm
    continue
  }

  set leaf_buffer [$chosen getInst]
  set master [$leaf_buffer getMaster]
  if {[is_clock_gate $leaf_buffer]} { set master [[ord::get_db] findMaster $clock_buffer] }
  set name "clkmacro_${copies}_$clock_port"
  set copy [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] "${name}_net"]
  $net setSigType CLOCK
  foreach pin_term [$copy getITerms] {
    switch [$pin_term getIoType] {
      INPUT { $pin_term connect $parent }
      OUTPUT { $pin_term connect $net }
    }
  }
  $iterm connect $net
  set box [$iterm getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  dict set hung $inst $net
  incr copies
  if {$gate eq "NULL"} {
    puts "[$inst getName]/$pin hangs on [$parent getName] beside [$leaf_buffer getName]"
  } else {
    puts "[$inst getName]/$pin hangs on [$parent getName] ahead of the clock gate [$gate getName] of [$leaf_buffer getName]"
  }
}

# Return the output of the leaf buffer of the tree nearest to a pin whose parent has room
proc nearest_leaf {iterm} {
  set pin_box [$iterm getBBox]
  set best ""
  set chosen NULL
  foreach candidate [std_cells] {
    if {![string match "clkbuf_leaf_*_$::clock_port" [$candidate getName]]} { continue }
    set parent_input [input_of $candidate]
    if {$parent_input eq "NULL" || [load_count [$parent_input getNet]] >= $::cluster_size} { continue }
    if {[llength [lindex [trace_clock_net [$parent_input getNet]] 1]]} { continue }
    set box [$candidate getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      foreach output [$candidate getITerms] {
        if {[$output isOutputSignal]} { set chosen $output }
      }
    }
  }
  return $chosen
}

# Let a write-only port share the clock of the other port of its memory. A memory whose read
# registers' leaves all have full parents takes the nearest ungated leaf with room.
foreach iterm $unread {
  set inst [$iterm getInst]
  if {![dict exists $hung $inst]} {
    set chosen [nearest_leaf $iterm]
    if {$chosen eq "NULL"} {
      error "cts: no leaf of the tree can take [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set parent [[input_of [$chosen getInst]] getNet]
    set name "clkmacro_${copies}_$clock_port"
    set copy [odb::dbInst_create [block] [[$chosen getInst] getMaster] $name]
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    foreach pin_term [$copy getITerms] {
      switch [$pin_term getIoType] {
        INPUT { $pin_term connect $parent }
        OUTPUT { $pin_term connect $net }
      }
    }
    $iterm connect $net
    set box [$iterm getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    dict set hung $inst $net
    incr copies
    puts "[$inst getName]/[[$iterm getMTerm] getName] hangs on [$parent getName], the nearest leaf with room"
    continue
  }
  $iterm connect [dict get $hung $inst]
  puts "[$inst getName]/[[$iterm getMTerm] getName] joins [[dict get $hung $inst] getName]"
}

# Give a tree to every gated clock that drives registers straight from its gate
set mended 0
foreach inst [std_cells] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set direct 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_register [$load getInst]]} { incr direct }
  }
  if {$direct == 0} { continue }
  set gate_name [string map {\\ "" / _ [ _ ] _} [$inst getName]]
  insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name clkgate_$gate_name -net_name clkgate_${gate_name}_net
  incr mended
}
puts "Gated clocks given a buffer: $mended"

# Give the far registers of a leaf their own buffer beside them. The builder's clusters can take a
# few registers of a narrow fence into a leaf some hundred microns away, whose wire then breaks the
# clock slew limit.
set split 0
foreach net [[block] getNets] {
  if {![info exists clock_far_sink]} { break }
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { continue }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set far_x 0.0
  set far_y 0.0
  set loads 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![is_register [$load getInst]]} { continue }
    incr loads
    lassign [[$load getInst] getLocation] x y
    if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $clock_far_sink} { continue }
    lappend far "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set far_x [expr {$far_x + [microns $x]}]
    set far_y [expr {$far_y + [microns $y]}]
  }
  if {![llength $far] || [llength $far] == $loads} { continue }
  set name "clkfar_$split"
  set buffer [insert_buffer -net [$net getName] -load_pins $far -buffer_cell $clock_buffer -buffer_name $name \
    -net_name ${name}_net -location [list [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]]]
  foreach iterm [[[block] findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
  }
  puts "Far registers of [$net getName]: [llength $far] of $loads given $name"
  incr split
}
puts "Leaves split for far registers: $split"

# Check every memory clock pin on the finished tree
check_memory_clocks $macro_clock_pins

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the widest nets of the clock and of the reset and scan enable trees
set widest_clock 0
set widest_signal {0 none}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set count [load_count $net]
  if {[$net getSigType] eq "CLOCK"} {
    set widest_clock [expr {max($widest_clock, $count)}]
  } elseif {$count > [lindex $widest_signal 0]} {
    set widest_signal [list $count [$net getName]]
  }
}
puts "Widest clock net: $widest_clock loads"
puts "Widest signal net: [lindex $widest_signal 0] loads ([lindex $widest_signal 1])"
if {$widest_clock > $max_fanout || [lindex $widest_signal 0] > $max_fanout} {
  error "cts: a net drives more than $max_fanout loads"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_wns
report_worst_slack -min

save_stage 9_cts

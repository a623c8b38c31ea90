# Sign-off repairs on the routed database

set ::clock_tree_built 1
source flow/load.tcl
set step $::env(FLOW_ECO_STEP)
set input_stage $::env(FLOW_ECO_INPUT)
set output_stage $::env(FLOW_ECO_OUTPUT)
load_stage $input_stage

proc slacks {label} {
  puts [format "%s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc net_pins {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# The highest share of its limit that a net's cumulative antenna ratio reaches on any layer, as
# the router's own check reports it
proc antenna_ratio {net_name} {
  set file $::reports/antenna_net.txt
  check_antennas -net $net_name -verbose -report_file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set worst 0.0
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} { continue }
    if {$value ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0} {
      set worst [expr {max($worst, $value / $limit)}]
    }
    set value ""
  }
  return $worst
}

proc only_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Time the routed wires as extracted
extract_routed $results/$output_stage.in.spef
read_extracted $results/$output_stage.in.spef
slacks "Routed ($step)"

set before [net_pins]
set masters {}
foreach inst [std_cells] { dict set masters [$inst getName] [[$inst getMaster] getName] }
remove_fillers
global_route -start_incremental

if {$step eq "shift"} {
  # Pad the shift-mode hold misses alone, because each delay cell also lengthens a functional path.
  # Paths between two clocks get a delay cell at the endpoint up to the wider margin, paths within
  # one clock only where they miss.
  # Paths from an input port get a delay cell up to a wider margin still: their input delay counts
  # from the register nearest the mean clock arrival, which lies about 0.45 ns earlier at the slow
  # corner when the partitions' registers are counted too, as in flat timing.
  set padded 0
  set slack_max [expr {max($eco_shift_hold_margin, $eco_port_hold_margin)}]
  foreach path [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 5000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq ""} { continue }
    set start_pin [get_property $path startpoint]
    set from_port [expr {[get_ports -quiet [get_full_name $start_pin]] ne ""}]
    set slack [get_property $path slack]
    if {$from_port} {
      if {$slack >= $eco_port_hold_margin} { continue }
    } else {
      if {$slack >= $eco_shift_hold_margin} { continue }
      if {[get_full_name $launch] eq [get_full_name $capture] && $slack >= 0} { continue }
    }
    set end_pin [get_property $path endpoint]

    # Pad an output port at the input of the buffer that drives it, so that only the port's path
    # grows. The partitions' registers move the mean clock arrival that the port delays count from
    # when the hierarchy is timed flat, so these ports need the margin too.
    if {[get_property $end_pin direction] eq "output"} {
      set port_net [[[block] findBTerm [get_full_name $end_pin]] getNet]
      set port_driver ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
      }
      if {$port_driver eq "" || [llength [$port_net getITerms]] != 1} { continue }
      set driver_input ""
      foreach iterm [$port_driver getITerms] {
        if {[$iterm isInputSignal]} { lappend driver_input $iterm }
      }
      if {[llength $driver_input] != 1} { continue }
      set end_pin [get_pins "[$port_driver getName]/[[[lindex $driver_input 0] getMTerm] getName]"]
    } elseif {[get_property $end_pin direction] ne "input"} {
      continue
    }
    insert_buffer -buffer_cell $eco_hold_delay_cell -load_pins $end_pin -buffer_name eco_hold -net_name eco_hold
    incr padded
  }
  puts "Shift hold delay cells: $padded"
} else {
  set added 0

  # Pad the functional paths from input ports up to the port margin too, where the endpoint's setup
  # slack leaves room for a delay cell. The AXI clock's phase window takes 0.2 ns more of their hold
  # in this mode than in shift.
  set padded 0
  set port_pads {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_port_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    set start_pin [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start_pin]] eq ""} { continue }
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin direction] ne "input"} { continue }
    if {[get_property $end_pin slack_max] < $eco_port_setup_reserve} { continue }
    lappend port_pads [get_full_name [insert_buffer -buffer_cell $eco_hold_delay_cell -load_pins $end_pin -buffer_name eco_hold -net_name eco_hold]]
    incr padded
  }
  puts "Port hold delay cells: $padded"

  # Take out the new delay cells that lie on a path now failing setup. Each cell was checked against
  # its own endpoint's slack, but cells on the same cone add up, and a slow input slew stretches one.
  if {$padded > 0} {
    set dropped {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
        if {$name in $port_pads && $name ni $dropped} { lappend dropped $name }
      }
    }
    if {[llength $dropped]} { remove_buffers [get_cells $dropped] }
    puts "Port hold delay cells taken out for setup: [llength $dropped]"
  }

  # Pad the hold paths between registers and memories that come within the routed repair's margin.
  # The previous pin stage routes memory nets again after that repair, which can take a data pin's
  # hold below zero.
  set hold_pads 0
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set start_pin [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start_pin]] ne ""} { continue }
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin direction] ne "input"} { continue }
    if {[get_property $end_pin slack_max] < $eco_hold_setup_reserve} { continue }
    insert_buffer -buffer_cell $eco_hold_delay_cell -load_pins $end_pin -buffer_name eco_hold -net_name eco_hold
    incr hold_pads
  }
  puts "Hold delay cells: $hold_pads"

  # Split again the nets that still break a slew or load limit. The routed repair's new wires can
  # run round a bank, which leaves a long net on a register or gate that no repeater drives.
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
    puts [format "Limits after the second repair: slew %d, capacitance %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }

  # Collect memory reads that miss setup
  set reads {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [[block] findITerm [get_full_name [get_property $point pin]]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] ne $engine_master} {
        lappend reads $iterm
        break
      }
    }
  }

  # Drop the repeater chain of each read and drive its first gate from a buffer at the memory pin
  foreach mem_iterm [lsort -unique $reads] {
    set net [$mem_iterm getNet]
    set chain {}
    set inverting 0
    set sink ""
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} { break }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {![is_repeater $inst]} { set sink $load; break }
      lappend chain $inst
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set inverting [expr {!$inverting}] }
      set net [[only_output $inst] getNet]
    }
    set mem_name "[[$mem_iterm getInst] getName]/[[$mem_iterm getMTerm] getName]"
    if {$sink eq "" || $inverting} {
      puts "Read $mem_name: chain left as it stands"
      continue
    }
    set chain_nets {}
    foreach inst $chain {
      lappend chain_nets [[only_output $inst] getNet]
      odb::dbInst_destroy $inst
    }
    $sink disconnect
    foreach chain_net $chain_nets { odb::dbNet_destroy $chain_net }
    $sink connect [$mem_iterm getNet]
    set buffer [insert_buffer -buffer_cell $eco_pin_buffer -load_pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] \
      -location [pin_centre $mem_iterm] -buffer_name eco_read -net_name eco_read]

    # Put the buffer in the fence of its load, or the legalizer moves it out of the gap
    set group [[$sink getInst] getGroup]
    if {$group ne "NULL"} { $group addInst [[block] findInst [get_full_name $buffer]] }
    puts "Read $mem_name: [llength $chain] repeaters dropped, buffer at the pin drives [[$sink getInst] getName]"
    incr added
  }

  # Put a diode beside each memory input whose routed net comes within the margin of an antenna
  # limit: sign-off reads the wires at a memory pin up to 12% worse than the flow's check does.
  # The diode makes the net route again, and a new route can run round a bank, so the pin also
  # gets a buffer of its own below.
  set limit_pins {}
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diodes 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $engine_master} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      set ratio [antenna_ratio [$net getName]]
      if {$ratio <= 1.0 - $eco_memory_antenna_margin / 100.0} { continue }
      set diode [odb::dbInst_create [block] $diode_master "eco_diode_$diodes"]
      foreach diode_iterm [$diode getITerms] {
        if {[$diode_iterm getSigType] ni {POWER GROUND}} { $diode_iterm connect $net }
      }
      lassign [pin_centre $iterm] x y
      $diode setLocation [dbu $x] [dbu $y]
      $diode setPlacementStatus PLACED
      puts [format "Antenna at %s/%s: %.0f%% of its limit, diode beside the pin" [$inst getName] \
        [[$iterm getMTerm] getName] [expr {100.0 * $ratio}]]
      lappend limit_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      incr diodes
    }
  }
  global_connect
  puts "Memory pin diodes: $diodes"

  # Buffer every memory pin over its slew or load limit, at the pin
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $reports/$output_stage.limits.txt
  set channel [open $reports/$output_stage.limits.txt]
  set limit_report [read $channel]
  close $channel
  foreach line [split $limit_report "\n"] {
    if {[regexp {^(\S+/u_mem/\S+)\s} $line -> name]} { lappend limit_pins $name }
  }
  # and every memory input whose slew comes within the margin of its limit or whose net is routed
  # longer than the bound, since sign-off's extraction reads such nets, which run round a bank, up
  # to half as slow again as the flow's
  set slew_bound [expr {$eco_memory_slew_limit * (1.0 - $eco_memory_slew_margin / 100.0)}]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $engine_master} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      set wire [[$iterm getNet] getWire]
      set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
      if {$slew > $slew_bound || $length > $eco_memory_net_length} {
        puts [format "Pin %s: slew %.3f ns against %.3f ns, net routed over %.0f um" $name $slew $slew_bound $length]
        lappend limit_pins $name
      }
    }
  }
  foreach name [lsort -unique $limit_pins] {
    set iterm [[block] findITerm $name]
    if {$iterm eq "NULL"} { continue }
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $eco_pin_buffer -net [get_nets [[$iterm getNet] getName]] \
        -location [pin_centre $iterm] -buffer_name eco_drive -net_name eco_drive
    } else {
      insert_buffer -buffer_cell $eco_pin_buffer -load_pins [get_pins $name] \
        -location [pin_centre $iterm] -buffer_name eco_pin -net_name eco_pin
    }
    puts "Pin $name: buffer placed at the pin"
    incr added
  }
  puts "Pin buffers: $added"

  # Give each repeater that still drives more than its load limit a stronger twin, where the routed
  # repair left it (its wire runs round a bank)
  set resized 0
  set in_section 0
  foreach line [split $limit_report "\n"] {
    if {[string match "max capacitance*" $line]} { set in_section 1; continue }
    if {[string match "max *" $line]} { set in_section 0; continue }
    if {!$in_section || ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-} $line -> inst_name pin_name]} { continue }
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL" || ![is_repeater $inst]} {
      puts "Load limit at $inst_name/$pin_name: not a repeater, left as it stands"
      continue
    }
    regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> family drive
    set stronger [expr {$drive < 8 ? 8 : 16}]
    if {$drive >= 16} {
      puts "Load limit at $inst_name/$pin_name: strongest repeater already, left as it stands"
      continue
    }
    replace_cell $inst_name ${family}_$stronger
    puts "Load limit at $inst_name/$pin_name: ${family}_$drive replaced by ${family}_$stronger"
    incr resized
  }
  puts "Repeaters resized: $resized"

}

# Legalize the new and resized cells, leaving the rest where they stand
set held {}
foreach inst [std_cells] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
# Give the held cells their own status back, so that fixed spares stay fixed
foreach entry $held { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }

# Route again every net whose pins changed or moved
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "Nets routed again: $touched"
global_route -end_incremental
detailed_route -output_drc $reports/$output_stage.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $reports/$output_stage.antenna.txt

filler_placement $fill_cells
global_connect
check_placement -verbose

# Time the repaired layout as extracted
extract_routed $results/$output_stage.spef
read_extracted $results/$output_stage.spef
slacks "Repaired ($step)"
report_check_types -max_slew -max_capacitance -violators > $reports/$output_stage.drv.txt

save_stage $output_stage

# Antenna values of a block's pins

proc largest_area {entries} {
  set largest 0.0
  foreach entry $entries { set largest [expr {max($largest, [lindex $entry 0])}] }
  return $largest
}

# Sum the kit's gate and diffusion areas over the instance pins of a net. OpenROAD's Tcl binding of
# getGateArea and getDiffArea wants an output argument and fails here, so this runs in the router.
proc net_antenna_areas {net} {
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
    }
    set diff [expr {$diff + [largest_area [$mterm getDiffArea]]}]
  }
  return [list $gate $diff]
}

# Find the highest routing layer of a net's wires and vias, or an empty name for an unrouted net
proc net_top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set top ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && ($top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel])} { set top $layer }
  }
  return [expr {$top eq "" ? "" : [$top getName]}]
}

# Find the highest layer of a block pin's shapes
proc pin_top_layer {bterm} {
  set top ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
    }
  }
  return [expr {$top eq "" ? "" : [$top getName]}]
}

# Read the pins that are allowed to go without a value, with the reason for each
proc antenna_exceptions {level} {
  set exceptions [dict create]
  set path flow/antenna_exceptions.txt
  if {[info exists ::env(FLOW_ANTENNA_EXCEPTIONS)]} { set path $::env(FLOW_ANTENNA_EXCEPTIONS) }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    if {![regexp {^(\S+)\s+(\S+)\s+(.+)$} $line -> name pin reason]} { error "antenna: cannot read '$line'" }
    if {$name eq $level} { dict set exceptions $pin $reason }
  }
  close $channel
  return $exceptions
}

# Write every signal pin's gate and diffusion area into the abstract. An input must reach a gate and
# an output a driver, unless the exceptions list the pin; any other pin stops the run.
proc annotate_abstract {raw_lef lef level} {
  set exceptions [antenna_exceptions $level]
  set values [dict create]
  set missing {}
  set counts [dict create INPUT 0 OUTPUT 0 INOUT 0 excepted 0]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set net [$bterm getNet]
    lassign [expr {$net eq "NULL" ? {0.0 0.0} : [net_antenna_areas $net]}] gate diff
    set lacking [expr {($direction eq "INPUT" && $gate <= 0) || ($direction eq "OUTPUT" && $diff <= 0)
                       || ($gate <= 0 && $diff <= 0)}]
    if {$lacking && ![dict exists $exceptions $name]} {
      lappend missing [format "%s (%s, gate %.4f, diffusion %.4f)" $name $direction $gate $diff]
      continue
    }
    # State the diffusion on the highest layer of the net inside the block, since the driver or diode
    # may be joined to the pin only through that layer and the top's check must not count it below.
    set pin_layer [pin_top_layer $bterm]
    set net_layer [expr {$net eq "NULL" ? "" : [net_top_layer $net]}]
    set tech [ord::get_db_tech]
    set layer $pin_layer
    if {$net_layer ne "" && [[$tech findLayer $net_layer] getRoutingLevel] > [[$tech findLayer $pin_layer] getRoutingLevel]} {
      set layer $net_layer
    }
    dict set values $name [list $gate $diff $layer]
    dict incr counts [expr {$lacking ? "excepted" : $direction}]
  }
  if {[llength $missing]} {
    error "antenna: [llength $missing] signal pins of $level have no antenna value: [join $missing {, }]"
  }

  # Replace the writer's own gate and diffusion lines with these, around one oxide model statement
  set channel [open $raw_lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set text [list [lindex $lines 0] "# Pin antenna values from the routed database by flow/antenna_values.tcl"]
  set lines [lrange $lines 1 end]
  set pin ""
  set written {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [expr {[dict exists $values $name] ? $name : ""}]
      set placed 0
      lappend text $line
      continue
    }
    if {$pin eq ""} { lappend text $line; continue }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; lappend text $line; continue }
    if {[regexp {^\s*ANTENNA(GATEAREA|DIFFAREA)\s} $line]} { continue }
    lassign [dict get $values $pin] gate diff layer
    if {!$placed && [regexp {^\s*(ANTENNAMODEL|PORT)\y} $line -> keyword]} {
      lappend text [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
      if {$keyword eq "PORT"} { lappend text "    ANTENNAMODEL OXIDE1 ;" }
      if {$keyword eq "ANTENNAMODEL"} { lappend text $line }
      lappend text [format "    ANTENNAGATEAREA %.4f ;" $gate]
      if {$keyword eq "PORT"} { lappend text $line }
      set placed 1
      lappend written $pin
      continue
    }
    lappend text $line
  }
  if {[llength $written] != [dict size $values]} {
    error "antenna: $raw_lef holds [llength $written] of the [dict size $values] signal pins of $level"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
  puts [format "Antenna values: %d inputs, %d outputs, %d inouts, %d excepted, written to %s" \
    [dict get $counts INPUT] [dict get $counts OUTPUT] [dict get $counts INOUT] [dict get $counts excepted] $lef]
}

# Routing of the metal-only change, with every other wire held

source flow/load.tcl
read_def $results/1_edit.def
puts "Read $results/1_edit.def"

set full {}
set branch {}
set new_pin_names {}
set channel [open $results/route_nets.txt]
while {[gets $channel line] >= 0} {
  lassign $line kind name pin
  switch -- $kind {
    full { dict set full $name 1 }
    branch { dict set branch $name 1 }
    pin { dict set new_pin_names "$name/$pin" 1 }
  }
}
close $channel

# Routing layers of the change
set route_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq [lindex $eco_route_layers 0]} { set inside 1 }
  if {$inside && [$layer getType] eq "ROUTING"} { lappend route_layers [$layer getName] }
  if {[$layer getName] eq [lindex $eco_route_layers end]} { set inside 0 }
}

# Nets that an earlier try found in the way, left free to move, and each try draws the router's
# choices anew. Where only nets with wire on higher layers are in the way, the tries after it free
# them too and may route on every signal layer, the changed nets still led to their own layers.
set free {}
set wide 0
if {[file exists $results/route_free.txt]} {
  set channel [open $results/route_free.txt]
  foreach name [split [read -nonewline $channel] "\n"] {
    if {$name eq "*"} { set wide 1 } elseif {$name ne ""} { dict set free $name 1 }
  }
  close $channel
}
set try $::env(FLOW_ECO_TRY)
set own_layers $eco_route_layers
if {$wide} { set eco_route_layers [list [lindex $eco_route_layers 0] $top_signal_layer] }

# Turn a net's wire into special wires of the same net. The router neither moves nor reroutes them,
# where it moves a plain wire of another net to make way, fixed or not.
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# A net that only gains pins keeps its wire too. The wire is held as a special wire of the net itself,
# its old pins leave the net for this run, so that the router seeks no new way into them, and the
# wire's segment nearest to the new pins becomes a port of the net, to which the new branch is led.
set branch_ports {}
foreach name [dict keys $branch] {
  set net [[block] findNet $name]
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[dict exists $new_pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $new_pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest ""
  set nearest_distance 1e18
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} { continue }
    set layer [[$shape getTechLayer] getName]
    set box [$shape getBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    # Prefer the change's own layers
    set distance [expr {$dx + $dy + ($layer in $route_layers ? 0 : [dbu 1000])}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$nearest eq ""} { error "Net $name has no wire to branch from" }
  hold_wire $net
  foreach iterm $old_pins { $iterm disconnect }
  set port [odb::dbBTerm_create $net "eco_branch_[dict size $branch_ports]"]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin {*}$nearest
  $pin setPlacementStatus FIRM
  dict set branch_ports $name [list $port $old_pins]
}
puts "Branches: [dict size $branch_ports] nets keep their wires and gain pins"

set held {}
set held_shapes 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $full $name] || [dict exists $branch $name] || [dict exists $free $name]} { continue }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  lappend held $net
}
puts "Held wires: [llength $held] nets, $held_shapes shapes; [dict size $free] nets free to move"

# Held nets near the boxes, on the change's layers
# A net with wire on other layers is left held, since moving it would change another mask. Clock
# nets, nets on a port and nets whose wire spans more than this (um, half the box's perimeter) are
# left held as well: rerouted, a clock wire changes the tree's delays, and a long net its timing and
# its antenna ratio, which a spare diode far away cannot mend.
set eco_free_span 100
proc may_move {net} {
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} { return 0 }
  }
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [$shape getBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [expr {$x1 < $x0 || ($x1 - $x0) + ($y1 - $y0) <= [dbu $::eco_free_span]}]
}

proc nets_near {boxes margin} {
  set found {}
  foreach net $::held {
    if {![may_move $net]} { continue }
    set inside 1
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [[$shape getBlockVia] getTechVia] }
          set layer [expr {$via eq "NULL" ? "" : [[$via getTopLayer] getName]}]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $::route_layers && !$::wide} { set inside 0 }
      }
    }
    if {!$inside} { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set box [$shape getBox]
        foreach near $boxes {
          lassign $near x0 y0 x1 y1
          if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin
              && [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
            dict set found [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Free the nets near a failure and stop
proc give_way {boxes reason} {
  set names [nets_near $boxes [dbu 1.0]]
  set channel [open $::results/route_free.txt a]
  if {[llength $names] == 0 && !$::wide} {
    set ::wide 1
    set names [nets_near $boxes [dbu 1.0]]
    puts $channel "*"
  }
  foreach name $names { puts $channel $name }
  close $channel
  puts "Route failed ($reason): [llength $names] nets near it are left free to move in the next try"
  exit 1
}

# Route the changed nets
set route_nets [concat [dict keys $full] [dict keys $branch] [dict keys $free]]
set_routing_layers -signal [lindex $eco_route_layers 0]-[lindex $eco_route_layers end]
if {$wide} {
  set_net_routing -layers [lindex $own_layers 0]-[lindex $own_layers end] [get_nets [concat [dict keys $full] [dict keys $branch]]]
}
global_route -verbose

# Markers left between the routed nets and held wires. Those between a branch's held wire and its
# own old pins, which are one net again in the layout, are passed over.
set own {}
dict for {name entry} $branch_ports {
  dict set own "net:$name" 1
  foreach iterm [lindex $entry 1] { dict set own "iterm:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }
}

proc route_changes {} {
  if {[catch {detailed_route -output_drc $::reports/eco_route.drc.txt -bottom_routing_layer [lindex $::eco_route_layers 0] \
                 -top_routing_layer [lindex $::eco_route_layers end] -or_seed $::try -verbose 1} message]} {
    # A pin that the held wires shut in
    if {[regexp {No access point for (\S+)/(\S+) } $message -> inst_name pin_name]} {
      set box [[[[block] findInst $inst_name] findITerm $pin_name] getBBox]
      give_way [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] "no way into $inst_name/$pin_name"
    }
    error $message
  }
  set channel [open $::reports/eco_route.drc.txt]
  set report [read $channel]
  close $channel
  set boxes {}
  set passed 0
  foreach marker [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $marker -> x0 y0 x1 y1]} { continue }
    regexp {srcs:([^\n]*)} $marker -> sources
    set foreign 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![dict exists $::own $source]} { set foreign 1 }
    }
    if {!$foreign} { incr passed; continue }
    if {[llength $boxes] < 3} { puts "Marker left: [string trim $sources]" }
    lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  puts "Markers: [llength $boxes], and $passed between branches and their own pins"
  if {[llength $boxes] > 0} { give_way $boxes "[llength $boxes] markers" }
}
route_changes

# A routed net that breaks an antenna rule at a gate gets the nearest free spare diode on that gate's
# net, and the nets are routed again. The router leaves such nets as they are, since held wires
# belong to them.
set free_diodes {}
foreach inst [[block] getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] getName] eq $antenna_diode} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { lappend free_diodes $inst }
  }
}
set diodes {}
foreach name $route_nets {
  set net [[block] findNet $name]
  if {[check_antennas -net $name -report_file $reports/eco_route_antenna.txt] == 0} { continue }
  set channel [open $reports/eco_route_antenna.txt]
  set pins {}
  foreach section [lrange [split [string map [list "  Pin:" \x01] [read $channel]] \x01] 1 end] {
    if {[string first VIOLATED $section] >= 0} { lappend pins [lindex $section 0] }
  }
  close $channel
  foreach pin_name [lsort -unique $pins] {
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    set best ""
    set best_distance 1e18
    foreach diode $free_diodes {
      set distance [expr {abs([[$diode getBBox] xMin] - [$box xMin]) + abs([[$diode getBBox] yMin] - [$box yMin])}]
      if {$distance < $best_distance} { set best_distance $distance; set best $diode }
    }
    if {$best eq ""} { error "No free spare diode for $pin_name" }
    set free_diodes [lsearch -all -inline -not -exact $free_diodes $best]
    lappend diodes [list $best $net]
    puts [format "Diode %s on %s at %s, %.0f um away" [$best getName] $name $pin_name [microns $best_distance]]
  }
}
if {[llength $diodes] > 0} {
  global_route -start_incremental
  foreach pair $diodes {
    lassign $pair diode net
    $diode setDoNotTouch 0
    foreach diode_iterm [$diode getITerms] {
      if {[$diode_iterm isInputSignal]} { $diode_iterm connect $net }
    }
    $diode setDoNotTouch 1
  }
  global_route -end_incremental
  route_changes
}
puts "Antenna diodes: [llength $diodes]"

# Write the routed nets alone. The held wires are taken from the edited layout, which has them as
# they were, and some of their patches are too narrow for a special wire in DEF.
foreach net $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
dict for {name entry} $branch_ports {
  lassign $entry port old_pins
  set net [[block] findNet $name]
  odb::dbNet_destroySWires $net
  odb::dbBTerm_destroy $port
  foreach iterm $old_pins { $iterm connect $net }
}
write_def $results/2_route.def
puts "Wrote $results/2_route.def: [llength $route_nets] nets routed"

# Repair of the routed layout

set ::clock_tree_built 1
source flow/load.tcl
load_stage 13_fill

proc slacks {label} {
  puts [format "%s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# List every net's pins and where their cells stand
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

# Time the routed wires as extracted
extract_routed $results/13_fill.spef
read_extracted $results/13_fill.spef
slacks "Routed"

set repair_setup [expr {[sta::worst_slack -max] < $setup_margin}]
set repair_hold [expr {[sta::worst_slack -min] < $eco_hold_margin}]
set repair_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0}]

# Keep a margin on slew and load where the settings give one, and then repair limits and setup in
# any case, because the buffers for the margin can cost setup on paths that met it
set design_margins {}
if {[info exists eco_slew_margin]} {
  lappend design_margins -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set repair_limits 1
  set repair_setup 1
}
if {$repair_setup || $repair_hold || $repair_limits} {
  # Repair on the extracted wires, moving only new and resized cells
  set before [net_pins]
  set masters {}
  foreach inst [std_cells] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  if {$repair_limits} { repair_design {*}$design_margins -max_utilization $max_utilization }
  if {$repair_setup} { repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_pin_swap }
  # Decide on hold after the other repairs, whose buffers and sizes can take hold below its margin
  if {$repair_hold || [sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  }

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

  # Drop the wires of every net whose pins changed or moved, and route those nets again
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
  puts "Nets routed again: $touched"
  global_route -end_incremental
  detailed_route -output_drc $reports/14_eco.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
  check_antennas -report_file $reports/14_eco.antenna.txt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Time the repaired layout as extracted
  extract_routed $results/14_eco.spef
  read_extracted $results/14_eco.spef
  slacks "Repaired"
} else {
  puts "Nothing to repair"
}

save_stage 14_eco

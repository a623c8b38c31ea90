# Global route

set ::clock_tree_built 1
source flow/load.tcl
load_stage 10_repair

# Put a diode on every input port net.
# The wires that reach these ports from outside are long, and the diode protects the gates behind them
# whatever layer the outside wire ends on.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set name "port_diode_$diodes"
  if {[[block] findInst $name] ne "NULL"} { continue }
  set first_load NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set first_load [$iterm getInst]; break }
  }
  if {$first_load eq "NULL"} { continue }
  set diode [odb::dbInst_create [block] $diode_master $name]
  foreach iterm [$diode getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { $iterm connect $net }
  }
  lassign [$first_load getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Input port diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Route on Metal2 to Metal5, with room kept on the lower layers for the detailed router
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give the areas that are closed to cells the tracks that the adjustment keeps for pin access
if {[info exists closed_area_adjustments]} {
  foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    if {[microns [$box getDX]] < 5.0 || [microns [$box getDY]] < 5.0} { continue }
    set covered 0
    foreach inst [macro_insts] {
      set macro [$inst getBBox]
      if {[$macro xMin] < [$box xMax] && [$macro xMax] > [$box xMin] && [$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
        set covered 1
      }
    }
    if {$covered} { continue }
    set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach {layer adjustment} $closed_area_adjustments {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
    }
    puts "Closed area [join $area { }]: adjustments $closed_area_adjustments"
  }
}
global_route -congestion_report_file $reports/11_grt.congestion.rpt -verbose

# Judge timing on the global routes
estimate_parasitics -global_routing
puts [format "Global route: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair what the routes took, and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "After repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/11_grt.antenna.txt

save_stage 11_grt

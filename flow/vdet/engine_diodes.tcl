# Diodes at the engines' pins

set ::clock_tree_built 1
source flow/load.tcl
load_stage 10_repair

# Place a diode on a net beside a point, once for each net and point
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  set name "engine_diode_$::diodes"
  set diode [odb::dbInst_create [block] $::diode_master $name]
  foreach iterm [$diode getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { $iterm connect $net }
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

# Put one beside each engine input, and one beside each gate that an engine output drives.
# A driver that the engine joins to its pin only through Metal5 protects none of the top's lower
# metal while it is etched, and some outputs reach only a hold cell or repeater here.
set engine_margin [dbu 2.0]
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $engine_master} { continue }
  set engine_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set y [$pin_box yMin]
      set x [expr {[$pin_box xMin] > [$engine_box xCenter] ? [$engine_box xMax] + $engine_margin : [$engine_box xMin] - $engine_margin}]
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $antenna_diode} { continue }
      lassign [$gate getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "Engine diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

save_stage 10_diodes

# Scan flop swap

source flow/load.tcl
load_stage 1_floorplan

set scan_enable_net [[[block] findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} { error "scan swap: port $scan_enable has no net" }

# Swap every plain flop for its scan twin and join the scan enable.
# swapMaster refuses masters with more pins, so each flop is made anew under its own name.
set swapped 0
set db [ord::get_db]
foreach inst [std_cells] {
  set master_name [[$inst getMaster] getName]
  set index [lsearch -exact $scan_cells $master_name]
  if {$index < 0 || $index % 2} { continue }
  set scan_master [$db findMaster [lindex $scan_cells [expr {$index + 1}]]]

  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} { lappend connections [[$pin getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  if {$group ne "NULL"} { $group addInst $scan_inst }
  if {$status ni {NONE UNPLACED}} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Drive the clock gates' test enable from the scan enable
set gates 0
foreach inst [std_cells] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} { continue }
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne $scan_enable_net} {
    puts "Clock gate [$inst getName]: test enable moved to $scan_enable"
    $pin disconnect
    $pin connect $scan_enable_net
  }
  incr gates
}
puts "Clock gates on $scan_enable: $gates"

save_stage 2_scan

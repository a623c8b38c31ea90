# Hand-off abstract and netlists

source $::env(FLOW_SETTINGS)
set_thread_count $threads
set database $::env(HANDOFF_DB)
set prefix $::env(HANDOFF_PREFIX)

# Read the database alone, so that each macro keeps the abstract that the layout was built with
puts "Loading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Check each hardened block against the abstract handed off with it
foreach lef [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? $::env(HANDOFF_BLOCK_LEFS) : ""}] {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> name width height]} {
    error "handoff: no macro size in $lef"
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "handoff: $database holds no $name" }
  set built_width [expr {double([$master getWidth]) / $units}]
  set built_height [expr {double([$master getHeight]) / $units}]
  if {abs($built_width - $width) > 0.005 || abs($built_height - $height) > 0.005} {
    error [format "handoff: %s was built with a %s of %.2f x %.2f um, but %s is %.2f x %.2f um" \
      $database $name $built_width $built_height $lef $width $height]
  }
  puts [format "Handoff: %s in %s matches %s (%.2f x %.2f um)" $name $database $lef $width $height]
}

# Write the abstract with pins, obstructions and the supply pins, and the antenna values of each signal pin
source flow/antenna_values.tcl
write_abstract_lef -bloat_occupied_layers $prefix.raw.lef
annotate_abstract $prefix.raw.lef $prefix.lef $design
file delete $prefix.raw.lef
puts "Handoff: wrote $prefix.lef"

# Check the values against the routed DEF, with the LEFs of the cells and blocks in it
set routed_def [file rootname $database].def
if {[catch {exec python3 flow/check_abstract_antennas.py --abstract $prefix.lef --def $routed_def --level $design \
               --lefs {*}$lefs 2>@1} report]} {
  puts $report
  file delete $prefix.lef
  error "handoff: the antenna values of $prefix.lef do not match $routed_def"
}
puts $report

# Write the netlist without fill, plain and with supply pins
write_verilog -remove_cells $fill_cells $prefix.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $prefix.pg.v
puts "Handoff: wrote $prefix.v and $prefix.pg.v"

# Count what the abstract holds
set supply {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply [$bterm getName]
  } else {
    incr signals
  }
}
set die [$block getDieArea]
puts [format "Handoff: %s is %.2f x %.2f um, %d signal pins, supply pins %s" $design \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] $signals [join $supply {, }]]

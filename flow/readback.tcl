# Read-back of the top's hand-off views

set work $::env(READBACK_DIR)
set block_name $::env(READBACK_BLOCK)
set clock_port $::env(READBACK_CLOCK)
set period $::env(READBACK_PERIOD)
set_thread_count $::env(READBACK_THREADS)
file mkdir $work

foreach lef $::env(READBACK_LEFS) { read_lef $lef }
foreach lib $::env(READBACK_LIBS) { read_liberty $lib }

set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} { error "readback: the LEF holds no macro $block_name" }
puts [format "Readback: LEF macro %s, %.2f x %.2f um, %d pins" $block_name \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
set lib_cell [get_lib_cells */$block_name]
puts "Readback: Liberty cell [get_full_name $lib_cell], [llength [get_lib_pins -of_objects $lib_cell]] pins, from $::env(READBACK_VIEW)"

# Group the block's signal pins into ports, buses by their highest index
set ports [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {[dict exists $ports $name]} {
    set index [expr {max($index, [dict get $ports $name index])}]
  }
  dict set ports $name [dict create direction $direction index $index]
}

# Write a chip around one copy of the block. One input and one output pass through a register of
# the chip, so that a path enters the block and another leaves it.
set launch res_ready
set capture res_valid
set header {}
set body {}
foreach name [dict keys $ports] {
  set direction [dict get $ports $name direction]
  set index [dict get $ports $name index]
  set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
  if {$name eq $launch} {
    lappend header "  input chip_$name"
    lappend body "  wire ${name}_q;"
    lappend body "  sg13g2_dfrbpq_1 launch_reg (.CLK($clock_port), .RESET_B(1'b1), .D(chip_$name), .Q(${name}_q));"
    lappend connections ".$name\(${name}_q)"
  } elseif {$name eq $capture} {
    lappend header "  output chip_$name"
    lappend body "  wire ${name}_d;"
    lappend body "  sg13g2_dfrbpq_1 capture_reg (.CLK($clock_port), .RESET_B(1'b1), .D(${name}_d), .Q(chip_$name));"
    lappend connections ".$name\(${name}_d)"
  } else {
    lappend header "  $direction $range$name"
    lappend connections ".$name\($name)"
  }
}
set netlist $work/readback_chip.v
set channel [open $netlist w]
puts $channel "module readback_chip (\n[join $header ",\n"]\n);"
puts $channel [join $body \n]
puts $channel "  $block_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design readback_chip
puts "Readback: linked readback_chip, [llength [get_cells *]] instances"

# Floorplan with room round the block, which is placed as a fixed macro at the core's corner
set margin 60.0
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site $::env(READBACK_SITE) -die_area "0 0 $die_x $die_y" \
  -core_area "10 10 [expr {$die_x - 10}] [expr {$die_y - 10}]"
make_tracks
place_macro -macro_name u_block -location "$margin $margin" -orientation R0
place_pins -hor_layers $::env(READBACK_HORIZONTAL) -ver_layers $::env(READBACK_VERTICAL)

# Place the chip's registers around it
set_global_routing_layer_adjustment Metal2-Metal5 0.5
global_placement -density 0.6
detailed_placement
check_placement
set block_inst [[ord::get_db_block] findInst u_block]
puts [format "Readback: block placed at (%.2f, %.2f) %s, status %s" \
  {*}[lmap value [$block_inst getLocation] { expr {$value / 1000.0} }] [$block_inst getOrient] [$block_inst getPlacementStatus]]
foreach name {launch_reg capture_reg} {
  set inst [[ord::get_db_block] findInst $name]
  puts [format "Readback: %s placed at (%.2f, %.2f)" $name {*}[lmap value [$inst getLocation] { expr {$value / 1000.0} }]]
}

# Read the block's clock insertion from its view, at an ideal clock edge (the first slew of the table)
proc clock_tree_path {view clock kind} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { error "readback: $view has no pin $clock" }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
  if {![regexp $pattern $pin_text -> template values]} {
    error "readback: $view gives $clock no ${kind}_clock_tree_path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
  if {![regexp $pattern $text -> slews]} {
    error "readback: $view has no template $template"
  }
  return [list [lindex [split $values ,] 0] [lindex [split $slews ,] 0]]
}
set view $::env(READBACK_VIEW)
lassign [clock_tree_path $view $clock_port min] early slew
lassign [clock_tree_path $view $clock_port max] late
puts [format "Readback: clock insertion of %s at %s, %.3f ns early and %.3f ns late, at a slew of %s ns" \
  $block_name $clock_port $early $late $slew]

# Time the paths into and out of the block at the view's corner. The launching register takes the block's
# insertion as its latency, as a chip tree balanced to the block's would give it.
create_clock -name $clock_port -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_clock_latency -min $early [get_pins launch_reg/CLK]
set_clock_latency -max $late [get_pins launch_reg/CLK]
source $::env(READBACK_RC)
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins u_block/$launch] -format full_clock_expanded -digits 3 > $work/into_block.txt
report_checks -path_delay max -through [get_pins u_block/$capture] -to [get_pins capture_reg/D] -format full_clock_expanded -digits 3 > $work/out_of_block.txt
report_checks -path_delay min -through [get_pins u_block/$launch] -format full_clock_expanded -digits 3 > $work/into_block_hold.txt

# Pass only when every path meets
set violated 0
foreach {label report} [list "into the block" into_block.txt "out of the block" out_of_block.txt \
                          "hold into the block" into_block_hold.txt] {
  set channel [open $work/$report]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
    error "readback: no path $label ($work/$report)"
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  puts "Readback: $label, $start -> $end, slack $slack ns ($verdict)"
  if {$verdict ne "MET"} { incr violated }
}
if {$violated} {
  puts "Readback: FAIL, $violated of 3 paths violated"
  exit 1
}
puts "Readback: PASS"

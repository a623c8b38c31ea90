# Top-level power grid

source flow/load.tcl
load_stage 2_scan

# Connect the cells', memories' and engines' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with its top straps across the engines as the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer $engine_supply_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $engine_supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $engine_supply_layer]
add_pdn_connect -grid core -layers [list $engine_supply_layer $supply_pin_layer]

# Join the engines' own supply pins from the straps above them, adding no metal of their own
define_pdn_grid -name engines -macro -cells [list $engine_master] -voltage_domains CORE
add_pdn_connect -grid engines -layers [list $engine_supply_layer $supply_pin_layer]

# Cross each memory's Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $engine_supply_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Give every row height of the core a row again. The grid takes out the row slivers that no strap of
# full width reaches (PDN-0253), those beside the banks in the closed strips, and a layout whose
# macros stand at heights without a row stops the legality check of sign-off (OpenROAD's
# check_placement). A stub of four sites at each such height, under the east engines' halo blockage,
# holds no cell and gets no rail: the placer, the legalizer and the fill keep out of the blockage.
set core [[block] getCoreArea]
set site_rows [[block] getRows]
set site [[lindex $site_rows 0] getSite]
set row_orient {}
set row_heights {}
foreach row $site_rows {
  set y [[$row getBBox] yMin]
  dict set row_heights $y 1
  dict set row_orient [expr {(($y - [$core yMin]) / [$site getHeight]) % 2}] [$row getOrient]
}
set east_engine_x ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} { continue }
  set x [[$inst getBBox] xMin]
  if {$x > [$core xMin] && ($east_engine_x eq "" || $x < $east_engine_x)} { set east_engine_x $x }
}
set stub_sites 4
set stub_x [expr {$east_engine_x - ($stub_sites + 2) * [$site getWidth]}]
if {$stub_x < $east_engine_x - [dbu $engine_halo]} { error "power grid: the stub rows do not fit in the east engines' halo" }
set stubs 0
for {set y [$core yMin]} {$y + [$site getHeight] <= [$core yMax]} {incr y [$site getHeight]} {
  if {[dict exists $row_heights $y]} { continue }
  set index [expr {($y - [$core yMin]) / [$site getHeight]}]
  odb::dbRow_create [block] ROW_stub_$index $site $stub_x $y [dict get $row_orient [expr {$index % 2}]] \
    HORIZONTAL $stub_sites [$site getWidth]
  incr stubs
}
puts [format "Stub rows: %d at x %.2f um, %d rows in all" $stubs [microns $stub_x] [llength [[block] getRows]]]

# Pick the feed points on the southmost strap of each supply, spread along the south edge
set core [[block] getCoreArea]
set sources [open $reports/power_sources.txt w]
foreach net_name {VDD VSS} {
  set strap ""
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $supply_pin_layer} { continue }
      if {[$box getDX] < [$core getDX] / 2} { continue }
      if {$strap eq "" || [$box yMin] < [lindex $strap 1]} {
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$strap eq ""} { error "power grid: no $supply_pin_layer strap of $net_name spans the core" }
  lassign $strap x0 y0 x1 y1
  set y [microns [expr {($y0 + $y1) / 2}]]
  set points {}
  for {set i 0} {$i < $source_count} {incr i} {
    set x [microns [expr {[$core xMin] + ($i + 0.5) * [$core getDX] / $source_count}]]
    lappend points [format {["%s", %.2f, %.2f]} $supply_pin_layer $x $y]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts [format "Feed points of %s: %d on the %s strap at y %.2f um" $net_name $source_count $supply_pin_layer $y]
}
close $sources

save_stage 3_pdn

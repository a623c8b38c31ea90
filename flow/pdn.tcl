# Power grid

source flow/load.tcl
load_stage 2_scan

# Connect the cells' and the memories' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spread the top straps evenly, so that the last pair stands as near the east edge as the first does the west
set core [[block] getCoreArea]
set span [expr {[microns [$core getDX]] - 2 * $strap_offset - $strap_width}]
set strap_count [expr {int(ceil($span / $strap_pitch))}]
set pitch [expr {floor($span / $strap_count / 0.01) * 0.01}]
puts [format "Top straps: %d pairs at a pitch of %.2f um" [expr {$strap_count + 1}] $pitch]

# Build the core grid, with its top straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_pin_layer]

# Cross each memory's Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $supply_pin_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

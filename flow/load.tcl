# Views and stage handling

source $::env(FLOW_SETTINGS)
set_thread_count $threads
file mkdir $reports

foreach lef $lefs { read_lef $lef }

# Keep the LEF's resistance and capacitance of every layer for extraction. The platform's RC script
# gives the vias a tenth of the LEF's resistance for estimates, and every database written after it
# carries those values, while sign-off extracts with the LEF's.
set lef_layer_rc {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set lef_layer_rc [$layer getName] [list [$layer getResistance] [$layer getCapacitance]]
}

# Read the slow views, or the corners that the stage names
if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} {
  foreach lib $libs { read_liberty $lib }
} elseif {[llength $::env(FLOW_CORNERS)] == 1} {
  foreach lib [dict get $corner_libs $::env(FLOW_CORNERS)] { read_liberty $lib }
} else {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# Load the router's own settings, where the make include names a file of them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

proc run_hook {name} {
  if {[llength [info procs ::hook_$name]]} { ::hook_$name }
}

proc load_stage {stage} {
  # Start from another stage where the make rule names one, for a level with stages of its own between
  if {[info exists ::env(FLOW_INPUT_STAGE)] && $::env(FLOW_INPUT_STAGE) ne ""} { set stage $::env(FLOW_INPUT_STAGE) }
  puts "Loading $::results/$stage.odb"
  read_db $::results/$stage.odb
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $::rc_script
  set_dont_use $::dont_use
  run_hook after_load
}

# Extract the routed wires with the LEF's layer values, write the SPEF and give the estimates their
# values back
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name values} $::lef_layer_rc {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance] [$layer getCapacitance]
    $layer setResistance [lindex $values 0]
    $layer setCapacitance [lindex $values 1]
  }
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach {layer resistance capacitance} $kept {
    $layer setResistance $resistance
    $layer setCapacitance $capacitance
  }
}

# Read an extracted SPEF at every loaded corner, the slow one where the stage names none. Where the
# settings give a capacitance spread for a corner (spef_scales), a copy with that unit is read for
# it, as sign-off scales the kit's nominal rules at its slow and fast corners.
# The constraints are then read again, because the port delays count from the register whose clock
# arrives nearest the mean, and sign-off picks it with the extracted wires in place.
proc read_extracted {spef} {
  set corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : "slow"}]
  set text ""
  if {[info exists ::spef_scales]} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
  }
  foreach corner $corners {
    set file $spef
    if {[info exists ::spef_scales] && [dict exists $::spef_scales $corner]} {
      set file [file rootname $spef].$corner.spef
      set channel [open $file w]
      puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::spef_scales $corner] PF"]
      close $channel
    }
    if {[llength $corners] > 1} { read_spef -corner $corner $file } else { read_spef $file }
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  puts "Writing $::results/$stage.odb"
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

proc block {} { return [ord::get_db_block] }

proc microns {dbu} { return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}] }

proc dbu {microns} { return [expr {round($microns * [[block] getDbUnitsPerMicron])}] }

proc std_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} { lappend cells $inst }
  }
  return $cells
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

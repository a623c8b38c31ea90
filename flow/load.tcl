# Views and stage handling

source $::env(FLOW_SETTINGS)
set_thread_count $threads
file mkdir $reports

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }

proc load_stage {stage} {
  puts "Loading $::results/$stage.odb"
  read_db $::results/$stage.odb
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use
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

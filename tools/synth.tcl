# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top       [setting SYNTH_TOP]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS]
set sdc       [setting SYNTH_SDC]
set threads   [setting SYNTH_THREADS 8]
file mkdir $reports

set_thread_count $threads

# Read the slow corner, cells first so that their units count
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# Bar cells that the flow must not get from synthesis
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register under its source name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_reset_inputs [setting SYNTH_RESET]

foreach file [setting SYNTH_FILES] { read_rtl -top $top $file }

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc

# Write the inner stages too when the equivalence check asks for them
set options [list -effort [setting SYNTH_EFFORT medium]]
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$options

report_results                > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage             > $reports/synth_cells.txt
report_checks -path_count 10  > $reports/synth_paths.txt
write_register_record $netlist.registers.tsv
write_netlist -noattr $netlist

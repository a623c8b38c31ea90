# sky130 reference synthesis

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top     [setting REF_TOP vdet]
set out_dir [setting REF_DIR build/ref_sky130]
set sdc     [setting REF_SDC port/ref_sky130.sdc]
set files   [setting REF_FILES ""]
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
if {$files eq ""} {
  error "synth_ref_sky130: REF_FILES is empty"
}
file mkdir $out_dir
set_thread_count [setting REF_THREADS 4]

# read the slow corner first, so that its units hold
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The SRAM macros have a typical Liberty only, so their timing here is an estimate.
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# take wires from the technology LEF
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# bar probe, power-domain and delay cells
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# keep registers under their source names and polarity, and every macro
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_flatten_separator /

read_rtl -top $top {*}$files
read_sdc $sdc

# Hold every clock gate, even one whose enable is constant, so that each has a row in the mapping table.
set_dont_touch [get_cells -hierarchical -filter "is_hierarchical == false" */u_gate]

synthesize -effort medium

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells.txt
report_memories               > $out_dir/memories.txt
report_checks -path_count 10  > $out_dir/paths.txt
write_register_record $out_dir/$top.registers.tsv
write_netlist -noattr $out_dir/$top.v

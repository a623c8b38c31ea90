# Timing of the sky130 reference at its slow corner

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set netlist $::env(REFERENCE_NETLIST)
set work $::env(REFERENCE_DIR)
set memories {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set_thread_count $::env(REFERENCE_THREADS)

# Read the slow cells and the memories, whose Liberty is typical only
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach memory $memories { read_lef $kit/sky130_sram_macros/lef/$memory.lef }
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach memory $memories { read_liberty $kit/sky130_sram_macros/lib/${memory}_TT_1p8V_25C.lib }

# Read the netlist and the reference constraints
puts "Reference: reading $netlist"
read_verilog $netlist
link_design vdet
read_sdc $::env(REFERENCE_SDC)

# Estimate wires by fan-out with the library's default load model, as no layout exists
set_wire_load_model -name Small
puts "Reference: [llength [get_cells *]] cells, [llength [all_clocks]] clocks, ideal clocks, wires by the Small load model"

# Report the worst path and every endpoint of each group
report_checks -path_delay max -group_path_count 1 -digits 3 > $work/setup_paths.txt
report_checks -path_delay min -group_path_count 1 -digits 3 > $work/hold_paths.txt
report_checks -path_delay max -group_path_count 100000 -format end -digits 3 > $work/setup_ends.txt
report_checks -path_delay min -group_path_count 100000 -format end -digits 3 > $work/hold_ends.txt

# Summarize each group: worst slack, total negative slack and failing endpoints
foreach kind {setup hold} {
  set channel [open $work/${kind}_ends.txt]
  set group ""
  set summary [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (\S+)} $line -> group]} {
      dict set summary $group {worst {} total 0.0 failing 0 endpoints 0}
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack verdict]} {
      set entry [dict get $summary $group]
      dict incr entry endpoints
      if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} { dict set entry worst $slack }
      if {$slack < 0} {
        dict set entry total [expr {[dict get $entry total] + $slack}]
        dict incr entry failing
      }
      dict set summary $group $entry
    }
  }
  close $channel
  dict for {group entry} $summary {
    puts [format "Reference timing: %-5s %-12s worst %9.3f ns, total negative %11.3f ns, %5d of %5d endpoints failing" \
      $kind $group [dict get $entry worst] [dict get $entry total] [dict get $entry failing] [dict get $entry endpoints]]
  }
}

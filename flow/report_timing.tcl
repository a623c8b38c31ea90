# Timing of a stage

# Read the constraints as for a built tree where the stage is routed
set extracted [expr {[info exists ::env(FLOW_REPORT_EXTRACT)] && $::env(FLOW_REPORT_EXTRACT)}]
if {$extracted} { set ::clock_tree_built 1 }
source flow/load.tcl
set stage $::env(FLOW_REPORT_STAGE)
load_stage $stage

# Time a placed stage on estimates at the slow corner, and a routed one on its extracted wires.
# Sign-off times one corner a session, which a routed report matches only with one corner loaded.
if {$extracted} {
  set mode [lindex [split [file rootname [file tail $sdc_file]] .] end]
  set tag $stage.$mode.[join $::env(FLOW_CORNERS) -]
  extract_routed $reports/$tag.spef
  read_extracted $reports/$tag.spef
} else {
  set tag $stage
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  estimate_parasitics -placement
}
set corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : "slow"}]

foreach corner $corners {
  set name [expr {$extracted && [llength $corners] > 1 ? "$tag.$corner" : $tag}]
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]

  set summary [open $reports/$name.timing.txt w]
  puts $summary [format "wns_ns %.3f" [worst_slack {*}$scene -max]]
  puts $summary [format "tns_ns %.3f" [total_negative_slack {*}$scene -max]]
  puts $summary [format "hold_wns_ns %.3f" [worst_slack {*}$scene -min]]
  close $summary
  puts [format "%s: setup %.3f ns, hold %.3f ns" $name [worst_slack {*}$scene -max] [worst_slack {*}$scene -min]]
  report_checks {*}$scene -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/$name.paths.txt
  if {!$extracted} { continue }
  report_checks {*}$scene -path_delay max -group_path_count 20 -format end > $reports/$name.worst.txt
  report_checks {*}$scene -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/$name.hold.txt

  # Write every endpoint's worst slack, for the comparison with sign-off
  set ends [open $reports/$name.ends.tsv w]
  foreach side {max min} {
    foreach end [find_timing_paths {*}$scene -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      puts $ends [join [list $side [get_full_name [get_property $end endpoint]] [format %.6f [get_property $end slack]] \
                          [get_full_name [get_property $end startpoint]]] \t]
    }
  }
  close $ends
  puts "Wrote $reports/$name.timing.txt, paths.txt, hold.txt and ends.tsv"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$tag.drv.txt

#!/usr/bin/env tclsh
# Hand-off manifest

lassign $argv level folder final work commit
set corners {slow typ fast}
set modes {func shift}

proc digest {path} {
  lindex [exec md5sum $path] 0
}

proc stamp {path} {
  clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1
}

# Describe each view: file, the command that made it, its source and its log
set views {}
lappend views [list GDS $level.gds \
  "merge of final.def with the kit's cell and memory layouts (flow/merge_gds.py, the level's GDS target), copied" \
  $final/final.gds [file join $final gds.log]]
lappend views [list LEF $level.lef \
  "write_abstract_lef -bloat_occupied_layers (flow/handoff_abstract.tcl)" \
  $final/final.odb $work/abstract.log]
lappend views [list Verilog $level.v \
  "write_verilog -remove_cells {fill cells} (flow/handoff_abstract.tcl)" \
  $final/final.odb $work/abstract.log]
lappend views [list "Verilog, supply pins" $level.pg.v \
  "write_verilog -include_pwr_gnd -remove_cells {fill cells} (flow/handoff_abstract.tcl)" \
  $final/final.odb $work/abstract.log]
foreach mode $modes {
  foreach corner $corners {
    lappend views [list "Liberty, $mode, $corner" ${level}_${mode}_$corner.lib \
      "write_timing_model in a session of its own with only the $corner corner loaded, $mode constraints without set_driving_cell, $level.$corner.spef (flow/handoff_view.tcl)" \
      $final/final.odb $work/view_${mode}_$corner.log]
  }
}
foreach corner $corners {
  lappend views [list "SPEF, $corner" $level.$corner.spef \
    "extract_routed, the kit's nominal rules with the LEF's layer values (flow/handoff_extract.tcl), capacitance unit scaled by the level's spef_scales (flow/handoff_spef.tcl)" \
    $final/final.odb $work/extract.log]
}
foreach mode $modes {
  lappend views [list "SDC, $mode" $level.$mode.sdc \
    "read_sdc constraints/$level.$mode.sdc on the final database with every corner's SPEF, then write_sdc (flow/handoff_sdc.tcl)" \
    $final/final.odb $work/sdc_$mode.log]
}

puts "Hand-off of $level"
puts ""
puts "Made by make handoff at commit $commit, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC."
puts "Sources:"
foreach source [list $final/final.odb $final/final.def $final/final.gds] {
  puts "  $source  md5 [digest $source]  [stamp $source]"
}
puts ""
puts "Views:"
foreach view $views {
  lassign $view kind name command source log
  set path [file join $folder $name]
  if {![file exists $path]} {
    puts stderr "handoff_manifest: missing $path"
    exit 1
  }
  puts ""
  puts "  $kind: $name ([file size $path] bytes, md5 [digest $path])"
  puts "    made by: $command"
  puts "    from:    $source"
  if {$log ne ""} { puts "    log:     $log" }
}

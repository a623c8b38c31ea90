# Cut across the bank stack of a placed stage

source flow/load.tcl
source flow/vdet/cut.tcl
set stage $::env(FLOW_REPORT_STAGE)
load_stage $stage

# Take every cell at its placed height
foreach inst [std_cells] {
  set box [$inst getBBox]
  set placed([$inst getName]) [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
report_cut placed $stage $reports/cut_$stage.txt

# Static drop on the supply nets

source flow/load.tcl
load_stage 8_dpl

estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power
analyze_power_grid -net VDD -error_file $reports/8_dpl.ir_vdd.rpt
analyze_power_grid -net VSS -error_file $reports/8_dpl.ir_vss.rpt

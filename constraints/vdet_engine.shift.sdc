# vdet_engine scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Case analysis holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# tester ports
set tester_inputs [get_ports {core_rst_n task_valid task_data[*] ls_credit ls_rd_valid ls_rd_data[*] rec_credit cl_valid cl_addr[*] cl_data[*] cfg_cascade_len[*] cfg_sym_max[*] scan_in[*]}]
set tester_outputs [all_outputs]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

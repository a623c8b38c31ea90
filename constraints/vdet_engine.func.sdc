# vdet_engine functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 8.417 [get_ports core_clk]
set_clock_uncertainty -setup 0.253 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Case analysis holds the scan enable and test mode low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# spine ports
set spine_inputs [get_ports {task_valid task_data[*] ls_credit ls_rd_valid ls_rd_data[*] rec_credit cl_valid cl_addr[*] cl_data[*] cfg_cascade_len[*] cfg_sym_max[*] scan_in[*]}]
set spine_outputs [get_ports {task_credit ls_req_valid ls_req_slot[*] ls_req_word[*] rec_valid rec_data[*] cl_ack idle scan_out[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.2 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 4.2 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# reset
# The reset port is sampled as data by the reset synchronizer, so it is bounded rather than timed to an edge.
set_max_delay 8.417 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

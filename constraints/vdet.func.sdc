# vdet functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 8.417 [get_ports core_clk]
set_clock_uncertainty -setup 0.253 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# AXI clock
# The system clock controller divides core_clk by two outside the block. Its rising edges lie within
# 0.2 ns of core_clk's at the ports, which the source latency window models, so paths between the
# two clocks are timed with that phase error at both ends.
create_clock -name axi_clk -period 16.834 [get_ports axi_clk]
set_clock_latency -source -min -0.2 [get_clocks axi_clk]
set_clock_latency -source -max 0.2 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.506 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.050 [get_clocks axi_clk]

# pixel clock
create_clock -name pix_clk -period 33.67 [get_ports pix_clk]
set_clock_uncertainty -setup 1.011 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.050 [get_clocks pix_clk]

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

# pixel port
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_line_start pix_frame_start}]
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 13.5 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# AXI4-Lite port
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 8.4 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 8.4 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# result port
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.8 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 3.8 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*]}]

# scan ports
set_input_delay {*}$outside -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# resets
# Each reset port is sampled by its own synchronizer, and axi_rst_n also clears the AXI response valids
# at once, so they are bounded rather than timed to an edge.
set_max_delay 8.417 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n pix_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n pix_rst_n}]

# pixel clock crossings
# pix_clk is asynchronous to core_clk. The FIFO's Gray pointers, its held entries and the bridged
# resets cross through synchronizers. The bound keeps every bit of a pointer within one core cycle, and
# the sampled pixel reset within one core cycle of the cleared pointer that it has to stop.
set_max_delay 8.417 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 8.417 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

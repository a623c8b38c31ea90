# sky130 reference constraints

# clocks
create_clock -name core_clk -period 8.417 [get_ports core_clk]
create_clock -name axi_clk -period 16.834 [get_ports axi_clk]
create_clock -name pix_clk -period 33.67 [get_ports pix_clk]
set_clock_uncertainty -setup 0.253 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 0.506 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.050 [get_clocks axi_clk]
set_clock_uncertainty -setup 1.011 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.050 [get_clocks pix_clk]

# The pixel clock is asynchronous and crosses only through the pixel FIFO.
set_clock_groups -asynchronous -group {core_clk axi_clk} -group {pix_clk}

# pixel port
set_input_delay 13.5 -clock pix_clk [get_ports {pix_valid pix_data* pix_line_start pix_frame_start}]

# AXI4-Lite port
set_input_delay 8.4 -clock axi_clk [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_output_delay 8.4 -clock axi_clk [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# result port
set_input_delay 3.8 -clock core_clk [get_ports res_ready]
set_output_delay 3.8 -clock core_clk [get_ports {res_valid res_data*}]

# resets and test controls
set_false_path -from [get_ports {core_rst_n pix_rst_n axi_rst_n scan_en test_mode scan_in*}]
set_false_path -to [get_ports scan_out*]

# Top-level settings

set design vdet
set results $::env(FLOW_RESULTS)
set reports $results/reports
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set threads $::env(FLOW_THREADS)

# Views at the slow corner, as the make fragment lists them
set lefs $::env(FLOW_LEFS)
set libs $::env(FLOW_LIBS)
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
set site CoreSite
set site_height 3.78
set utilization 0.50
set core_inset {15.12 15.36}
set engine_master vdet_engine
set engine_channel 15.12
set engine_channel_max 30.0
set engine_halo 5.04
set sram_halo 10.08

# Engines by instance: side, half of the strip and orientation.
# Every engine turns its port edge toward the spine.
set engines {
  {u_engine0 west north R0}
  {u_engine1 west south MX}
  {u_engine2 east north MY}
  {u_engine3 east south R180}
}

# Spine macros by master and name. The banks are stacked from south to north in pairs whose pin
# edges face a shared channel, so the lower bank of a pair is mirrored (MX) and the upper is not.
set proj_memory {RM_IHPSG13_1P_512x16_c2_bm_bist *u_proj_mem*}
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set banks {
  {*u_bank0* MX}
  {*u_bank1* R0}
  {*u_bank2* MX}
  {*u_bank3* R0}
}
set bank_channel 90.72
set stack_gap 60.48

# Bands of the spine, as heights from the core's south edge and down from its north edge
set south_band 196.56
set north_band_min 211.68

# Placement guidance by register name: group, area, and name patterns, whose brackets are literal.
# Every guide is a fence sized for its own cells at the guide density, because the placer closes a
# region to all other cells. The front end and the host side follow their ports and memories unguided.
# The crossbar registers of the south engines sit in the lower channel and those of the north engines
# in the upper one, so that each bank's data crosses the stack once.
set guides {
  {shared    middle         {u_dispatcher/task_word* u_dispatcher/task_valid* u_cascade_load/cl_*}}
  {capture_a channel_a      {u_line_store/u_bank0/* u_line_store/u_bank1/* u_line_store/g_return[1].cross_* u_line_store/g_return[1].u_cross_gate/* u_line_store/g_return[3].cross_* u_line_store/g_return[3].u_cross_gate/*}}
  {capture_b channel_b      {u_line_store/u_bank2/* u_line_store/u_bank3/* u_line_store/g_return[0].cross_* u_line_store/g_return[0].u_cross_gate/* u_line_store/g_return[2].cross_* u_line_store/g_return[2].u_cross_gate/*}}
  {port_e0   port:u_engine0 {u_result_merge/g_in[0].* u_line_store/g_return[0].return_data*}}
  {port_e1   port:u_engine1 {u_result_merge/g_in[1].* u_line_store/g_return[1].return_data*}}
  {port_e2   port:u_engine2 {u_result_merge/g_in[2].* u_line_store/g_return[2].return_data*}}
  {port_e3   port:u_engine3 {u_result_merge/g_in[3].* u_line_store/g_return[3].return_data*}}
}
set guide_density 0.6
set guide_fanin_depth 3

# Cut across the bank stack, by the vertical signal layers and the share of their tracks that
# the strips' own cells take
set cut_layers {Metal2 Metal4}
set cut_track_use 0.5

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Ports on the north and south edges, west to east, centred on the spine
set pin_layer Metal4
set pin_pitch 1.92
set pin_group_gap 9.6
set north_pins {
  {pix_clk pix_rst_n}
  {pix_valid pix_line_start pix_frame_start pix_data*}
}
set south_pins {
  {scan_in* scan_out*}
  {axi_clk axi_rst_n}
  {axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wstrb* axi_wdata*}
  {axi_bvalid axi_bready axi_bresp*}
  {axi_arvalid axi_arready axi_araddr* axi_rvalid axi_rready axi_rresp* axi_rdata*}
  {core_clk core_rst_n}
  {res_valid res_ready res_data*}
  {scan_en test_mode}
}

# Power grid
set supply_pin_layer TopMetal2
set engine_supply_layer TopMetal1
set rail_width 0.44
set metal5_width 1.8
set metal5_pitch 37.8
set metal5_offset 9.45
set strap_width 10.0
set strap_pitch 37.8
set strap_offset 8.0
set top_strap_width 10.0
set top_strap_pitch 40.0
set top_strap_offset 6.0
set macro_strap_width 2.0
set macro_strap_pitch 18.0
set macro_strap_offset 6.0
set source_count 8

# Placement
set place_density 0.60

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gate_cell sg13g2_slgcp_1
set sync_module vd_sync
set rtl_files $::env(FLOW_RTL)

# Repair
# The repair counts the engines and memories against the whole core, which they fill to 87% before
# any buffer, so its bound sits higher than at the partition.
set max_fanout 8
set max_utilization 95
set slew_margin 20
set cap_margin 20
set setup_margin 0.0

# Drop analysis at the slow corner's supply
set supply_voltage 1.08

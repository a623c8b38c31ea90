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

# Views of every corner, for the stages after the tree
set corner_libs [dict create slow $libs]
foreach {corner variable} {fast FLOW_FAST_LIBS typ FLOW_TYP_LIBS} {
  if {[info exists ::env($variable)]} { dict set corner_libs $corner $::env($variable) }
}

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

# Spine macros by master and name. The banks stand in two pairs against the spine's south and north
# core edges, flush with the west engines' halo: the outer bank at the edge, a channel for its capture
# registers, then the inner bank. Every bank faces its pins toward the middle region, which lies level
# with the channel between the engines and holds their pins, so that no engine net passes a bank.
# The projection memory stands at the north edge beside the north pair, with the pixel pins between.
set proj_memory {RM_IHPSG13_1P_512x16_c2_bm_bist *u_proj_mem*}
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set banks {
  {*u_bank0* south outer}
  {*u_bank1* south inner}
  {*u_bank2* north inner}
  {*u_bank3* north outer}
}
# Channel: the outer bank's pin halo to the next row, three rows of capture registers, two rows more
# for the horizontal tracks that carry the bank's 249 nets out of the channel, and the row
# cut at the inner bank
set pair_channel 36.72
set capture_rows 3
set pixel_gap 15.36
set region_min 500.0

# Rows kept for the south ports' buffers at the foot of the strip beside the south pair. The rest of
# that strip is closed to cells: the nets between the south edge and the region must pass it, and
# the AXI registers, counters and result FIFO placed there would send their wide buses across it too.
set south_port_rows 4

# Rows kept under the projection memory's pins in the strip beside the north pair. Below them the strip
# is closed to cells as in the south, for the outer bank's data and the pixel and memory nets.
set proj_pin_rows 4

# Placement guidance by register name: group, area, and name patterns, whose brackets are literal
# but for a final index range over flattened bits. Every guide is a fence sized for its own cells at
# the guide density, because the placer closes a region to all other cells. The front end, the
# crossbar, the dispatcher, the AXI registers and the event counters follow their ports and memories
# unguided.
# - Each bank's capture registers stand in the rows along its pins: the outer banks' in the channel
#   of their pair, the inner banks' at the edges of the middle region.
# - Each engine's result FIFO entries and line-store return register are not fenced. Fenced beside
#   its pins they crowded the vertical tracks along the engine edges (run vdet-b1).
# - The projection memory's read registers stand in the rows under its pins, and the fence keeps the
#   update's logic and registers out of them, so its paths cross the strip beside the north pair once
#   (run vdet-s11).
set guides {
  {capture_0    pins:*u_bank0*    {u_line_store/u_bank0/*}}
  {capture_1    pins:*u_bank1*    {u_line_store/u_bank1/*}}
  {capture_2    pins:*u_bank2*    {u_line_store/u_bank2/*}}
  {capture_3    pins:*u_bank3*    {u_line_store/u_bank3/*}}
  {capture_proj pins:*u_proj_mem* {u_edge_proj/u_proj_mem/*}}
}
set guide_density 0.6
set guide_max_density 0.7
set guide_fanin_depth 3

# Cut across the bank stack, by the vertical signal layers and the share of their tracks that
# the strips' own cells take
set cut_layers {Metal2 Metal4}
set cut_track_use 0.5

# Groups of the nets across the stack, by the first pattern that matches "sources -> sinks"
set cut_groups {
  {packer     {*u_frame_ctl/px_* *u_line_store/write_* *u_line_store/word_bytes* *u_line_store/g_byte* *u_line_store/open_* *u_line_store/line_* *u_line_store/row_open*}}
  {return     {*u_bank* *cross_* *return_* *ls_rd_* *data_engine* *data_valid* *grant_*}}
  {request    {*ls_req_* *fifo_* *u_line_store/g_fifo* *ls_credit* *ahead* *u_line_store/g_order*}}
  {records    {*rec_* *u_result_merge* *port:res_*}}
  {cascade    {*cl_* *cascade_hi* *cascade_lo* *cascade_addr* *u_cascade_load*}}
  {config     {*cfg_* *u_axi_regs*}}
  {task       {*task_* *u_dispatcher* *idle*}}
  {front      {*u_shadow_search* *u_edge_proj* *u_frame_ctl* *u_pix_cdc*}}
  {scan       {*scan_* *test_mode*}}
}

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Ports on the north and south edges, west to east, at every second Metal4 track
set pin_layer Metal4
set pin_pitch 0.96
set pin_group_gap 1.92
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

# Spare cells: groups on a grid over the rows, placed after global placement and fixed. Each group
# has flops on both clocks that the AXI register path uses.
set spare_gates {
  inv     sg13g2_inv_2
  buf     sg13g2_buf_2
  nand2   sg13g2_nand2_1
  nor2    sg13g2_nor2_1
  aoi21   sg13g2_a21oi_1
  oai21   sg13g2_o21ai_1
  mux2    sg13g2_mux2_1
  xor2    sg13g2_xor2_1
  dly0    sg13g2_dlygate4sd3_1
  dly1    sg13g2_dlygate4sd1_1
  diode   sg13g2_antennanp
  tielo0  sg13g2_tielo
  tielo1  sg13g2_tielo
  tielo2  sg13g2_tielo
  tiehi0  sg13g2_tiehi
}
set spare_flops {
  ff_core0 core_clk
  ff_core1 core_clk
  ff_axi0  axi_clk
}
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_flop_clock_pin CLK
set spare_flop_reset_pin RESET_B
set spare_scan_pins {SCD SCE}
set spare_tie_low_pin L_LO
set spare_tie_high_pin L_HI
set spare_tie_loads 8
# Grid pitch, search radius round each grid point, and the reach that extra groups restore (um)
set spare_pitch 210
set spare_search_radius 80
set spare_reach 150
set spare_extra_groups 4
# The reach binds in the middle region. The outer banks' channels, the south ports' rows and the
# projection memory's pin rows get groups in slots that the floorplan keeps for them, three along each
# channel so that every capture register lies within the reach.
set spare_reach_region middle
set spare_channel_slots 3
set spare_outer_reach 300
set spare_outer_groups 8
# The capture rows' fences are sized for the capture registers, which a group there pushes along the
# rows, so no group goes into a fence
set spare_fences 0
set spare_macro_margin 4.0
set spare_gap 2.0
# Cell density round a group, in bins of this size (um), that a place may not exceed with the group in it
set spare_density_bin 20
set spare_density_window 20
set spare_max_density 0.75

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
# Lockup latch between clock trees, open while the launching clock is low, its reset tied off
set scan_lockup_cell sg13g2_dllrq_1
set scan_lockup_gate GATE_N
set scan_lockup_tie sg13g2_tiehi
set scan_lockup_tie_pin L_HI
set rtl_files $::env(FLOW_RTL)

# Repair
set port_buffer_cell sg13g2_buf_4
set clock_ports {core_clk axi_clk pix_clk}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_separation 1.0
set max_fanout 8
# The repair counts the engines and memories against the whole core, which they fill to 87% before
# any buffer, so its bound sits higher than at the partition. The rows bind before 97% does.
set max_utilization 97
set slew_margin 20
set cap_margin 20
set setup_margin 0.0

# Drop analysis at the slow corner's supply
set supply_voltage 1.08

# Clock tree
# The memories hang on the register tree of core_clk. The engines' clock pins stay on the tree,
# which balances them by the insertion delay of their timing view.
set clock_port core_clk
set cluster_size 8
set max_skew 0.15
set macro_clock_pins {A_CLK}
set register_cell_pattern sg13g2_sdf*
set clock_buffer sg13g2_buf_4
# Registers of a leaf farther than this from its buffer (um, Manhattan) get a buffer of their own
set clock_far_sink 200

# Leaf clusters: largest span (um) and the cells that drive them, both left to the builder when empty
set cluster_diameter ""
set leaf_buffers {}

# AXI and pixel clocks against the core clock, to 50 ps, with the longest delay cell that does not overshoot
set balanced_clocks {axi_clk pix_clk}
set reference_clock core_clk
set balance_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}
set balance_tolerance 0.05
set balance_steps 16

# Repair after the tree, at the slow and fast corners
set hold_margin 0.1

# Routing
# Metal2 and Metal4 carry every net across the bank stack, so they keep more of their tracks than
# at the partition.
set layer_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.15}
# The closed strips beside the bank pairs and the closed rows of their channels hold no cells, so no
# track there is needed for pin access
set closed_area_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair of the routed layout on extracted wires, with margins on slew and load for the long wires
# of the spine
set eco_hold_margin 0.05
set eco_slew_margin 25
set eco_cap_margin 20

# Sign-off repairs after the routed repair: hold in the shift mode, then buffers at the memory pins
# that break a limit and at the reads that miss setup
set eco_pin_buffer sg13g2_buf_4
# The memories' Liberty limit on their input slew, and the share of it that the pin stage keeps free
set eco_memory_slew_limit 0.5952
set eco_memory_slew_margin 15
# Memory inputs whose net is routed longer than this (um) get a buffer at the pin too
set eco_memory_net_length 1000
# Memory inputs whose net reaches this share below an antenna limit get a diode beside the pin (%)
set eco_memory_antenna_margin 15
# Paths between two clocks get a delay cell up to this margin, paths within one clock only where
# they miss. With the LEF's via resistance in extraction the flow reads hold between clocks within
# 12 ps of sign-off and never better than it by more than 40 ps on any path (run sta-r1), so the
# margin is that of the routed repair.
set eco_shift_hold_margin 0.05
# Paths from input ports, whose reference register moves when the hierarchy is timed flat
set eco_port_hold_margin 0.35
# Setup slack (ns) that an endpoint must keep for a port path's delay cell in the functional mode.
# The cell takes up to 1.6 ns behind a slow rerouted input (run vdet-s9), so the reserve is well above it.
set eco_port_setup_reserve 2.5
set eco_hold_delay_cell sg13g2_dlygate4sd3_1
# Setup slack (ns) that an endpoint must keep for a hold delay cell of the pin stage
set eco_hold_setup_reserve 1.5

# Extraction, as sign-off does it: the kit's nominal rules, with the capacitance of the kit's
# maximum and minimum rule sets at the slow and fast corners
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_scales {slow 1.12 fast 0.88}

# Metal-only change on the routed top. Paths between the clocks that the change adds get delay cells
# before routing up to a wider margin than the routed repairs keep, because they are timed on the
# placement estimate then.
set eco_delay_margin 0.1
set eco_delay_rounds 3
# The change routes on every signal layer. Kept to Metal1 to Metal3 or Metal4 it took more tries and
# moved more nets, whose wires changed Metal4 and Metal5 all the same (run eco1-r1).
set eco_route_layers {Metal1 Metal5}

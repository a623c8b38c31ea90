# Engine partition settings

set design vdet_engine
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

# Views of every corner, for the stages after the tree and for the timing views
set corner_libs [dict create slow $libs]
foreach {corner variable} {fast FLOW_FAST_LIBS typ FLOW_TYP_LIBS} {
  if {[info exists ::env($variable)]} { dict set corner_libs $corner $::env($variable) }
}

# Floorplan
set site CoreSite
set utilization 0.54
# Core of the 4:1 strip's partition at 54% (Narrows-VDET specification, section Sizes)
set aspect_ratio [expr {656.3 / 2271.2}]
set core_inset {15.12 15.36}
# Core of release 1.4, held so that the top keeps its outline and macro places
set core_size {2271.36 657.72}
set macro_halo 20.0
set min_channel 40.0
set band_height 120.0
set sweep_width 160.0

# Macros by master and name: edge, end of the edge, and room left to the core's east side.
# North macros face their pins south (R0), south ones north (MX).
set macros {
  {RM_IHPSG13_2P_512x32_c2_bm_bist *patch_mem*    north east 100.0}
  {RM_IHPSG13_2P_512x32_c2_bm_bist *integral_mem* north west 0.0}
  {RM_IHPSG13_1P_512x64_c2_bm_bist *cascade_mem*  south west 0.0}
}

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Ports on the east edge, from the south end of the core. At the top every copy then has its pins
# beside the channel between the engines, facing the spine's middle region and no bank. Every second
# Metal3 track keeps the 299 pins within the region's height. The groups that all four engines share
# come first, so that the two copies of a side join them across the channel and not along the
# region's edge.
set pin_layer Metal3
set pin_pitch 0.84
set pin_group_gap 0.0
set pin_start 0.84
set pin_groups {
  {cl_valid cl_addr* cl_data* cl_ack}
  {cfg_cascade_len* cfg_sym_max* idle}
  {test_mode scan_en scan_in* scan_out*}
  {core_clk core_rst_n}
  {ls_rd_valid ls_rd_data*}
  {ls_req_valid ls_req_slot* ls_req_word* ls_credit}
  {rec_valid rec_data* rec_credit}
  {task_valid task_data* task_credit}
}

# Power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set metal5_width 1.8
set metal5_pitch 37.8
set metal5_offset 9.45
set macro_strap_width 2.0
set macro_strap_pitch 18.0
set macro_strap_offset 6.0

# Placement
set place_density 0.62

# Spare cells: groups on a grid over the rows, placed after global placement and fixed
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
set spare_reach 140
set spare_extra_groups 9
set spare_macro_margin 4.0
set spare_gap 2.0
# Cell density round a group, in bins of this size (um), that a place may not exceed with the group in it
set spare_density_bin 20
set spare_density_window 20
set spare_max_density 0.8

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
set max_fanout 8
set max_utilization 85
set setup_margin 0.0

# Clock tree
set clock_port core_clk
set cluster_size 8
set max_skew 0.15
set macro_clock_pins {A_CLK B_CLK}
set register_cell_pattern sg13g2_sdf*
set clock_buffer sg13g2_buf_4

# Leaf clusters: largest span (um) and the cells that drive them, both left to the builder when empty
set cluster_diameter ""
set leaf_buffers {}

# Repair after the tree, at the slow and fast corners
set hold_margin 0.1

# Routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair of the routed layout on extracted wires
set eco_hold_margin 0.1

# Shift-mode hold repair of the routed layout. The reset port's path into its synchronizer is timed
# only in shift mode, so the functional repair leaves it at the tree's skew; it gets the flow's margin here.
set eco_shift_hold_margin 0.1
set eco_port_hold_margin 0.1
set eco_hold_delay_cell sg13g2_dlygate4sd3_1

# Extraction, as sign-off does it: the kit's nominal rules, with the capacitance of the kit's
# maximum and minimum rule sets at the slow and fast corners
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_scales {slow 1.12 fast 0.88}

# Drop analysis at the slow corner's supply
set supply_voltage 1.08

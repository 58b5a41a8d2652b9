# design
set design_top caisson_chip
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# floorplan
set core_utilization 0.53
set pad_inset 140
set pad_height 180
set pad_width 80
set core_ring_space 40
set supply_pad_gap 2
set bond_pad_master bondpad_70x70
set bond_pad_size 70
set bond_pad_gap 5
set signal_bridge_layers {Metal3 Metal4 Metal5}
set supply_bridge_layers {Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set port_pin_size 10

# pads by instance suffix, north and south from west to east, east and west from south to north
set pad_side(north) {
  host_valid host_data_15 host_data_14 host_data_13 host_data_12 host_data_11 host_data_10 host_data_9 host_data_8
  iovdd_n0 host_clk iovss_n0
  host_data_7 host_data_6 host_data_5 host_data_4 host_data_3 host_data_2 host_data_1 host_data_0 host_ready
}
set pad_side(west) {
  core_clk rst_n iovdd_w0 vdd_w0 vss_w0
  rmii_a_crs_dv rmii_a_rxd_0 rmii_a_ref_clk rmii_a_rxd_1 rmii_a_rx_er
  iovss_w0 vdd_w1 vss_w1 iovdd_w1 iovss_w1
}
set pad_side(east) {
  iovdd_e0 vdd_e0 vss_e0
  rmii_b_crs_dv rmii_b_rxd_0 rmii_b_ref_clk rmii_b_rxd_1 rmii_b_rx_er
  vdd_e1 vss_e1 iovss_e0
}
set pad_side(south) {
  vdd_s0 vss_s0 test_mode scan_en pps iovdd_s0
  spi_sclk spi_cs_n spi_mosi spi_miso iovss_s0
  tck tms tdi trst_n tdo vss_s1 vdd_s1
}

# macro rows from north to south, each an orientation and its macros with their place along the
# row (west, east, or the macro centre as a share of the core width)
set macro_halo 40
set north_row_inset 60
set macro_rows {
  north {R0 {u_stage_a west} {u_stage_b east}}
  row2  {R0 {u_sched_a west} {u_count_b east}}
  row3  {MX {u_count_a west} {u_sched_b east}}
  south {MX {u_history 0.36} {u_bufptr east}}
}

# channels between the rows and the units that fill them, whose area sets each height
set channel_units {
  north {u_dma u_completion_queue u_host_port}
  middle {u_rmii_rx_a u_rmii_rx_b u_rx_fifo_a u_rx_fifo_b u_rx_frame_a u_rx_frame_b
    u_classifier_a u_classifier_b u_counters_a u_counters_b}
  south {u_redundancy u_config_regs u_spi_slave u_timebase u_jtag_tap u_mbist_ctrl}
}

# power grid
set ring_width 10
set ring_spacing 5
set ring_offset 5
set mesh_width 6
set mesh_pitch 80
set sram_strap_width 3
set sram_strap_pitch 24

# scan
set scan_chain_count 8
set scan_enable_pad scan_en
set scan_core_clock core_clk
set scan_inputs {
  rmii_a_crs_dv rmii_a_rxd_0 rmii_a_rxd_1 rmii_a_rx_er
  rmii_b_crs_dv rmii_b_rxd_0 rmii_b_rxd_1 rmii_b_rx_er
}
set scan_outputs {
  host_data_0 host_data_1 host_data_2 host_data_3
  host_data_4 host_data_5 host_data_6 host_data_7
}
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_gate_map {sg13g2_lgcp_1 sg13g2_slgcp_1}
# Synchronizer first stages stay out of the chains, and so does the TAP's falling-edge tdo
# register: between rising-edge registers it passes data within the same shift cycle, so a
# chain through it would shift one cycle short of its register count.
set scan_skip {*[./]stage1* *u_jtag_tap.tdo*}
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# placement
set place_density 0.60

# clock tree
set clock_trunk_layers Metal4-Metal5
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_step 400
set clock_branches {host nw ne sw se test}
set clock_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.3
set clock_branch_tolerance 0.05
set clock_delay_cell sg13g2_buf_2
set hold_margin 0.1
set test_modes {shift capture}

# routing
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.7 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set detail_route_threads 8

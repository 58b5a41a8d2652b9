# The tester drives and strobes every pin against core_clk.
# at a pad the budget counts from the clock at its pin, not from the registers' arrival
set reference [list -clock core_clk]
set stimulus [get_ports {rst_n rmii_a_ref_clk rmii_a_crs_dv rmii_a_rxd[*] rmii_a_rx_er rmii_b_ref_clk rmii_b_crs_dv rmii_b_rxd[*] rmii_b_rx_er host_ready spi_sclk spi_cs_n spi_mosi pps tck tms tdi trst_n}]
set_input_delay {*}$reference -max 10.0 $stimulus
set_input_delay {*}$reference -min 0.0 $stimulus
set_output_delay {*}$reference -max 10.0 [all_outputs]
set_output_delay {*}$reference -min 0.0 [all_outputs]

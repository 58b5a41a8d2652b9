# Words cross between the RMII, TCK and core domains only through two-flop synchronizers, Gray-coded
# FIFO pointers and data that a synchronized flag qualifies, so one core period bounds each path.
set_max_delay 8.511 -ignore_clock_latency -from [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}] -to [get_clocks core_clk]
# the same bound towards the RMII and TCK domains
set_max_delay 8.511 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}]

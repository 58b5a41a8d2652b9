# Words cross between the RMII, TCK and core domains only through two-flop synchronizers, Gray-coded
# FIFO pointers and data that a synchronized flag qualifies. Each must reach its reader within one
# core cycle of the grade, so the bound scales with the grade's core period. The soft resets cross
# into the RMII domains here too, and their release is bounded at the same period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}] -to [get_clocks core_clk]
# the same bound towards the RMII and TCK domains, at the grade's core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rmii_a_ref_clk rmii_b_ref_clk tck}]

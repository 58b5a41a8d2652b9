set reference [at_mean_arrival core_clk]
set sampled [get_ports {spi_sclk spi_cs_n spi_mosi pps}]
set_input_delay {*}$reference 0.0 $sampled
set_input_delay {*}$reference 0.0 [get_ports rst_n]
set_output_delay {*}$reference 0.0 [get_ports spi_miso]

# The SPI and pps inputs are sampled by two-flop synchronizers on core_clk, so one core period of
# the grade bounds them: the bound scales with the grade.
set_max_delay $core_period -ignore_clock_latency -from $sampled
# no hold check on an asynchronous input
set_false_path -hold -from $sampled

# rst_n is sampled by a clocked_reset_sync for each reset of the core clock domain, and asserts
# asynchronously through a reset_sync in the RMII domains. The synchronizers' outputs reset and
# release their domains' registers under recovery and removal checks at the clock's period. Its
# own path into each synchronizer is held to the grade's core period too.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no removal or hold check at the synchronizers, whose first stages take rst_n asynchronously
set_false_path -hold -from [get_ports rst_n]

# spi_miso leaves a core_clk register and the SPI master samples it on its own clock, so one
# core period of the grade bounds it.
set_max_delay $core_period -ignore_clock_latency -to [get_ports spi_miso]
# no hold check towards an asynchronous reader
set_false_path -hold -to [get_ports spi_miso]

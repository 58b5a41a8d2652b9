set reference [at_mean_arrival core_clk]
set sampled [get_ports {rst_n spi_sclk spi_cs_n spi_mosi pps}]
set_input_delay {*}$reference 0.0 $sampled
set_output_delay {*}$reference 0.0 [get_ports spi_miso]

# rst_n is released through a reset synchronizer in each domain, and the SPI and pps inputs are
# sampled by two-flop synchronizers on core_clk, so one core period bounds them.
set_max_delay 8.511 -ignore_clock_latency -from $sampled
# no hold or removal check on an asynchronous input
set_false_path -hold -from $sampled

# spi_miso leaves a core_clk register and the SPI master samples it on its own clock, so one
# core period bounds it.
set_max_delay 8.511 -ignore_clock_latency -to [get_ports spi_miso]
# no hold check towards an asynchronous reader
set_false_path -hold -to [get_ports spi_miso]

set reference [at_mean_arrival host_clk]
set beat [get_ports {host_valid host_data[*]}]
set_output_delay {*}$reference -max 7.0 $beat
set_output_delay {*}$reference -min -1.5 $beat
set_input_delay {*}$reference -max 7.0 [get_ports host_ready]
set_input_delay {*}$reference -min 0.0 [get_ports host_ready]

# The beat changes only on the core edge at which host_clk falls, one core period before the
# rising edge that samples it, so its hold check moves back one core period (testbench assertion).
set_multicycle_path -hold -start 1 -to $beat

# host_ready is sampled only on the core edge at which host_clk rises, two core periods after
# the host drives it (testbench assertion).
set_multicycle_path -setup -end 2 -from [get_ports host_ready]
# hold stays on the edge that launches host_ready
set_multicycle_path -hold -end 1 -from [get_ports host_ready]

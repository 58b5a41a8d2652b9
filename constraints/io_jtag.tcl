# at a pad the budget counts from the clock at its pin, not from the registers' arrival
set reference [list -clock tck]
set_input_delay {*}$reference -max 15.0 [get_ports {tms tdi}]
set_input_delay {*}$reference -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$reference -max 15.0 [get_ports tdo]
set_output_delay {*}$reference -min 0.0 [get_ports tdo]
set_input_delay {*}$reference 0.0 [get_ports trst_n]

# trst_n resets the TAP alone and is released through the TAP's reset synchronizer on tck; the
# interface document (Test access port) counts that release in tck edges. So one tck period bounds
# it, the same in both grades.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# no removal check on an asynchronous input
set_false_path -hold -from [get_ports trst_n]

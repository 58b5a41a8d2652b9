set constraint_dir [file dirname [file normalize [info script]]]

source $constraint_dir/clocks_func.tcl

# test_mode and scan_en stay free here, so that placement and repair also see the shift paths

# Core clock entering each clock_mux for test mode, so that the scan paths through the RMII and
# TCK domains are timed and repaired against the core.
create_generated_clock -name rmii_a_test_clk -source [get_ports core_clk] -combinational [get_pins u_core.u_rmii_a_clock_mux.u_mux/A1]
# as for network A
create_generated_clock -name rmii_b_test_clk -source [get_ports core_clk] -combinational [get_pins u_core.u_rmii_b_clock_mux.u_mux/A1]
# as for network A
create_generated_clock -name tck_test_clk -source [get_ports core_clk] -combinational [get_pins u_core.u_tck_clock_mux.u_mux/A1]

# each clock_mux passes one of its two clocks
set_clock_groups -logically_exclusive -group rmii_a_ref_clk -group rmii_a_test_clk
# each clock_mux passes one of its two clocks
set_clock_groups -logically_exclusive -group rmii_b_ref_clk -group rmii_b_test_clk
# each clock_mux passes one of its two clocks
set_clock_groups -logically_exclusive -group tck -group tck_test_clk

# Shift and capture run at 40 ns, so even a half-cycle path there has 20 ns. Two core periods
# stay inside that and keep the test paths from driving repair as if they were functional.
set_multicycle_path -setup -end 2 -from [get_clocks {rmii_a_test_clk rmii_b_test_clk tck_test_clk}]
# hold stays on the launching edge
set_multicycle_path -hold -end 1 -from [get_clocks {rmii_a_test_clk rmii_b_test_clk tck_test_clk}]
# the same for paths into the test clocks
set_multicycle_path -setup -end 2 -to [get_clocks {rmii_a_test_clk rmii_b_test_clk tck_test_clk}]
# hold stays on the launching edge
set_multicycle_path -hold -end 1 -to [get_clocks {rmii_a_test_clk rmii_b_test_clk tck_test_clk}]

source $constraint_dir/environment.tcl

source /opt/signoff/sdc.tcl
source $constraint_dir/io_rmii.tcl
source $constraint_dir/io_host.tcl
source $constraint_dir/io_jtag.tcl
source $constraint_dir/io_async.tcl
source $constraint_dir/crossings.tcl

# The placement check counts the host_clk port as an endpoint without a constraint, although
# host_clk is timed as the clock of the beat at that pin. One core period of the grade bounds it
# here, as the divider toggles it every core cycle.
set_max_delay $core_period -to [get_ports host_clk]

# With test_mode free, rst_n also reaches every domain through the reset bypass that only the
# test modes use, where the clock is 40 ns in both grades. That path gets the test period, so hold
# buffers that the test modes need on it cannot fail it at the functional period.
set_max_delay $test_period -ignore_clock_latency -from [get_ports rst_n] -through [get_pins {u_core.u_*_reset_sync.u_mux/A1}]

# The tester's leg of host_ready is timed in the test scenes, where test_mode selects it. Here,
# with test_mode free, the hold delay that it takes there would count against the functional leg's
# setup budget, which the sampling edge at 125 MHz cannot afford.
set_disable_timing -from A1 -to X [get_cells u_core.u_host_ready_leg.u_mux]

set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_en test_mode}]
# The tester changes scan_en and test_mode only between patterns, with a slow test cycle of 40 ns.
set_max_delay $test_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# no hold check on a static input
set_false_path -hold -from [get_ports {scan_en test_mode}]

set constraint_dir [file dirname [file normalize [info script]]]

source $constraint_dir/clocks_func.tcl

# functional clock at every clock_mux, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# The clock_mux already passes only the functional clock, but the timer's check for registers
# with several clocks ignores the case analysis.
set_disable_timing -from A1 -to X [get_cells {u_core.u_rmii_a_clock_mux.u_mux u_core.u_rmii_b_clock_mux.u_mux u_core.u_tck_clock_mux.u_mux}]

# A run holds every functional memory enable low, so only the BIST ports of the macros are timed.
set_case_analysis 1 [get_pins {u_core.u_mbist_ctrl.mbist_hold*/Q}]
# the macros listen to their BIST ports
set_case_analysis 1 [get_pins {u_core.u_mbist_ctrl.mbist_bist_enable*/Q}]

source $constraint_dir/environment.tcl

source /opt/signoff/sdc.tcl
source $constraint_dir/io_rmii.tcl
source $constraint_dir/io_host.tcl
source $constraint_dir/io_jtag.tcl
source $constraint_dir/io_async.tcl
source $constraint_dir/crossings.tcl

# The reset synchronizers' test bypass is live only with test_mode high, where shift and capture
# time it against their 40 ns clock in both grades, so here it takes no bound.
set_false_path -from [get_ports rst_n] -through [get_pins {u_core.u_*_reset_sync.u_mux/A1}]

set constraint_dir [file dirname [file normalize [info script]]]

source $constraint_dir/clocks_test.tcl

# core_clk at every clock_mux, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/environment.tcl

source /opt/signoff/sdc.tcl
source $constraint_dir/io_test.tcl

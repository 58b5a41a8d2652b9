# every domain takes core_clk through its clock_mux
source [file join [file dirname [file normalize [info script]]] grade.tcl]

create_clock -name core_clk -period $test_period [get_ports core_clk]

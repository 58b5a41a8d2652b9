# every domain takes core_clk through its clock_mux
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# every net toggling 20 times a clock cycle, a load far beyond anything the chip can draw
set_power_activity -global -activity 20 -clock core_clk

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

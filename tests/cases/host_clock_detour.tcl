# four buffers ahead of one host output register's clock pin
set clock_pin [get_pins {u_core.u_host_port.host_data[0]$_DFFE_PN0P_/CLK}]
set box [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getBBox]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name host_clock_detour_$stage -net_name host_clock_detour_$stage
}

foreach network {a b} {
  set reference [at_mean_arrival rmii_${network}_ref_clk]
  set receive [get_ports "rmii_${network}_crs_dv rmii_${network}_rxd[*] rmii_${network}_rx_er"]
  set_input_delay {*}$reference -max 10.0 $receive
  set_input_delay {*}$reference -min 2.0 $receive
}

foreach network {a b} {
  # at a pad the budget counts from the clock at its pin, not from the registers' arrival
  set reference [list -clock rmii_${network}_ref_clk]
  set receive [get_ports "rmii_${network}_crs_dv rmii_${network}_rxd[*] rmii_${network}_rx_er"]
  set_input_delay {*}$reference -max 10.0 $receive
  set_input_delay {*}$reference -min 2.0 $receive
}

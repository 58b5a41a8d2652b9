source [file join [file dirname [file normalize [info script]]] grade.tcl]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rmii_a_ref_clk -period $rmii_period [get_ports rmii_a_ref_clk]
create_clock -name rmii_b_ref_clk -period $rmii_period [get_ports rmii_b_ref_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# forwarded host clock, from the toggle register in host_port
create_generated_clock -name host_clk -source [get_ports core_clk] -divide_by 2 [get_ports host_clk]

# Until the clock tree is built the forwarded clock would arrive with no delay, although it passes
# the same kind of register and output pad as the host data. Their delay at the slow corner stands in.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 4.0 [get_clocks host_clk]
} else {
  unset_clock_latency -source [get_clocks host_clk]
}

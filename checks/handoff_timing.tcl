set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set liberty(slow) {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
set liberty(fast) {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
lassign $liberty($corner) stdcell io sram
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_verilog $::env(NETLIST)
link_design caisson_chip

# The mode's budgets follow the tree's latencies, so the parasitics come first. They are read
# again afterwards, because a load set after them is otherwise timed wrongly.
read_spef $::env(SPEF)
if {$::env(REFERENCE)} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
}
read_spef $::env(SPEF)

puts "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "propagated [lsort [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [get_name $clock] : {}}}]]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -max -digits 4
report_tns -min -digits 4
puts "check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

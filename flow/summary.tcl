# figures of the stage for the run table
set branch_nets {}
foreach branch $clock_branches {
  lappend branch_nets [$block findNet clock_branch_$branch]
}
report_branches $block $branch_nets $out_dir/branches.rpt

set report [open $out_dir/summary.rpt w]
set core_branches {}
foreach net $branch_nets {
  if {[$net getName] ne "clock_branch_test"} {
    lappend core_branches $net
  }
}
lassign [arrival_spread $core_branches slow] sinks least mean greatest
puts $report [format "core_clk insertion %.3f to %.3f ns at slow, skew %.3f ns over %d sinks" \
  $least $greatest [expr {$greatest - $least}] $sinks]
lassign [arrival_spread [list [$block findNet clock_branch_host]] slow] sinks least mean greatest
puts $report [format "host output group skew %.3f ns over %d registers" [expr {$greatest - $least}] $sinks]
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]] / $dbu / $dbu}]
  }
}
set area [cell_area $block]
puts $report [format "hold buffers %.0f um2 of %.0f um2 cells, %.2f %%" $hold_area $area [expr {100 * $hold_area / $area}]]
close $report
report_worst_slack -max -digits 3 >> $out_dir/summary.rpt
report_tns -max -digits 3 >> $out_dir/summary.rpt
report_worst_slack -min -digits 3 >> $out_dir/summary.rpt
report_tns -min -digits 3 >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt
report_checks -scene slow -path_delay max -group_path_count 10 -digits 3 > $out_dir/timing_slow.rpt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 3 > $out_dir/hold_fast.rpt
report_checks -scene slow -path_delay min -group_path_count 10 -digits 3 > $out_dir/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

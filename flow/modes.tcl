set stage $::env(STAGE)
set mode $::env(MODE)
set start_db $::env(BUILD)/$stage/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]

set out_dir $build_dir/$stage/modes
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# wires as the stage has them
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_wires $out_dir/$mode.spef
}

set report $out_dir/$mode.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -scene $corner -path_delay min_max -format slack_only -digits 3 >> $report
}
report_checks -scene slow -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -scene fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -scene slow -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set stage $::env(STAGE)
set previous [dict get {grt cts drt grt} $stage]
set start_db $::env(BUILD)/$previous/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl

set block [ord::get_db_block]
set out_dir $build_dir/$stage
file mkdir $out_dir

source $flow_dir/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$stage eq "grt"} {
  # global route, judged for overflow and timing before any detailed routing
  global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3 > $out_dir/before_repair.rpt
  report_tns -max -digits 3 >> $out_dir/before_repair.rpt
  report_worst_slack -min -digits 3 >> $out_dir/before_repair.rpt

  # what the global wires cost in timing
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

  # antennas last, on the final global wires
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  check_placement -verbose
  check_antennas -report_file $out_dir/antenna.rpt

  write_db $out_dir/$design_top.odb
  write_def $out_dir/$design_top.def
  estimate_parasitics -global_routing
  source $flow_dir/summary.tcl
} else {
  # fill cells ahead of the router, which then routes around them
  filler_placement $filler_cells
  global_connect
  set_thread_count $detail_route_threads
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  check_antennas -report_file $out_dir/antenna.rpt

  # The database and DEF are written before any extraction, which drops the router's patches.
  write_db $out_dir/$design_top.odb
  write_def $out_dir/$design_top.def
}

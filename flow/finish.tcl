set start_db $::env(BUILD)/eco/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl

set block [ord::get_db_block]
set out_dir $build_dir/final
file mkdir $out_dir

# hand-off views
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells $filler_cells $out_dir/$design_top.v
set source [open $build_dir/place/scan_chains.txt]
set target [open $out_dir/scan_chains.txt w]
fcopy $source $target
close $source
close $target

# routed design checks
drt::check_drc -output_file $out_dir/drc.rpt
check_antennas -report_file $out_dir/antenna.rpt
check_placement -verbose

# timing on extracted wires
source $flow_dir/scenes.tcl
extract_wires $out_dir/$design_top.spef
source $flow_dir/summary.tcl

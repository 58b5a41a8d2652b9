set start_db $::env(BUILD)/floorplan/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set out_dir $build_dir/place
file mkdir $out_dir

# constraints
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

# first placement
global_placement -timing_driven -density $place_density

# scan chains by location
scan_stitch $block $out_dir/scan_chains.txt
global_connect

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect

# Spare cells for later metal changes, in the gaps that placement left. They are FIRM, so that the
# legalizations after the clock tree and the repairs place their buffers around them.
write_def $out_dir/before_spares.def
set spare_record $out_dir/spares.txt
source $flow_dir/spares.tcl
write_def $out_dir/after_spares.def
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
check_setup -verbose -unconstrained_endpoints
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# routing demand, for the overflow estimate only
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt

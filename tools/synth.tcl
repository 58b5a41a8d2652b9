set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# slow corner, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads, clock gates and latches come only from the wrappers, scan flops from scan insertion
# and delay cells from hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers as written, for the register-level checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its border, so that cells can be counted per unit and registers keep their
# names. Optimizing across the borders copied registers into neighbouring units.
set_keep_hierarchy -all

read_rtl -top caisson_chip {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The constraints give host_clk the divider and pad delay that it lacks before the clock tree.
# Here the data registers also get the estimated tree depth, so the forwarded clock needs it too.
set_clock_latency -source 4.7 [get_clocks host_clk]

# clock gates that an enable holds open would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1 || ref_name == sg13g2_slgcp_1"]

synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# worst path of each pair of clocks
close [open $out/clock_groups.txt w]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set report [open $out/clock_groups.txt a]
    puts $report "[get_name $launch] to [get_name $capture]"
    close $report
    report_checks -from $launch -to $capture -path_count 1 -format end >> $out/clock_groups.txt
  }
}

# worst endpoint and failing endpoints of each unit
set worst {}
set failing {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} {
    set unit ports
  } elseif {[lindex $parts 0] eq "u_core" && [llength $parts] > 3} {
    set unit [lindex $parts 1]
  } else {
    set unit [lindex $parts 0]
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $pin]]
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
set report [open $out/units.txt w]
puts $report [format "%-22s %9s %8s  %s" unit slack failing "worst endpoint"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack endpoint
  set misses [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $report [format "%-22s %9.3f %8d  %s" $unit $slack $misses $endpoint]
}
close $report

write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/caisson_chip.v

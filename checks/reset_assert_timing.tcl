set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set_thread_count 4

# one corner a session
set corner $::env(CORNER)
set liberty(slow) {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
set liberty(fast) {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
lassign $liberty($corner) stdcell io sram
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/$bond_pad_master.lef
foreach master $sram_masters {
  if {[file exists $platform_lef/$master.lef]} {
    read_lef $platform_lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(DEF)
read_sdc $check_dir/../constraints/func.sdc
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# The core domain's resets assert through the clear pins of its registers, whose arcs the timer
# leaves out unless asked. With them in, each path from a clocked reset synchronizer through a
# register's clear to an SRAM macro input is timed against the macro's clock like any data path.
set sta_preset_clear_arcs_enabled 1
set starts [get_cells {u_core.u_core_reset_sync.u_sync.stage2* u_core.u_port_a_reset_sync.u_sync.stage2*
  u_core.u_port_b_reset_sync.u_sync.stage2*}]
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"]

set failed 0
if {[llength $starts] != 3 || [llength $macro_inputs] == 0} {
  puts "FAIL reset assertion $corner: [llength $starts] synchronizers and [llength $macro_inputs] macro inputs found"
  exit 1
}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from $starts -to $macro_inputs -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL reset assertion $corner $kind: no path from the clocked reset synchronizers to a macro input"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
  if {$slack < 0.0} {
    set failed 1
  }
  puts [format "%s reset assertion %s %s: worst slack %.3f ns at %s" $verdict $corner $kind $slack $endpoint]
}
exit $failed

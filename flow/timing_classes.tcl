# worst slack and misses by class of path, for one mode at one corner
set database $::env(DATABASE)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 2

# one corner per session
array set process {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
lassign $process($corner) cell_corner pad_corner sram_corner
# the platform copy of the cell library, which the sign-off reads
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $database
read_spef $spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  return [get_name $clock]
}

proc unit_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return top
}

proc class_of {mode start end start_clock end_clock} {
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  if {$mode in {shift capture}} {
    return "test modes"
  }
  if {[regexp {^host_} $start] || [regexp {^host_} $end]} {
    return "host port"
  }
  if {[regexp {/(RESET_B|SET_B)$} $end] || [regexp {^(rst_n|trst_n|spi_|pps)} $start] || $end eq "spi_miso"
      || ($start_clock ne $end_clock && !($start_clock in {core_clk host_clk} && $end_clock in {core_clk host_clk}))} {
    return "asynchronous bounds and resets"
  }
  if {[regexp {u_gate/GATE$} $end]} {
    return "clock-gate enables"
  }
  if {[regexp {u_macro/} $start] && [regexp {^u_stage_} $start_unit]} {
    return "staging buffer reads"
  }
  if {[regexp {u_macro/} $start]} {
    return "other SRAM reads"
  }
  if {$start_unit eq "u_mbist_ctrl" || $end_unit eq "u_mbist_ctrl" || [regexp {collar} $start] || [regexp {collar} $end]} {
    return "MBIST collars and sequencer"
  }
  if {[regexp {u_macro/} $end]} {
    return "SRAM inputs"
  }
  return "logic $end_unit"
}

set delay [expr {$side eq "setup" ? "max" : "min"}]
set report [open $out w]
puts $report [join {mode corner side class slack start end start_clock end_clock} \t]
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  set class [class_of $mode $start $end $start_clock $end_clock]
  puts $report [join [list $mode $corner $side $class [format %.4f $slack] $start $end $start_clock $end_clock] \t]
}
close $report

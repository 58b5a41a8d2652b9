foreach liberty $env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $env(NETLIST)
link_design caisson_chip
read_sdc $env(SDC)

puts "mode [file rootname [file tail $env(SDC)]]"
check_setup -verbose

proc unit_of {pin} {
  set parts [split [get_full_name [$pin instance]] .]
  if {[lindex $parts 0] ne "u_core"} {
    return chip
  }
  if {[llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return core
}

# worst path of each clock group
set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set endpoint [get_full_name [get_property $end endpoint]]
  set check [expr {[regexp {/(RESET_B|SET_B)$} $endpoint] ? "recovery" : "setup"}]
  puts [format "clock group %-16s from %-16s %-8s slack %8.3f  %s" \
    [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}] \
    [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}] \
    $check [get_property $end slack] $endpoint]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3

# worst endpoint and failing endpoints of each unit
set worst {}
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} {
    set unit port
  } else {
    set unit [unit_of $pin]
  }
  set slack [get_property $end slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $pin]]
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack from to
  set misses [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "unit %-22s slack %8.3f  failing %5d  %s -> %s" $unit $slack $misses $from $to]
}

set start_db $::env(LAYOUT)/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
read_spef $::env(LAYOUT)/caisson_chip.spef

# endpoints of the patch, by group
set groups {
  "time gate enable" {u_core.u_timebase.u_time_gate.u_gate/GATE}
  "time register" {u_core.u_timebase.time_now*/D}
  "phase accumulator" {u_core.u_timebase.phase*/D}
  "tick increment" {u_core.u_config_regs.tick_increment*/D}
  "register read data" {u_core.u_config_regs.reg_read_data*/D}
  "TAP data register" {u_core.u_jtag_tap.data_shift*/D}
}

set report [open $::env(REPORT) w]
puts $report [format "%-20s %6s %10s %10s" group pins setup_ns hold_ns]
foreach {name pattern} $groups {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts $report [format "%-20s %6d %10s %10s" $name 0 - -]
    continue
  }
  set setup ""
  set hold ""
  foreach pin $pins {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[string is double -strict $late] && ($setup eq "" || $late < $setup)} {
      set setup $late
    }
    if {[string is double -strict $early] && ($hold eq "" || $early < $hold)} {
      set hold $early
    }
  }
  puts $report [format "%-20s %6d %10.3f %10.3f" $name [llength $pins] $setup $hold]
}
close $report

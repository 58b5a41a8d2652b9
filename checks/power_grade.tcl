set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set label $::env(LABEL)
set_thread_count 4

proc fail {message} {
  puts "FAIL power $::label: $message"
  exit 1
}

# typical corner, as the sign-off's power takes it
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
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

set ::clock_tree_built 1
read_sdc $check_dir/../constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Activity of the run, net by net onto each net's driver. The timer's own SAIF reader takes only
# pins of the scope's instances, which in this flat netlist are the ports alone.
set saif [open $::env(SAIF)]
set text [read $saif]
close $saif
if {![regexp {\(DURATION ([0-9]+)\)} $text -> duration] || ![regexp {\(TIMESCALE 1 ps\)} $text]} {
  fail "no duration in ps in $::env(SAIF)"
}
if {![regexp {\(INSTANCE caisson_tb\s+\(INSTANCE dut\s} $text]} {
  fail "the activity in $::env(SAIF) is not that of caisson_tb/dut"
}
set period_ps [expr {[get_property [get_clocks core_clk] period] * 1000.0}]
set annotated 0
set unknown 0
foreach {match name high toggles} [regexp -all -inline -line \
    {^\((\S+) \(T0 [0-9]+\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)$} $text] {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} {
    incr unknown
    continue
  }
  set activity [list -activity [expr {double($toggles) * $period_ps / $duration}] \
    -duty [expr {double($high) / $duration}] -clock core_clk]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$drivers ne ""} {
    set_power_activity -pins $drivers {*}$activity
    incr annotated
  } elseif {$inputs ne ""} {
    set_power_activity -input_ports $inputs {*}$activity
  }
}
set driven 0
foreach net [get_nets *] {
  if {[get_pins -quiet -of_objects $net -filter "direction == output"] ne ""} {
    incr driven
  }
}
if {$annotated < 0.95 * $driven} {
  fail "the run gives the activity of $annotated of $driven driven nets ($unknown names not found)"
}

with_output_to_variable power_report {report_power}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage total]
      || ![string is double -strict $total]} {
    fail "power report not understood at $group"
  }
  set power($group) [expr {$total * 1000.0}]
}
puts [format "PASS power %s: %.2f mW (sequential %.2f, combinational %.2f, clock %.2f, macro %.2f, pad %.2f), activity of %d of %d driven nets" \
  $label $power(Total) $power(Sequential) $power(Combinational) $power(Clock) $power(Macro) $power(Pad) $annotated $driven]

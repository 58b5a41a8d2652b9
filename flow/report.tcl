set start_db $::env(BUILD)/place/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# A fresh session times the saved placement, as the later stages will see it.
set block [ord::get_db_block]
set out_dir $build_dir/place
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# timing at the slow corner, hold at the fast one
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack -fields {fanout cap slew} \
  -digits 3 > $out_dir/timing_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $out_dir/hold_fast.rpt
report_worst_slack -max -digits 3 > $out_dir/summary.rpt
report_tns -max -digits 3 >> $out_dir/summary.rpt
report_worst_slack -min -digits 3 >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt

# scan enable tree
set nets [list [pad_net $block $scan_enable_pad p2c]]
set buffers 0
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        incr buffers
        lappend next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
set report [open $out_dir/summary.rpt a]
puts $report "scan_en tree: $buffers buffers, at most $widest loads a net"
close $report

# failing paths by unit, for the owners of the logic
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_core[./]([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[string match {u_core[./]*} $name]} {
    return caisson_core
  }
  return [lindex [split $name /] 0]
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack]
  }
  lassign [dict get $units $key] count worst
  dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}
set report [open $out_dir/paths_by_unit.rpt w]
puts $report [format "%-50s %8s %10s" "from -> to" endpoints "worst ns"]
foreach entry [lsort -real -index 2 [lmap {key value} $units {list $key {*}$value}]] {
  puts $report [format "%-50s %8d %10.3f" {*}$entry]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt


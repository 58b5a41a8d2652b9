source [file join [file dirname [info script]] load_design.tcl]

set insertion_limit 3.5
set skew_limit 0.6
set host_skew_limit 0.1
set host_registers 18
set host_pattern {^u_core\.u_host_port\.(host_clk|host_valid|host_data\[[0-9]+\])\$}

# A built tree leaves the pad driving the trunk. Before the tree it drives every register, and
# Liberty's fanout limit of 8 holds for clock nets too.
set pad_loads 0
foreach iterm [[[[$block findInst u_pad_core_clk] findITerm p2c] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    incr pad_loads
  }
}
if {$pad_loads > 8} {
  puts "FAIL clock tree: no clock tree in $def_file, the core_clk pad drives $pad_loads pins"
  exit 1
}

set ::clock_tree_built 1
read_sdc $check_dir/../constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set parasitics [load_parasitics]

# rising arrival at every flop of the core clock, from the pad
set arrivals {}
set host_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL clock tree: no arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $arrival
  if {[regexp $host_pattern [get_full_name [get_cells -of_objects $pin]]]} {
    lappend host_arrivals $arrival
  }
}
if {[llength $arrivals] == 0 || [llength $host_arrivals] != $host_registers} {
  puts "FAIL clock tree: [llength $arrivals] core_clk registers, [llength $host_arrivals] of the $host_registers host output registers found"
  exit 1
}

set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$latest - $earliest}]
set host_skew [expr {[tcl::mathfunc::max {*}$host_arrivals] - [tcl::mathfunc::min {*}$host_arrivals]}]
set pass [expr {$latest <= $insertion_limit && $skew <= $skew_limit && $host_skew <= $host_skew_limit}]
puts [format "%s clock tree: core_clk insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d registers,\
  host output group skew %.3f ns (limit %.1f) over %d registers, slow corner, wires %s" \
  [expr {$pass ? "PASS" : "FAIL"}] $earliest $latest $insertion_limit $skew $skew_limit [llength $arrivals] \
  $host_skew $host_skew_limit $host_registers $parasitics]
exit [expr {!$pass}]

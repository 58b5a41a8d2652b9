foreach liberty $env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $env(NETLIST)
link_design caisson_chip

proc kind {cell_name} {
  switch -regexp -- $cell_name {
    {^RM_IHPSG13_} { return macro }
    {^sg13g2_IOPad} { return pad }
    {^sg13g2_(s?dfrbp|sdfbbp|dl[hl])} { return register }
    {^sg13g2_s?lgcp} { return clock_gate }
    {^sg13g2_buf_} { return buffer }
    {^sg13g2_tie} { return tie }
    {^sg13g2_(fill|decap|antenna)} { return filler }
    default { return logic }
  }
}

proc value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

# cells by instance path: top-level pads, the core's own glue, then one row for each unit
set units {}
set count {}
set area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core"} {
    set unit chip
  } elseif {[llength $parts] > 2} {
    set unit [lindex $parts 1]
  } else {
    set unit core
  }
  set master [$cell liberty_cell]
  if {$master eq "NULL"} {
    puts "no cell model: $name ([get_property $cell ref_name])"
    continue
  }
  set type [kind [get_name $master]]
  dict incr count $unit,$type
  dict incr count total,$type
  if {$type in {logic register clock_gate buffer tie}} {
    dict set area $unit [expr {[value $area $unit] + [get_property $master area]}]
    dict set area total [expr {[value $area total] + [get_property $master area]}]
  }
  if {$unit ni $units} {
    lappend units $unit
  }
}

set row "%-22s %7s %9s %6s %7s %8s %5s %10s %6s %5s"
puts [format $row unit logic registers gates cells buffers ties "area um2" macros pads]
foreach unit [concat [lsort $units] total] {
  set cells [expr {[value $count $unit,logic] + [value $count $unit,register] + [value $count $unit,clock_gate]}]
  puts [format $row $unit [value $count $unit,logic] [value $count $unit,register] [value $count $unit,clock_gate] \
    $cells [value $count $unit,buffer] [value $count $unit,tie] [format %.0f [value $area $unit]] \
    [value $count $unit,macro] [value $count $unit,pad]]
}
puts ""
puts "cells: logic, registers and clock gates, without buffers and ties"
puts "area: standard cells, buffers and ties included"

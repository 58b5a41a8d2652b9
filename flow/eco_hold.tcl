# ECO on the routed database: hold buffers behind a test input leg.
#
# A test input leg (test_input_leg) carries one pin on both data inputs of a mux, so that the hold
# delay that the test modes need, where the tester times the pin against the core clock at its
# pad, can go on the test leg alone. The hold repairs also put buffers behind the mux, which the
# functional leg shares, and there they spend the functional setup budget of the same port. The
# repairs judge that budget on estimated port wires, which read the port paths far from the
# extracted ones, so they cannot stop in time. This stage takes the hold repairs' buffers off the
# shared part of each such path, nearest the endpoint first, as long as the worst hold slack of
# the endpoint over every mode and corner, on extracted wires, keeps eco_hold_target, and routes
# the nets that change.
set start_db $::env(BUILD)/drt/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl

set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir

# hold slack that each trimmed endpoint keeps: the repairs' margin and 0.2 ns for the change of
# the wires that the route of the merged nets brings
set eco_hold_target [expr {$hold_margin + 0.2}]

source $flow_dir/scenes.tcl
extract_wires $out_dir/before.spef
set all_modes [list flow {*}$test_modes]

# the worst hold path through pin to endpoint over every mode, as its slack in ns, its mode and
# the rows of its full report after the pin: {pin master delay}
proc worst_hold {through endpoint} {
  set worst ""
  set worst_mode ""
  foreach mode $::all_modes {
    set_mode $mode
    set ends [find_timing_paths -path_delay min -through $through -to $endpoint -group_path_count 1]
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_mode $mode
      }
    }
  }
  if {$worst eq ""} {
    set_mode flow
    return {}
  }
  set_mode $worst_mode
  set text [with_output_to_variable report {
    report_checks -path_delay min -through $through -to $endpoint -format full -digits 4
  }]
  set_mode flow
  set rows {}
  set after 0
  set through_name [get_full_name $through]
  foreach line [split $report \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay - pin master]} {
      continue
    }
    if {$pin eq $through_name} {
      set after 1
      continue
    }
    if {$after} {
      lappend rows [list $pin $master $delay]
    }
  }
  return [list [expr {$worst * 1e9}] $worst_mode $rows]
}

set removed {}
set touched_nets {}
set record [open $out_dir/eco_hold.rpt w]
puts $record [format "hold target %.3f ns" $eco_hold_target]
foreach leg [get_cells -quiet u_core.u_*_leg.u_mux] {
  set leg_name [get_full_name $leg]
  set x_pin [get_pins $leg_name/X]
  set endpoints [get_fanout -from $x_pin -endpoints_only]
  foreach endpoint $endpoints {
    set end_name [get_full_name $endpoint]
    set found [worst_hold $x_pin $endpoint]
    if {![llength $found]} {
      puts $record "$leg_name to $end_name: no hold path"
      continue
    }
    lassign $found slack mode rows
    set budget [expr {$slack - $eco_hold_target}]
    puts $record [format "%s to %s: worst hold slack %.4f ns in mode %s, budget %.4f ns" \
      $leg_name $end_name $slack $mode $budget]
    set spent 0.0
    foreach row [lreverse $rows] {
      lassign $row pin master delay
      if {$pin eq $end_name} {
        continue
      }
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![string match hold* $inst_name] || ![string match sg13g2_buf_* $master]} {
        puts $record "  keep $pin ($master): not a hold repair's buffer"
        continue
      }
      if {$spent + $delay > $budget} {
        puts $record [format "  stop at %s (%s, %.4f ns): over the budget" $inst_name $master $delay]
        break
      }
      set spent [expr {$spent + $delay}]
      lappend removed $inst_name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched_nets [$net getName]
        }
      }
      puts $record [format "  remove %s (%s, %.4f ns)" $inst_name $master $delay]
    }
    puts $record [format "  %d buffers, %.4f ns at the hold path's corner; hold slack left about %.4f ns" \
      [llength $removed] $spent [expr {$slack - $spent}]]
  }
}
close $record

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {[llength $removed]} {
  remove_buffers [get_cells $removed]
}
# The removal takes the detailed wires off the nets that it joins. Any of them still wired is
# cleared here too, so that the router wires each joined net again from its pins.
set rerouted 0
foreach net_name [lsort -unique $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
puts "eco: [llength $removed] hold buffers removed; $rerouted joined nets still had wires, cleared"

# the freed sites take fill cells again, then the router joins the changed nets
filler_placement $filler_cells
global_connect
check_placement -verbose
set_thread_count $detail_route_threads
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

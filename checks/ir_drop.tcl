source [file join [file dirname [info script]] load_design.tcl]

set workload $::env(WORKLOAD)
set result_file $::env(RESULT)
set stem [file rootname $result_file]
set supply 1.08
set supply_pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set pads_per_rail 6

proc fail {message} {
  puts "FAIL ir drop $::workload: $message"
  exit 1
}

# workload
set ::clock_tree_built 1
switch $workload {
  traffic {
    read_sdc $check_dir/../constraints/func.sdc
    set_propagated_clock [all_clocks]
    set parasitics [load_parasitics]
    read_vcd -scope caisson_tb/dut $::env(VCD)
    # The summary's unannotated count wraps below zero on the layout with bond pads, which have
    # no timing view, so the pins listed as unannotated are counted instead.
    with_output_to_variable annotation {report_activity_annotation -report_unannotated}
    set listed [string first "Unannotated pins:" $annotation]
    if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || $listed < 0} {
      fail "activity annotation not understood: [string range $annotation 0 200]"
    }
    set missing [llength [lrange [split [string trim [string range $annotation $listed end]] \n] 1 end]]
    if {$missing > 0.05 * ($annotated + $missing)} {
      fail "the dump gives the activity of $annotated pins, $missing have none"
    }
    set assumption "activity of $annotated pins from the line-rate run of the testbench"
  }
  capture {
    read_sdc $check_dir/../constraints/capture.sdc
    set_propagated_clock [all_clocks]
    set parasitics [load_parasitics]
    set_power_activity -global -activity 0.5 -clock core_clk
    set assumption "every net toggles 0.5 times per 40 ns capture clock"
  }
  mbist {
    read_sdc $check_dir/../constraints/mbist.sdc
    set_propagated_clock [all_clocks]
    set parasitics [load_parasitics]
    # A global activity would override the macro pins, so the rest is propagated from the inputs.
    set_power_activity -input -activity 0.1 -clock core_clk
    set macro_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      }
    }
    foreach pin $macro_pins {
      set name [get_property $pin lib_pin_name]
      if {[string match *_BIST_MEN $name] || [string match *_BIST_EN $name]} {
        set_power_activity -pins $pin -activity 0 -duty 1 -clock core_clk
      } elseif {[string match *_BIST_* $name] && ![string match *_BIST_CLK $name]} {
        set_power_activity -pins $pin -activity 0.5 -duty 0.5 -clock core_clk
      }
    }
    set assumption "every macro BIST port enabled in every core cycle, its other BIST inputs toggling 0.5 times a cycle, the rest propagated from inputs toggling 0.1 times a cycle"
  }
  default {
    fail "unknown workload"
  }
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
  append assumption ", then [file tail $::env(CASE)]"
}

# power without the pads, whose drivers are fed from the I/O supply
with_output_to_variable power_report {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power]
    || ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> pad_power]
    || ![string is double -strict $total_power] || ![string is double -strict $pad_power]} {
  fail "power report not understood"
}
set core_power [expr {$total_power - $pad_power}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

# Each supply pad feeds the core ring where it faces it. A pad whose pin touches no shape of its
# net feeds nothing and fails the check, but the drop is still worked out as if it were joined.
# worst current density of the ring, the pad straps, the mesh and the vias between the top
# layers, each against the technology LEF's DC limit: wire current over the width of the shape
# that holds the segment, via current as if one cut carried all of it
proc current_density {net csv_file} {
  set core [$::block getCoreArea]
  set dbu $::dbu
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$wire getWireShapeType] eq "RING"} {
        set kind ring
      } elseif {[$wire xMax] < [$core xMin] || [$wire xMin] > [$core xMax] || [$wire yMax] < [$core yMin] || [$wire yMin] > [$core yMax]} {
        set kind strap
      } else {
        set kind mesh
      }
      lappend boxes [list $layer $kind [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] \
        [expr {double(min([$wire getDX], [$wire getDY])) / $dbu}]]
    }
  }
  set worst [dict create]
  set csv [open $csv_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      fail "$csv_file line not understood: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set current [expr {abs($current) * 1000}]
    if {$layer0 ne $layer1} {
      if {[lsort [list $layer0 $layer1]] eq {TopMetal1 TopMetal2}} {
        set key "via TopVia2"
      } elseif {[lsort [list $layer0 $layer1]] eq {Metal5 TopMetal1}} {
        set key "via TopVia1"
      } else {
        continue
      }
      if {$current > [expr {[dict exists $worst $key] ? [dict get $worst $key] : 0.0}]} {
        dict set worst $key $current
      }
      continue
    }
    if {$layer0 ni {TopMetal1 TopMetal2}} {
      continue
    }
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    foreach box $boxes {
      lassign $box layer kind bx0 by0 bx1 by1 width
      if {$layer eq $layer0 && $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set key "$kind $layer"
        set density [expr {$current / $width}]
        if {$density > [expr {[dict exists $worst $key] ? [dict get $worst $key] : 0.0}]} {
          dict set worst $key $density
        }
        break
      }
    }
  }
  close $csv
  return $worst
}

set ring_offset [expr {$ring_width * $dbu / 2}]
set pad_ring [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    dict set pad_ring [$inst getName] 1
  }
}
set unjoined {}
set drops {}
set densities {}
dict for {net_name pad_master} $supply_pads {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set ring {}
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      lappend shapes $box
      if {[$wire getWireShapeType] eq "RING"} {
        if {$ring eq ""} {
          set ring $box
        }
        set ring [list [expr {min([lindex $ring 0], [lindex $box 0])}] [expr {min([lindex $ring 1], [lindex $box 1])}] \
          [expr {max([lindex $ring 2], [lindex $box 2])}] [expr {max([lindex $ring 3], [lindex $box 3])}]]
      }
    }
  }
  if {$ring eq ""} {
    fail "no core ring on $net_name"
  }
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1

  set source_file $stem.$net_name.vsrc
  set sources [open $source_file w]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    incr pads
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= $ring_x0} {
      set x [expr {$ring_x0 + $ring_offset}]
    } elseif {[$box xMin] >= $ring_x1} {
      set x [expr {$ring_x1 - $ring_offset}]
    } elseif {[$box yMax] <= $ring_y0} {
      set y [expr {$ring_y0 + $ring_offset}]
    } else {
      set y [expr {$ring_y1 - $ring_offset}]
    }
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double(min([$box getDX], [$box getDY])) / $dbu}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]

    set pin [[$inst findITerm [string tolower $net_name]] getBBox]
    set joined 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend unjoined [$inst getName]
    }
  }
  close $sources
  if {$pads != $pads_per_rail} {
    fail "$pads $pad_master pads, planned $pads_per_rail"
  }

  # worst cell pin of the rail
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set voltage_file $stem.$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
    -enable_em -em_outfile $stem.$net_name.current.csv
  dict set densities $net_name [current_density $net $stem.$net_name.current.csv]

  # The pad ring's cells draw no current here, so their rail nodes carry only the solver's
  # residual (2 mV with every instance at zero power), and the worst drop is read at the pins
  # of cells and macros.
  set csv [open $voltage_file]
  gets $csv
  set worst 0.0
  set nodes 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      fail "$voltage_file line not understood: $line"
    }
    if {[dict exists $pad_ring [lindex $fields 0]]} {
      continue
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $csv
  if {$nodes == 0} {
    fail "no voltages of cells or macros in $voltage_file"
  }
  dict set drops $net_name $worst
}

set summary [open $result_file w]
puts $summary [format "%s %.3f %.5f %.5f %d" $workload [expr {1000 * $core_power}] [dict get $drops VDD] [dict get $drops VSS] \
  [llength $unjoined]]
dict for {net_name worst} $densities {
  dict for {key value} $worst {
    puts $summary [format "density %s %s %.4f" $net_name [join $key -] $value]
  }
}
close $summary
puts [format "ir drop %s: %.1f mW without pads, VDD %.1f mV, VSS %.1f mV, wires %s, %s" $workload \
  [expr {1000 * $core_power}] [expr {1000 * [dict get $drops VDD]}] [expr {1000 * [dict get $drops VSS]}] \
  $parasitics $assumption]
if {[llength $unjoined] > 0} {
  fail "supply pads joined to no grid shape: $unjoined"
}

set start_db $::env(BUILD)/final/caisson_chip.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_DIR)/final
file mkdir $out_dir

# Each opening must clear its I/O cell's Activ by the kit's recommended 11.2 um. Release 1.0 had
# 8.14 um, so the bond pads move out by 5 um, which leaves 1.9 um of margin.
set bond_pad_move 5.0
set move [expr {round($bond_pad_move * $dbu)}]
set bond_pad_width [expr {$bond_pad_size * $dbu}]
set signal_bridge_layers {Metal3 Metal4 Metal5}
set supply_bridge_layers {Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc touching {a b} {
  expr {[$a xMin] <= [$b xMax] && [$a xMax] >= [$b xMin] && [$a yMin] <= [$b yMax] && [$a yMax] >= [$b yMin]}
}

# tab of an I/O cell: its pin shape on TopMetal2 along the cell's outer edge, in die coordinates
proc pad_tab {pad} {
  set transform [$pad getTransform]
  foreach mterm [[$pad getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0 && [$rect dx] == $::bond_pad_width} {
          $transform apply $rect
          return $rect
        }
      }
    }
  }
  error "pad [$pad getName] has no tab on its outer edge"
}

# bond pads with their I/O cells
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match u_pad_* [$inst getName]]} {
    lappend pads $inst
  }
}
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bond_pad_master} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] != 65 || [llength $bond_pads] != 65} {
  error "[llength $pads] pads and [llength $bond_pads] bond pads, where the ring has 65 of each"
}

set moved 0
foreach pad $pads {
  set cell [$pad getBBox]
  set bond {}
  foreach candidate $bond_pads {
    if {[touching [$candidate getBBox] $cell]} {
      lappend bond $candidate
    }
  }
  if {[llength $bond] != 1} {
    error "pad [$pad getName] abuts [llength $bond] bond pads"
  }
  set old [$bond getBBox]
  set old_box [list [$old xMin] [$old yMin] [$old xMax] [$old yMax]]
  set tab [pad_tab $pad]

  # outward from the I/O cell's outer edge, which the bond pad abuts
  if {[$old yMax] == [$cell yMin]} {
    set dx 0; set dy -$move
  } elseif {[$old yMin] == [$cell yMax]} {
    set dx 0; set dy $move
  } elseif {[$old xMax] == [$cell xMin]} {
    set dx -$move; set dy 0
  } elseif {[$old xMin] == [$cell xMax]} {
    set dx $move; set dy 0
  } else {
    error "bond pad [$bond getName] does not abut the outer edge of [$pad getName]"
  }

  # The placement status is lifted for the move only, since a fixed instance cannot move.
  set status [$bond getPlacementStatus]
  $bond setPlacementStatus PLACED
  set location [$bond getLocation]
  $bond setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  $bond setPlacementStatus $status
  set new [$bond getBBox]

  # The bridge fills the gap between the bond pad and the tab at the tab's full width, so the
  # path from the bond pad to the cell never narrows. Metal2 is left out, because the technology
  # LEF limits it to 30 um of width and a bridge joined to the bond pad would break that. Signal
  # bridges stop at Metal5, the top layer for signal wires, and the bond pad's and the cell's own
  # vias join the layers above.
  if {$dx == 0} {
    set bridge [list [$tab xMin] [expr {$dy < 0 ? [$new yMax] : [$cell yMax]}] \
      [$tab xMax] [expr {$dy < 0 ? [$cell yMin] : [$new yMin]}]]
  } else {
    set bridge [list [expr {$dx < 0 ? [$new xMax] : [$cell xMax]}] [$tab yMin] \
      [expr {$dx < 0 ? [$cell xMin] : [$new xMin]}] [$tab yMax]]
  }
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    error "bond pad [$bond getName] has no net"
  }
  set bridge_layers [expr {[$net getSigType] in {POWER GROUND} ? $supply_bridge_layers : $signal_bridge_layers}]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach name $bridge_layers {
    odb::dbSBox_create $swire [$tech findLayer $name] {*}$bridge IOWIRE
  }

  # the chip's terminals on this bond pad move with it
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set inside 1
      foreach box [$bpin getBoxes] {
        lassign $old_box x0 y0 x1 y1
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
          set inside 0
        }
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {!$inside || $boxes eq {}} {
        continue
      }
      set pin_status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $boxes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
      }
      $bpin setPlacementStatus $pin_status
    }
  }
  incr moved
}
puts "bond pads: $moved moved by $bond_pad_move um, each bridged to its tab, signals on $signal_bridge_layers, supplies on $supply_bridge_layers"

# every terminal still on a bond pad of its net
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set held 0
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $bond_pad_master && [touching [$inst getBBox] $box]} {
        set bond [$inst getBBox]
        if {[$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax] && [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax]} {
          set held 1
        }
      }
    }
    if {!$held} {
      error "terminal [$bterm getName] is off its bond pads"
    }
  }
}

# the patched views
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells $filler_cells $out_dir/$design_top.v
set source [open $build_dir/final/scan_chains.txt]
set target [open $out_dir/scan_chains.txt w]
fcopy $source $target
close $source
close $target

# routed design checks
drt::check_drc -output_file $out_dir/drc.rpt
check_antennas -report_file $out_dir/antenna.rpt
check_placement -verbose

# timing on extracted wires
source $flow_dir/scenes.tcl
extract_wires $out_dir/$design_top.spef
source $flow_dir/summary.tcl

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# core from utilization, counting cells with their scan twins and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master] / $dbu / $dbu}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master] / $dbu / $dbu}]
  }
}
set scan_area [scan_growth $block]
set core_side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $core_utilization) * $dbu}]
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]

# die from the longest pad row or from the core and its ring
proc supply_pad {name} {
  return [regexp {^(io)?v(dd|ss)_} $name]
}

proc pad_gaps {names} {
  set gaps {}
  set previous ""
  foreach name [concat $names [list ""]] {
    if {($previous ne "" && [supply_pad $previous]) || ($name ne "" && [supply_pad $name])} {
      lappend gaps $::supply_pad_gap
    } else {
      lappend gaps 0
    }
    set previous $name
  }
  return $gaps
}

set pad_reach [expr {$pad_inset + $pad_height}]
set row_need 0
foreach side {north east south west} {
  set need [expr {[llength $pad_side($side)] * $pad_width + [tcl::mathop::+ {*}[pad_gaps $pad_side($side)]]}]
  set row_need [expr {max($row_need, $need)}]
}
set die_for_pads [expr {int(ceil(($row_need + 2 * $pad_reach) / 10.0)) * 10}]
set die_for_core [expr {int(ceil((max($core_width, $core_height) / $dbu + 2 * ($pad_reach + $core_ring_space)) / 10.0)) * 10}]
set die [expr {max($die_for_pads, $die_for_core)}]

set core_x [expr {(($die * $dbu - $core_width) / 2) / $site_width * $site_width}]
set core_y [expr {(($die * $dbu - $core_height) / 2) / $row_height * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
  -core_area [list [expr {double($core_x) / $dbu}] [expr {double($core_y) / $dbu}] \
    [expr {double($core_x + $core_width) / $dbu}] [expr {double($core_y + $core_height) / $dbu}]]

# tracks on the cell pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_ioSite -offset $pad_inset
set row_length [expr {$die - 2 * $pad_reach}]
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set names $pad_side($side)
  set gaps [pad_gaps $names]
  set spare [expr {$row_length - [llength $names] * $pad_width - [tcl::mathop::+ {*}$gaps]}]
  set share [expr {$spare / ([llength $names] + 1)}]
  set position [expr {$pad_reach + ($spare - $share * ([llength $names] + 1)) / 2}]
  foreach name $names gap [lrange $gaps 0 end-1] {
    incr position [expr {$gap + $share}]
    place_pad -row $row -location $position u_pad_$name
    incr position $pad_width
  }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads stand 5 um out from each pad's outer tab, inside the 140 um kept to the die edge, so
# that each opening clears the pad cell's Activ by 13.1 um against the kit's recommended 11.2 um.
place_bondpad -bond $bond_pad_master u_pad_* \
  -offset [list [expr {($pad_width - $bond_pad_size) / 2.0}] [expr {-$bond_pad_size - $bond_pad_gap}]]
remove_io_rows

proc bond_pad_of {block pad} {
  set gap [expr {$::bond_pad_gap * [$block getDbUnitsPerMicron]}]
  set box [$pad getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bond_pad_master} {
      continue
    }
    set bond [$inst getBBox]
    if {[$bond xMin] <= [$box xMax] + $gap && [$bond xMax] >= [$box xMin] - $gap
        && [$bond yMin] <= [$box yMax] + $gap && [$bond yMax] >= [$box yMin] - $gap} {
      return $inst
    }
  }
  error "pad [$pad getName] has no bond pad"
}

# tab of a pad cell: its TopMetal2 pin shape along the cell's outer edge, in die coordinates
proc pad_tab {pad} {
  set width [expr {$::bond_pad_size * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set transform [$pad getTransform]
  foreach mterm [[$pad getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0 && [$rect dx] == $width} {
          $transform apply $rect
          return $rect
        }
      }
    }
  }
  error "pad [$pad getName] has no tab on its outer edge"
}

# Each bond pad is on the net of its pad cell's tab, and each port's terminal sits on its bond pad.
# The port nets are special, so that neither repair nor the router touches them: the bridges
# below are their only wires.
# Signals stay on Metal1 to Metal5, so a port's pin is a small Metal5 square at the bond pad's
# centre. A pin over the whole pad is extracted against the pad's own obstructions above and
# below it, 1.6 pF that the pad's joined metal stack does not have.
set supply_of_pad {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set half_pin [expr {$port_pin_size * $dbu / 2}]
foreach pad [$block getInsts] {
  if {![string match u_pad_* [$pad getName]] || ![[$pad getMaster] isPad]} {
    continue
  }
  set bond [bond_pad_of $block $pad]
  set bond_pin [$bond findITerm pad]
  set master [[$pad getMaster] getName]
  if {[dict exists $supply_of_pad $master]} {
    $bond_pin connect [$block findNet [dict get $supply_of_pad $master]]
    continue
  }
  set net [[$pad findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "pad [$pad getName] has no port net on its pad pin"
  }
  $bond_pin connect $net
  set bterm [lindex [$net getBTerms] 0]
  $net setSpecial
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [expr {$x - $half_pin}] [expr {$y - $half_pin}] [expr {$x + $half_pin}] [expr {$y + $half_pin}]
  $bpin setPlacementStatus FIRM
}

# each supply net's terminal, with one pin on each of its bond pads on TopMetal2
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
dict for {master net_name} $supply_of_pad {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne $master} {
      continue
    }
    set bond [[bond_pad_of $block $pad] getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]
    $bpin setPlacementStatus FIRM
  }
}

# pads the plan does not list
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "pad [$inst getName] has no place in the ring"
  }
}

# macro rows
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set halo [expr {$macro_halo * $dbu}]

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*\[./\]$name\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro for $name"
}

set row_heights {}
dict for {row spec} $macro_rows {
  set height 0
  foreach entry [lrange $spec 1 end] {
    set height [expr {max($height, [[[find_macro $block [lindex $entry 0]] getMaster] getHeight])}]
  }
  dict set row_heights $row $height
}
set unit_area [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]([^./]+)[./]} [$inst getName] -> unit] && [[$inst getMaster] isCore]} {
    dict incr unit_area $unit [expr {round([master_area [$inst getMaster]] / $dbu / $dbu)}]
  }
}
set channel_area [dict create]
dict for {channel units} $channel_units {
  dict set channel_area $channel 0
  foreach unit $units {
    if {![dict exists $unit_area $unit]} {
      error "no cells of unit $unit for the $channel channel"
    }
    dict incr channel_area $channel [dict get $unit_area $unit]
  }
}
set total_area [tcl::mathop::+ {*}[dict values $channel_area]]

set north_y [expr {$core_uy - $north_row_inset * $dbu - [dict get $row_heights north]}]
set free [expr {$north_y - $core_ly - [dict get $row_heights south] \
  - [dict get $row_heights row2] - [dict get $row_heights row3] - 6 * $halo}]
foreach channel {north middle south} {
  set channel_height($channel) [expr {2 * $halo + $free * [dict get $channel_area $channel] / $total_area}]
}
set row2_y [expr {$north_y - $channel_height(north) - [dict get $row_heights row2]}]
set row3_y [expr {$row2_y - $channel_height(middle) - [dict get $row_heights row3]}]
set row_y [dict create north $north_y row2 $row2_y row3 $row3_y south $core_ly]

dict for {row spec} $macro_rows {
  set orient [lindex $spec 0]
  set y [expr {$core_ly + int(([dict get $row_y $row] - $core_ly) / $row_height) * $row_height}]
  foreach entry [lrange $spec 1 end] {
    lassign $entry name place
    set inst [find_macro $block $name]
    set width [[$inst getMaster] getWidth]
    switch $place {
      west {set x $core_lx}
      east {set x [expr {$core_ux - $width}]}
      default {set x [expr {$core_lx + $place * ($core_ux - $core_lx) - $width / 2}]}
    }
    set x [expr {$core_lx + int(($x - $core_lx) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops, ahead of the grid
set swapped [scan_swap $block]

# host output registers in the strip above the north row, each under its pad
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $core_uy} {
    set host_row $row
  }
}
foreach name $pad_side(north) {
  if {[[[$block findInst u_pad_$name] getMaster] getType] ne "PAD_OUTPUT"} {
    continue
  }
  set register [pad_register $block $name]
  if {$register eq "NULL"} {
    error "output $name has no register behind its pad"
  }
  set pad [[$block findInst u_pad_$name] getBBox]
  set x [expr {([$pad xMin] + [$pad xMax] - [[$register getMaster] getWidth]) / 2}]
  set x [expr {min(max($x, $core_lx), $core_ux - [[$register getMaster] getWidth])}]
  set x [expr {$core_lx + ($x - $core_lx) / $site_width * $site_width}]
  $register setOrient [$host_row getOrient]
  $register setLocation $x [[$host_row getBBox] yMin]
  $register setPlacementStatus FIRM
}

source $flow_dir/pdn.tcl

# reports
set out_dir $build_dir/floorplan
file mkdir $out_dir
set std_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set std_area [expr {$std_area + [master_area [$inst getMaster]] / $dbu / $dbu}]
  }
}
set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly) / $dbu / $dbu}]
set summary [join [list \
  [format "die %.0f um square, core %.2f x %.2f um" $die \
    [expr {double($core_ux - $core_lx) / $dbu}] [expr {double($core_uy - $core_ly) / $dbu}]] \
  [format "cells %.0f um2 before scan, scan growth %.0f um2 (%d cells swapped), macros %.0f um2" \
    $cell_area $scan_area $swapped $macro_area] \
  [format "utilization %.2f %%" [expr {100 * ($std_area + $macro_area) / $core_area}]]] \n]
foreach channel {north middle south} {
  append summary [format "\n%s channel %.0f um high for %d um2 of cells" $channel \
    [expr {$channel_height($channel) / $dbu}] [dict get $channel_area $channel]]
}
set report [open $out_dir/floorplan.rpt w]
puts $report $summary
close $report
puts $summary

# Each bridge fills the gap between a bond pad and its tab at the tab's full width. Metal2 is left
# out, because the technology LEF limits it to 30 um of width and a bridge joined to the bond
# pad's Metal2 would break that. Signal bridges stop at Metal5, the top layer for signal wires,
# and the bond pad's and the pad cell's own vias join the layers above. The bridges come after
# the power grid, since the pad straps take a tall supply shape beside a pad for the core ring.
set tech [[ord::get_db] getTech]
foreach pad [$block getInsts] {
  if {![string match u_pad_* [$pad getName]] || ![[$pad getMaster] isPad]} {
    continue
  }
  set bond [[bond_pad_of $block $pad] getBBox]
  set cell [$pad getBBox]
  set tab [pad_tab $pad]
  if {[$bond yMax] < [$cell yMin]} {
    set bridge [list [$tab xMin] [$bond yMax] [$tab xMax] [$cell yMin]]
  } elseif {[$bond yMin] > [$cell yMax]} {
    set bridge [list [$tab xMin] [$cell yMax] [$tab xMax] [$bond yMin]]
  } elseif {[$bond xMax] < [$cell xMin]} {
    set bridge [list [$bond xMax] [$tab yMin] [$cell xMin] [$tab yMax]]
  } else {
    set bridge [list [$cell xMax] [$tab yMin] [$bond xMin] [$tab yMax]]
  }
  set net [[[bond_pad_of $block $pad] findITerm pad] getNet]
  set layers [expr {[$net getSigType] in {POWER GROUND} ? $supply_bridge_layers : $signal_bridge_layers}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach name $layers {
    odb::dbSBox_create $wire [$tech findLayer $name] {*}$bridge IOWIRE
  }
}

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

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

# core from utilization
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

# bond pads, abutting each pad's outer tab inside the 140 um kept to the die edge
place_bondpad -bond $bond_pad_master u_pad_* -offset [list [expr {($pad_width - $bond_pad_size) / 2.0}] -$bond_pad_size]
remove_io_rows

proc bond_pad_of {block pad} {
  set box [$pad getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bond_pad_master} {
      continue
    }
    set bond [$inst getBBox]
    if {[$bond xMin] <= [$box xMax] && [$bond xMax] >= [$box xMin] && [$bond yMin] <= [$box yMax] && [$bond yMax] >= [$box yMin]} {
      return $inst
    }
  }
  error "pad [$pad getName] has no bond pad"
}

# each bond pad on the net of the pad tab it abuts, and the chip's terminals on the bond pads
set supply_of_pad {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set bond_pins {}
foreach pad [$block getInsts] {
  if {![string match u_pad_* [$pad getName]] || ![[$pad getMaster] isPad]} {
    continue
  }
  set bond [bond_pad_of $block $pad]
  set bond_pin [$bond findITerm pad]
  set master [[$pad getMaster] getName]
  if {[dict exists $supply_of_pad $master]} {
    $bond_pin connect [$block findNet [dict get $supply_of_pad $master]]
  } else {
    set net [[$pad findITerm pad] getNet]
    if {$net eq "NULL"} {
      error "pad [$pad getName] has no net on its pad pin"
    }
    $bond_pin connect $net
    lappend bond_pins [$bond getName]/pad
  }
}
place_io_terminals [get_pins $bond_pins]

# Signals stay on Metal1 to Metal5, so each port pin moves from the bond pad's TopMetal2 shape
# to its Metal5 shape. The pin is a small square at the bond pad's centre, because a pin over the
# whole pad is extracted against the pad's own obstructions above and below it, 1.6 pF that the
# pad's joined metal stack does not have.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set half_pin [expr {$port_pin_size * $dbu / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [expr {$x - $half_pin}] [expr {$y - $half_pin}] [expr {$x + $half_pin}] [expr {$y + $half_pin}]
    $bpin setPlacementStatus $status
  }
}

# The terminal placement gives each supply net a terminal too, with one pin on each of its
# bond pads on TopMetal2.
dict for {master net_name} $supply_of_pad {
  set bterm [$block findBTerm $net_name]
  set pads 0
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] eq $master} {
      incr pads
    }
  }
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != $pads} {
    error "supply $net_name has no terminal on each of its $pads bond pads"
  }
  $bterm setIoType INOUT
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

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

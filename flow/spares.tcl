set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$macro_halo * $dbu}]
if {![info exists spare_record]} {
  set spare_record $::env(BUILD)/place/spares.txt
}

# logic cells
# Clock tree cells are the buffers and inverters that drive a clock net. Clock gates and clock
# muxes drive clock nets too, and they are counted as logic.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [regexp {^sg13g2_(tie|fill_|decap_)} $name] || $name eq $antenna_cell} {
    continue
  }
  set tree 0
  if {[regexp {^sg13g2_(buf|inv)_} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set tree 1
      }
    }
  }
  if {!$tree} {
    incr logic_cells
  }
}
puts "spares: $logic_cells logic cells in [$block getName]"

# group contents
# Every group holds a register with its enable (a reset flop and a mux) and the gates around it.
# Extra cells are added in turn until the groups together, tie cells included, come nearest the
# share of the logic cells. A tie cell drives at most eight pins, the fanout limit of Liberty and
# of the constraints, so a group has two or more.
# The flop's RESET_B is tied low with its other inputs. It is then held in reset, so its outputs
# are a known 0 from power-up, and the group needs no tie-high cell.
set spare_reach 200
set spare_share 0.01
set spare_base {sg13g2_dfrbp_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2}
set spare_extra {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_dfrbp_1}
set spare_tie sg13g2_tielo
set tie_fanout 8

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# The procs reach the script's variables with upvar, as a stage may source this file inside a
# proc of its own.
proc tie_count {masters} {
  upvar 1 tie_fanout fanout
  set pins 0
  foreach name $masters {
    incr pins [llength [input_pins [[ord::get_db] findMaster $name]]]
  }
  return [expr {($pins + $fanout - 1) / $fanout}]
}

# grid over the core
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set tile_reach [expr {sqrt(2) * $spare_reach * $dbu}]
set columns [expr {int(ceil($core_width / $tile_reach))}]
set grid_rows [expr {int(ceil($core_height / $tile_reach))}]
set tile_width [expr {double($core_width) / $columns}]
set tile_height [expr {double($core_height) / $grid_rows}]

# keep-outs: macros with their halos, and placement blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# sample points of the standard-cell area, 5 um apart along the middle of each row
set rows {}
foreach row [$block getRows] {
  if {[[$row getSite] getClass] ne "PAD"} {
    lappend rows $row
  }
}

set samples {}
set step [expr {5 * $dbu}]
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}

# group centres
# A tile's centre is the middle of its free sample points, moved to the nearest of them where it
# falls on a macro. A tile that holds no standard cells gets no group.
set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row * $tile_height}]
    set inside {}
    foreach point $samples {
      lassign $point x y
      if {$x >= $x0 && $x < $x0 + $tile_width && $y >= $y0 && $y < $y0 + $tile_height} {
        lappend inside $point
      }
    }
    if {[llength $inside] == 0} {
      continue
    }
    set xs [lsort -integer [lmap point $inside {lindex $point 0}]]
    set ys [lsort -integer [lmap point $inside {lindex $point 1}]]
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set best ""
    foreach point $inside {
      lassign $point x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set centre $point
      }
    }
    lappend groups [list "spare_c${column}r$row" {*}$centre]
  }
}

# Each group then moves, in a few rounds, to the free point whose farthest sample among those
# nearest to the group is closest. A tile cut by a macro would otherwise leave the far side of
# the macro's channel beyond the reach.
proc nearest_group {x y} {
  upvar 1 groups groups
  set best ""
  set index 0
  foreach group $groups {
    set distance [expr {hypot($x - [lindex $group 1], $y - [lindex $group 2])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $index
    }
    incr index
  }
  return [list $found $best]
}

proc hull {points} {
  set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
  if {[llength $points] < 3} {
    return $points
  }
  set edge {}
  foreach pass {lower upper} {
    set chain {}
    foreach point $points {
      while {[llength $chain] >= 2} {
        lassign [lindex $chain end-1] ax ay
        lassign [lindex $chain end] bx by
        lassign $point px py
        if {($bx - $ax) * double($py - $ay) - ($by - $ay) * double($px - $ax) > 0} {
          break
        }
        set chain [lrange $chain 0 end-1]
      }
      lappend chain $point
    }
    lappend edge {*}[lrange $chain 0 end-1]
    set points [lreverse $points]
  }
  return $edge
}

for {set round 0} {$round < 4} {incr round} {
  set members [dict create]
  foreach point $samples {
    dict lappend members [lindex [nearest_group {*}$point] 0] $point
  }
  dict for {index points} $members {
    set edge [hull $points]
    set best ""
    foreach candidate $points {
      lassign $candidate cx cy
      set reach 0.0
      foreach point $edge {
        set reach [expr {max($reach, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
      }
      if {$best eq "" || $reach < $best} {
        set best $reach
        set centre $candidate
      }
    }
    lset groups $index [list [lindex $groups $index 0] {*}$centre]
  }
}

# cells for each group, sized from the logic count
proc group_size {masters} {
  upvar 1 tie_fanout tie_fanout
  return [expr {[llength $masters] + [tie_count $masters]}]
}

set target [expr {$spare_share * $logic_cells / [llength $groups]}]
set masters $spare_base
foreach extra [concat $spare_extra $spare_extra] {
  set more [concat $masters [list $extra]]
  if {abs([group_size $more] - $target) >= abs([group_size $masters] - $target)} {
    break
  }
  set masters $more
}
set ties [tie_count $masters]

# places before the spares
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# free sites
# Every placed instance and keep-out marks the rows it covers. What is left of each row, cut to
# its site grid, is a gap that a spare can take.
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_levels [expr {([$core yMax] - $row_base) / $row_height + 1}]
set spans [dict create]
set covers $keepouts
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Signal wires and vias on the first metal are kept out too, with the layer's spacing around them.
# A spare there would short to a routed net that the ECO has no reason to touch.
set metal1 [[[ord::get_db] getTech] findRoutingLayer 1]
set clearance [$metal1 getSpacing]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer eq $metal1} {
      lappend covers [list [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
        [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]]
    }
  }
}

foreach cover $covers {
  lassign $cover x0 y0 x1 y1
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {min($row_levels, ($y1 - $row_base + $row_height - 1) / $row_height - 1)}]
  for {set level $first} {$level <= $last} {incr level} {
    dict lappend spans [expr {$row_base + $level * $row_height}] [list $x0 $x1]
  }
}

set gap_count 0
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set origin [lindex [$row getOrigin] 0]
  set pitch [$row getSpacing]
  set start [$box xMin]
  set used_spans [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
  foreach span [concat $used_spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span x0 x1
    set left [expr {$origin + ($start - $origin + $pitch - 1) / $pitch * $pitch}]
    set right [expr {$origin + (min($x0, [$box xMax]) - $origin) / $pitch * $pitch}]
    if {$right > $left} {
      set gap($gap_count) [list $y [$row getOrient] $left $right]
      incr gap_count
    }
    set start [expr {max($start, $x1)}]
  }
}
set site_pitch $pitch

# placement
# Each cell takes the free place nearest its group's centre, measured along the wires, so a group
# stays compact. The cells are placed widest first, and each tie cell last, at the middle of the
# pins that it drives, to keep its net short.
proc nearest_place {ids width x y} {
  upvar 1 gap gap site_pitch pitch row_height height
  set best ""
  foreach id $ids {
    lassign $gap($id) row_y orient left right
    if {$right - $left < $width} {
      continue
    }
    set place [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set place [expr {$left + ($place - $left) / $pitch * $pitch}]
    set cost [expr {abs($place + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $id $place]
    }
  }
  return $best
}

# gaps within a window around a point
proc gaps_near {x y window} {
  upvar 1 gap gap
  set ids {}
  foreach id [array names gap] {
    lassign $gap($id) row_y orient left right
    if {abs($row_y - $y) <= $window && $right >= $x - $window && $left <= $x + $window} {
      lappend ids $id
    }
  }
  return $ids
}

set db [ord::get_db]
set spares {}
set record_groups {}
foreach group $groups {
  lassign $group group_name gx gy

  # instances and tie nets
  set kinds [dict create]
  set cells {}
  foreach master_name [concat $masters [lrepeat $ties $spare_tie]] {
    set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} $master_name ""] ""]
    set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group_name}_${kind}_$index]
    if {$inst eq "NULL"} {
      error "spares: cannot create ${group_name}_${kind}_$index"
    }
    lappend cells $inst
  }
  set tie_nets {}
  foreach tie [lrange $cells end-[expr {$ties - 1}] end] {
    set net [odb::dbNet_create $block ${group_name}_tie_[llength $tie_nets]]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set loads 0
  foreach inst [lrange $cells 0 end-$ties] {
    foreach pin [input_pins [$inst getMaster]] {
      [$inst findITerm $pin] connect [lindex $tie_nets [expr {$loads / $tie_fanout}]]
      incr loads
    }
  }

  set window [expr {60 * $dbu}]
  set nearby [gaps_near $gx $gy $window]
  set by_width [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} \
    [lrange $cells 0 end-$ties]]
  foreach inst [concat $by_width [lrange $cells end-[expr {$ties - 1}] end]] {
    set width [[$inst getMaster] getWidth]
    set x $gx
    set y $gy
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [[[$inst findITerm L_LO] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x [expr {$load_x + [[[$iterm getInst] getMaster] getWidth] / 2}]
        incr sum_y [expr {$load_y + $row_height / 2}]
        incr count
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    }
    while {[set best [nearest_place $nearby $width $x $y]] eq ""} {
      if {$window > $spare_reach * $dbu} {
        error "spares: no free place for [$inst getName] within $spare_reach um of its group"
      }
      set window [expr {2 * $window}]
      set nearby [gaps_near $gx $gy $window]
    }
    lassign $best cost id place
    lassign $gap($id) row_y orient left right
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    set gap($id) [list $row_y $orient $left $place]
    set gap($gap_count) [list $row_y $orient [expr {$place + $width}] $right]
    lappend nearby $gap_count
    incr gap_count
  }
  lappend record_groups [list $group_name $gx $gy $cells]
  lappend spares {*}$cells
}

# supplies, and the cells that repairs must leave alone
# Flops stay off the dont_touch list, because the tree builder stops on a dont_touch flop.
global_connect
set held {}
foreach inst $spares {
  foreach pin {VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $pin} {
      error "spares: [$inst getName] $pin is not on the $pin net"
    }
  }
  if {![[$inst getMaster] isSequential]} {
    lappend held [$inst getName]
  }
}
set_dont_touch $held

# nothing else moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_before($name)]
      && $placed_before($name) ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "spares: $name moved from $placed_before($name)"
    incr moved
  }
}
if {$moved > 0 || [array size placed_before] + [llength $spares] != [llength [$block getInsts]]} {
  error "spares: $moved instances moved, [array size placed_before] before and [llength [$block getInsts]] after"
}
check_placement -verbose

# coverage
set farthest 0.0
foreach point $samples {
  set farthest [expr {max($farthest, [lindex [nearest_group {*}$point] 1])}]
}

# record
file mkdir [file dirname $spare_record]
set out [open $spare_record w]
puts $out "# Spare cells of [$block getName], by group: group NAME X Y (its centre, um), then one line"
puts $out "# per cell: cell INSTANCE MASTER X Y ORIENT, the cell's lower left corner in um."
puts $out "# Every input is on the group's tie nets (NAME_tie_N), and every output is open. All cells"
puts $out "# but the flops are dont_touch, which a change must lift before it connects them."
foreach entry $record_groups {
  lassign $entry group_name gx gy cells
  puts $out [format "group %s %.2f %.2f" $group_name [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts $out [format "  cell %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  puts $out "end"
}
close $out

puts [format "spares: %d groups of %d cells (%d tie), %d cells, %.2f %% of %d logic cells, farthest point of the rows %.0f um from a group" \
  [llength $groups] [expr {[llength $masters] + $ties}] $ties [llength $spares] \
  [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells [expr {$farthest / $dbu}]]

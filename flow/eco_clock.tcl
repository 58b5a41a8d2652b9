# Clock taps for the new registers. The leaves of the tree are full at its fanout limit, and a
# gate or buffer hung below a leaf would put its registers half a nanosecond or more late. Each
# group of up to eight new registers therefore gets a new leaf buffer, driven from the net that
# feeds the nearest existing leaf with a free pin, so that it sits at that leaf's level.

proc bisect {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  # halves in multiples of the group size, so that no group is left short
  set groups_left [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {($groups_left / 2) * $size}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect [lrange $sorted $half end] $size]]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# leaf buffers of the core clock's quadrant branches, with the net that drives each
set core_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {_clock_branch_(nw|ne|sw|se)$} [$inst getName]]} {
    continue
  }
  # leaves that drive flops alone, at the tree's last level; clock gates lie a level higher
  set output [[$inst findITerm X] getNet]
  set registers 0
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers > 0 && $others == 0} {
    lappend core_leaves $inst
  }
}

# the registers' mean arrival, on release 1.3's extracted wires
set branch_nets {}
foreach quadrant {nw ne sw se} {
  lappend branch_nets [$block findNet clock_branch_$quadrant]
}
set clock_mean [lindex [arrival_spread $branch_nets slow] 2]
set clock_tap_reach 300
puts [format "eco: core_clk registers' mean arrival %.3f ns" $clock_mean]

set taps {}
set group_index 0
foreach group [bisect $new_registers $clock_cluster_size] {
  if {[llength $group] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set group_x [expr {$sum_x / [llength $group]}]
  set group_y [expr {$sum_y / [llength $group]}]

  # Of the near leaves whose feeding net has room for one more buffer, the one whose registers'
  # arrival lies closest to the mean of the core clock's registers. A leaf that also feeds other
  # buffers sits higher in the tree, and a new leaf beside it would come early.
  set ranked {}
  foreach leaf $core_leaves {
    lassign [centre $leaf] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance <= $clock_tap_reach * $dbu} {
      lappend ranked [list $distance $leaf]
    }
  }
  set chosen NULL
  set best_gap ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set leaf [lindex $entry 1]
    set feed [[$leaf findITerm A] getNet]
    if {[sink_count $feed] >= $clock_cluster_size} {
      continue
    }
    set arrival [lindex [arrival_spread [list [[$leaf findITerm X] getNet]] slow] 2]
    set arrival_gap [expr {abs($arrival - $clock_mean)}]
    if {$best_gap eq "" || $arrival_gap < $best_gap} {
      set chosen $leaf
      set best_gap $arrival_gap
      set chosen_arrival $arrival
    }
  }
  if {$chosen eq "NULL"} {
    error "eco: no clock leaf with a free pin for group $group_index"
  }
  set feed [[$chosen findITerm A] getNet]

  set name eco_clock_leaf_$group_index
  set buffer [odb::dbInst_create $block [$chosen getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  foreach inst $group {
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation $group_x $group_y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  touch $feed
  touch $net
  lappend taps [list $name [$chosen getName] [$feed getName] [llength $group] \
    [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}] $chosen_arrival]
  incr group_index
}

set report [open $out_dir/clock_taps.rpt w]
puts $report "# new leaf buffer, existing leaf beside it, feeding net, registers, x and y in um,"
puts $report "# arrival at that leaf's registers in ns (slow corner, release 1.3's wires)"
puts $report [format "# mean arrival of the core clock's registers %.3f ns" $clock_mean]
foreach tap $taps {
  puts $report [format "%s %s %s %d %.1f %.1f %.3f" {*}$tap]
}
close $report
puts "eco: [llength $taps] clock leaves for [llength $new_registers] new registers"

set start_db $::env(BUILD)/place/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $build_dir/cts
file mkdir $out_dir

read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# branches that the scan stitch assumed
set plain [dict create]
foreach inst [$block getInsts] {
  dict set plain [plain_name [$inst getName]] $inst
}
set chain_file [open $build_dir/place/scan_chains.txt]
set last ""
while {[gets $chain_file line] >= 0} {
  lassign $line kind name branch
  if {$kind eq "flop"} {
    set last $branch
  } elseif {$kind ne "lockup"} {
    continue
  }
  # a lockup latch holds the data of the flop before it, so it takes that flop's branch
  set branch_of([dict get $plain $name]) $last
}
close $chain_file

proc core_branch {inst} {
  if {[info exists ::branch_of($inst)]} {
    lassign [split $::branch_of($inst) /] clock branch
    if {$clock eq $::scan_core_clock} {
      return $branch
    }
  }
  return ""
}

# tap at the centre of the core clock registers
set sum_x 0
set sum_y 0
set count 0
foreach inst [array names branch_of] {
  if {[core_branch $inst] ne ""} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set tap_x [expr {$sum_x / $count}]
set tap_y [expr {$sum_y / $count}]

proc quadrant {x y} {
  return "[expr {$y < $::tap_y ? "s" : "n"}][expr {$x < $::tap_x ? "w" : "e"}]"
}

# clock muxes to the centre of their local trees
set muxes {}
foreach inst [$block getInsts] {
  if {[clock_mux $inst]} {
    lappend muxes $inst
  }
}
foreach inst $muxes {
  set net [[$inst findITerm X] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}

# sinks of the pad net by branch
set root [pad_net $block $scan_core_clock p2c]
set gate_masters [dict values $scan_gate_map]
set sinks [dict create]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set branch [core_branch $inst]
  if {[clock_mux $inst]} {
    # The muxes get a branch of their own. The scan chains already treat the RMII and TCK
    # registers behind them as branches apart, with lockup latches at every crossing.
    set branch test
  } elseif {$branch eq "" && [lsearch -exact $gate_masters [[$inst getMaster] getName]] >= 0} {
    # a clock gate joins the branch of most of its registers
    set votes [dict create]
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      set load_branch [core_branch [$load getInst]]
      if {$load_branch ne ""} {
        dict incr votes $load_branch
      }
    }
    set most 0
    dict for {name number} $votes {
      if {$number > $most} {
        set branch $name
        set most $number
      }
    }
  }
  if {$branch eq ""} {
    set branch [quadrant {*}[centre $inst]]
  }
  dict lappend sinks $branch $iterm
}

# branch roots at the tap
set tap_net [odb::dbNet_create $block clock_tap]
$tap_net setSigType CLOCK
set trunk_cells {}
set branch_nets {}
foreach branch $clock_branches {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_trunk_cell] clock_branch_buffer_$branch]
  set net [odb::dbNet_create $block clock_branch_$branch]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $net
  foreach iterm [dict get $sinks $branch] {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  lappend trunk_cells $buffer
  lappend branch_nets $net
}

# trunk from the pad to the tap
set core [$block getCoreArea]
set pad_box [[[$block findInst u_pad_$scan_core_clock] findITerm p2c] getBBox]
set start_x [expr {max([$pad_box xMin], [$core xMin])}]
set start_y [expr {max([$pad_box yMin], [$core yMin])}]
set length [expr {abs($tap_x - $start_x) + abs($tap_y - $start_y)}]
set stages [expr {int(ceil(double($length) / ($clock_trunk_step * $dbu)))}]
set trunk_nets [list $root]
set net $root
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {$start_x + ($tap_x - $start_x) * $stage / $stages}]
  set y [expr {$start_y + ($tap_y - $start_y) * $stage / $stages}]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_trunk_cell] clock_trunk_buffer_$stage]
  [$buffer findITerm A] connect $net
  if {$stage == $stages} {
    set net $tap_net
  } else {
    set net [odb::dbNet_create $block clock_trunk_$stage]
    $net setSigType CLOCK
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[free_site $block $x $y]
  $buffer setPlacementStatus PLACED
  lappend trunk_cells $buffer
  lappend trunk_nets $net
}
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}

# double width and spacing on the trunk
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees behind the clock gates and the clock muxes
# These go first, so that the branch trees see the insertion delay behind each gate and mux. The
# RMII clock gates hang off the muxes' trees, so their own trees are built in a call ahead of the
# muxes'. Built in one call, the muxes' trees went first and left the gated RMII registers up to
# 0.6 ns late in the test modes, against the ungated registers of the same branch.
set local_nets [lsort -unique [lmap net [clock_nets_below $branch_nets] {$net getName}]]
set mux_nets [lmap inst $muxes {[[$inst findITerm X] getNet] getName}]
set gate_nets {}
foreach name $local_nets {
  if {[lsearch -exact $mux_nets $name] < 0} {
    lappend gate_nets $name
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gate_nets -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $mux_nets -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# trees below the branch roots
clock_tree_synthesis -clk_nets [lmap net $branch_nets {$net getName}] -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# branch balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_branches $block $branch_nets $out_dir/branches_unbalanced.rpt
# The test branch feeds the clock muxes, behind which lie the RMII and TCK registers and the
# RMII clock gates. Core_clk reaches those registers in the test modes only, across lockup
# latches and FIFO crossings, so the test branch is delayed to the core branches where it is
# early but never sets their target.
set core_branch_nets [lsearch -all -inline -not -exact $branch_nets [$block findNet clock_branch_test]]
balance_branches $block $branch_nets $core_branch_nets $clock_branch_tolerance
report_branches $block $branch_nets $out_dir/branches_balanced.rpt
report_cts -out_file $out_dir/cts.rpt
set_dont_touch [lmap cell $trunk_cells {$cell getName}]

# timing with the tree
source $flow_dir/scenes.tcl
estimate_parasitics -placement
report_clock_latency -corner slow -digits 3 > $out_dir/latency.rpt
report_worst_slack -max -digits 3 > $out_dir/before_repair.rpt
report_tns -max -digits 3 >> $out_dir/before_repair.rpt
report_worst_slack -min -digits 3 >> $out_dir/before_repair.rpt

# repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

estimate_parasitics -placement
source $flow_dir/summary.tcl

set start_db $::env(ECO_START)/final/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $build_dir/eco/final
file mkdir $out_dir
set dbu [$block getDbUnitsPerMicron]
# target density of the global placer for the patch's cells, and the setup slack that the
# repairs of the patch aim for
set eco_patch_density 0.7
set eco_setup_margin 0.3

# start cells and places, so that only the patch's cells can move, and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
remove_fillers
source $flow_dir/scenes.tcl
read_spef $::env(ECO_START)/final/caisson_chip.spef
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edits of the patch, with every net whose pins change kept for the router
set touched [dict create]
set created [dict create]
set new_cells {}
set new_registers {}
set clock_siblings [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Names from the netlist keep their brackets escaped in the database, as the reader of the
# netlist stores them, so that the writers of DEF and SPEF treat new and old names alike.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc named_net {name} {
  set name [escaped $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::created $name 1
  }
  return $net
}

proc eco_remove {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc eco_cell {name master} {
  set name [escaped $name]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::new_cells $inst
}

# new registers are scan flops from the start, with the scan enable of their neighbours
proc eco_register {name master} {
  set scan [dict get $::scan_flop_map $master]
  eco_cell $name $scan
  lappend ::new_registers [$::block findInst [escaped $name]]
}

proc eco_connect {name pin net_name} {
  set iterm [[$::block findInst [escaped $name]] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [named_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_like {name pin sibling} {
  set name [escaped $name]
  set other [$::block findInst [escaped $sibling]]
  if {$pin eq "CLK"} {
    dict set ::clock_siblings $name $sibling
    return
  }
  set net [[$other findITerm $pin] getNet]
  [[$::block findInst $name] findITerm $pin] connect $net
  touch $net
  if {$pin eq "RESET_B"} {
    [[$::block findInst $name] findITerm SCE] connect [[$other findITerm SCE] getNet]
  }
}

source $build_dir/eco/patch.tcl

# nets that lost every pin
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# First places: each new cell at the mean of the placed cells on its nets, repeated so that
# cells reached only through other new cells settle between them. Clock, reset and scan enable
# nets are too wide to say where a cell belongs and are left out.
proc neighbours_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced] && ![dict exists $::first_place [$cell getName]]} {
        continue
      }
      if {[dict exists $::first_place [$cell getName]]} {
        lassign [dict get $::first_place [$cell getName]] x y
      } else {
        lassign [centre $cell] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set first_place [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set place [neighbours_mean $inst]
    if {$place ne {}} {
      dict set first_place [$inst getName] $place
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $first_place [$inst getName]]} {
    error "eco: no neighbour places [$inst getName]"
  }
  lassign [dict get $first_place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $new_cells] new cells, [llength $new_registers] new registers"

source $flow_dir/eco_clock.tcl
set spare_record $out_dir/spares.txt
set eco_chain_start $::env(ECO_START)/final/scan_chains.txt
set eco_chain_file $out_dir/scan_chains.txt
set eco_hop_file $out_dir/scan_hops.txt
source $flow_dir/eco_scan.tcl
# A new lockup latch takes the clock of the flop that launches into it. Where that leaf is full,
# it takes a sibling leaf of the same feed, whose arrival is the same to within its load.
proc sink_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [[$inst getMaster] getName] ne $lockup_latch} {
    continue
  }
  set clock [[$inst findITerm GATE_N] getNet]
  if {[sink_pins $clock] <= $clock_cluster_size} {
    continue
  }
  set leaf NULL
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set feed [[$leaf findITerm A] getNet]
  set sibling NULL
  foreach iterm [$feed getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || $other eq $leaf || ![string match clkbuf_* [$other getName]]} {
      continue
    }
    if {[sink_pins [[$other findITerm X] getNet]] < $clock_cluster_size} {
      set sibling $other
      break
    }
  }
  if {$sibling eq "NULL"} {
    error "eco: lockup latch [$inst getName] is on full leaf [$leaf getName], and no sibling leaf has room"
  }
  [$inst findITerm GATE_N] disconnect
  [$inst findITerm GATE_N] connect [[$sibling findITerm X] getNet]
  puts "eco: lockup latch [$inst getName] moved from full leaf [$leaf getName] to [$sibling getName]"
}

# its tables would shadow the names that later scripts use
foreach name {flops fixed branch rising is_new taken lockup_on lockup_cost occupied fill row_segments
  row_base row_height before} {
  unset -nocomplain $name
}

# Legalize with every cell but the given ones locked: first only the patch's cells move into
# the gaps, later only the repairs' buffers.
proc lock_cells_but {movable} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![$inst isFixed] && ![dict exists $movable $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_places $name] 1]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

set patch_cells [dict create]
foreach inst $new_cells {
  dict set patch_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    dict set patch_cells [$inst getName] 1
  }
}
lock_cells_but $patch_cells
# The patch's cells are spread by the global placer among the locked start cells before they are
# legalized. Legalized from their neighbours' mean alone, 226 of them were pushed up to 141 um
# away through the full rows round the time base, and the 32-bit add went into the repairs
# 3.7 ns short; spread first, it went in 1.1 ns short and took 79 repair buffers instead of 138
# and 167 rebuilt cells.
global_placement -incremental -density $eco_patch_density -keep_resize_below_overflow 0
detailed_placement
unlock_cells
write_def $out_dir/before_spares.def

# From here every start cell stays locked until the router is done, since the repairs and the
# antenna repair legalize their own cells and would push neighbours aside. The patch's cells stay
# free, as the repairs size and buffer only cells that are not locked.
set new_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
lock_cells_but $new_names
source $flow_dir/spares.tcl
# the layout with its spare cells, in the same placement states as the one before them
unlock_cells
write_def $out_dir/after_spares.def
lock_cells_but $new_names
set settled [dict create]
foreach inst [$block getInsts] {
  dict set settled [$inst getName] 1
}

# every net whose pins changed, for the router, and the fanout limit of the constraints
set max_fanout 8
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# no pin may have lost its driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driven 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
      set driven 1
    } else {
      incr loads
    }
  }
  if {!$driven && $loads > 0} {
    error "eco: net $name has $loads loads and no driver"
  }
}

# Repairs may size, buffer and delay only the patch's own cells, the nets that it created and the
# nets whose new loads take them over the fanout limit, so that no path of release 1.3 changes
# but where it enters or leaves the patch.
proc hold_start_design {} {
  set held_cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]]} {
      lappend held_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $held_cells]
  set held_nets {}
  set crowded 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::created $name] || [$net isSpecial]} {
      continue
    }
    if {[dict exists $::touched $name] && [$net getSigType] eq "SIGNAL"
        && [llength [$net getITerms]] - 1 > $::max_fanout} {
      incr crowded
      continue
    }
    lappend held_nets $name
  }
  puts "eco: $crowded nets of release 1.3 over the fanout limit with the patch's loads, left to repair"
  set_dont_touch [get_nets $held_nets]
  set ::repair_held_nets $held_nets
}

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $out_dir/before_repair.rpt
report_worst_slack -min -digits 3 >> $out_dir/before_repair.rpt

global_route -start_incremental
hold_start_design
repair_design
# The held wires of the route and the extraction read the patch's paths later than the repairs'
# estimate on global routes: a repair that ended at +0.064 ns left the add's worst path at
# -0.100 ns in the flow's view after the route, and -0.31 ns in the sign-off's at 8.000 ns.
repair_timing -setup -setup_margin $eco_setup_margin
# The TAP's data register takes tdi through the new read path, and in the test modes, where tdi
# is timed against the core clock, its three inputs need about 1.9 ns of hold at the fast corner.
# Buffers alone took 45 for each of them; the kit's delay cells, which release 1.3's flow leaves
# out, are freed for this repair only.
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
set repair_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $settled [$inst getName]]} {
    dict set repair_cells [$inst getName] 1
  }
}
lock_cells_but $repair_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose

# routing of the changed nets, with fill cells back in the rows first. The nets that the repairs
# had to leave alone are free again, since the router leaves antenna violations on a dont_touch
# net: 13 such nets kept theirs in a run without this.
unset_dont_touch [get_nets $repair_held_nets]
filler_placement $filler_cells
global_connect
# The router moves sound wires aside to make way for new ones, and in the first run of this stage
# it rerouted 884 nets of release 1.3 whose pins had not changed. Those nets are held: each net
# with release 1.3's pins, its wire and no non-default rule has its wire taken as special wire,
# which the router routes around but never moves, and its own wire is set aside. After each
# route, the held nets named in a violation are given back their wires and freed, and the router
# goes on, until no violation names a held net. Then every held net gets its own wire back, and
# a last route, with all nets free, mends what is left.
write_db $out_dir/before_route.odb
set held_wires [dict create]
set unchanged_file [open $out_dir/unchanged_nets.txt w]
set shape_itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched $name]
      || ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    continue
  }
  puts $unchanged_file $name
  if {[$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shape_itr $wire
  while {[odb::dbWireShapeItr_next $shape_itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
        [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held_wires $name [list $net $wire $swire]
}
close $unchanged_file
puts "eco: [dict size $held_wires] unchanged nets held in their wires"

proc release_wire {name} {
  lassign [dict get $::held_wires $name] net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  dict unset ::held_wires $name
}

# violations of the routed layout, and the held nets that they name
proc route_violations {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set named [dict create]
  foreach {- sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $::held_wires $name]} {
        dict set named $name 1
      }
    }
  }
  return [list [regexp -all {violation type} $text] [dict keys $named]]
}

set_thread_count $detail_route_threads
set freed 0
for {set round 1} {$round <= 6} {incr round} {
  detailed_route -output_drc $out_dir/drc_route_$round.rpt -verbose 1
  lassign [route_violations $out_dir/drc_held_$round.rpt] violations named
  puts "eco: route $round with [dict size $held_wires] nets held: $violations violations,\
    [llength $named] held nets among them"
  if {$violations == 0 || [llength $named] == 0} {
    break
  }
  foreach name $named {
    release_wire $name
    incr freed
  }
}
foreach name [dict keys $held_wires] {
  release_wire $name
}
lassign [route_violations $out_dir/drc_released.rpt] violations named
puts "eco: $freed held nets freed for violations; $violations violations with every wire back"
if {$violations > 0} {
  detailed_route -output_drc $out_dir/drc_route.rpt -verbose 1
}
check_antennas -report_file $out_dir/antenna.rpt
unlock_cells

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells $filler_cells $out_dir/$design_top.v
drt::check_drc -output_file $out_dir/drc.rpt
extract_wires $out_dir/$design_top.spef
source $flow_dir/summary.tcl

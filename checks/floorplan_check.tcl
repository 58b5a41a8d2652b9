set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stage $::env(STAGE)
foreach file $::env(SETTINGS) {
  source $file
}

set passed 0
set failed 0
proc verdict {ok what} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL $what"
  }
}

# targets of the plan
set planned_pads {
  north {count 21 ports {host_*} supplies {iovdd iovss}}
  west {count 15 ports {core_clk rst_n rmii_a_*} supplies {vdd vdd vss vss iovdd iovdd iovss iovss}}
  east {count 11 ports {rmii_b_*} supplies {vdd vdd vss vss iovdd iovss}}
  south {count 18 ports {spi_* pps tck tms tdi trst_n tdo test_mode scan_en} supplies {vdd vdd vss vss iovdd iovss}}
}
set planned_macros {
  u_stage_a {row north place west orient R0}
  u_stage_b {row north place east orient R0}
  u_sched_a {row row2 place west orient R0}
  u_count_b {row row2 place east orient R0}
  u_count_a {row row3 place west orient MX}
  u_sched_b {row row3 place east orient MX}
  u_history {row south place west_of_centre orient MX}
  u_bufptr {row south place east orient MX}
}
set planned_utilization 0.53
set utilization_band 0.01
set planned_halo 40
set planned_north_inset 60
set planned_chains 8
set planned_balance 0.02
set planned_scan_inputs {rmii_a_crs_dv rmii_a_rxd[0] rmii_a_rxd[1] rmii_a_rx_er
  rmii_b_crs_dv rmii_b_rxd[0] rmii_b_rxd[1] rmii_b_rx_er}
set planned_scan_outputs {host_data[0] host_data[1] host_data[2] host_data[3]
  host_data[4] host_data[5] host_data[6] host_data[7]}
set planned_signal_layers Metal1-Metal5
set planned_sync_first_stage {*[./]stage1*}

proc planned_side {name} {
  if {[regexp {^(io)?v(dd|ss)_([nesw])[0-9]+$} $name -> io kind letter]} {
    return [dict get {n north e east s south w west} $letter]
  }
  dict for {side plan} $::planned_pads {
    foreach pattern [dict get $plan ports] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

# the flow's settings
verdict [expr {abs($core_utilization - $planned_utilization) < 1e-6}] \
  "core utilization setting $core_utilization, planned $planned_utilization"
verdict [expr {$macro_halo == $planned_halo}] "macro halo setting $macro_halo, planned $planned_halo"
verdict [expr {$north_row_inset == $planned_north_inset}] "north row inset setting $north_row_inset"
verdict [expr {$scan_chain_count == $planned_chains}] "scan chain count setting $scan_chain_count"
verdict [expr {$signal_layers eq $planned_signal_layers}] "signal layers setting $signal_layers"
foreach side {north east south west} {
  set names $pad_side($side)
  verdict [expr {[llength $names] == [dict get $planned_pads $side count]}] \
    "pad count setting $side [llength $names], planned [dict get $planned_pads $side count]"
  foreach name $names {
    verdict [expr {[planned_side $name] eq $side}] "pad side setting $name on $side, planned [planned_side $name]"
  }
}
set north $pad_side(north)
set middle [lsearch -exact $north host_clk]
verdict [expr {$middle == [llength $north] / 2}] "host_clk in the middle of the north side"
verdict [expr {[lsort [list [lindex $north [expr {$middle - 1}]] [lindex $north [expr {$middle + 1}]]]] eq {iovdd_n0 iovss_n0}}] \
  "host_clk flanked by the north I/O supply pads"
verdict [expr {[lrange $pad_side(west) 0 1] eq {core_clk rst_n}}] "core_clk and rst_n in the two southmost west slots"
dict for {row spec} $macro_rows {
  foreach entry [lrange $spec 1 end] {
    lassign $entry name place
    set plan [dict get $planned_macros $name]
    verdict [expr {[dict get $plan row] eq $row}] "macro row setting $name in $row"
    verdict [expr {[lindex $spec 0] eq [dict get $plan orient]}] "macro orientation setting $name [lindex $spec 0]"
  }
}

# the design
set_thread_count 4
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/$bond_pad_master.lef
foreach master $sram_masters {
  if {[file exists $platform_lef/$master.lef]} {
    read_lef $platform_lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# driver of a net, looking through the buffers and inverter pairs that repairs may have added
proc source_inst {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [expr {$inverted ? "NULL" : $driver}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc find_cell {block name} {
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

# pads by where they stand
set reach [expr {($pad_inset + $pad_height) * $dbu}]
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$die yMax] - $reach} {
    set side north
    set along [$box xMin]
  } elseif {[$box yMax] <= $reach} {
    set side south
    set along [$box xMin]
  } elseif {[$box xMin] >= [$die xMax] - $reach} {
    set side east
    set along [$box yMin]
  } elseif {[$box xMax] <= $reach} {
    set side west
    set along [$box yMin]
  } else {
    set side none
    set along 0
  }
  set name [string range [$inst getName] 6 end]
  verdict [expr {$side eq [planned_side $name]}] "pad side $name placed $side, planned [planned_side $name]"
  dict lappend pads $side [list $along $name $box]
}
foreach side {north east south west} {
  set row [lsort -integer -index 0 [dict get $pads $side]]
  verdict [expr {[llength $row] == [dict get $planned_pads $side count]}] \
    "pad count $side placed [llength $row], planned [dict get $planned_pads $side count]"
  set supplies {}
  foreach entry $row {
    if {[regexp {^((io)?v(dd|ss))_} [lindex $entry 1] -> kind]} {
      lappend supplies $kind
    }
  }
  verdict [expr {[lsort $supplies] eq [lsort [dict get $planned_pads $side supplies]]}] "supply pads $side: $supplies"
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row [expr {$i - 1}]] before before_name before_box
    lassign [lindex $row $i] after after_name after_box
    if {$side in {north south}} {
      set gap [expr {[$after_box xMin] - [$before_box xMax]}]
    } else {
      set gap [expr {[$after_box yMin] - [$before_box yMax]}]
    }
    if {[regexp {^(io)?v(dd|ss)_} $before_name] || [regexp {^(io)?v(dd|ss)_} $after_name]} {
      verdict [expr {$gap > 0}] "filler between $before_name and $after_name"
    } else {
      verdict [expr {$gap >= 0}] "pads $before_name and $after_name overlap"
    }
  }
}
set north_row [lsort -integer -index 0 [dict get $pads north]]
set north_names {}
foreach entry $north_row {
  lappend north_names [lindex $entry 1]
}
set middle [lsearch -exact $north_names host_clk]
verdict [expr {$middle == [llength $north_names] / 2}] "host_clk placed in the middle of the north side"
set west_names {}
foreach entry [lsort -integer -index 0 [dict get $pads west]] {
  lappend west_names [lindex $entry 1]
}
verdict [expr {[lrange $west_names 0 1] eq {core_clk rst_n}}] "core_clk and rst_n placed southmost on the west side"

# macros: rows, orientation, halos and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name [dict keys $planned_macros] {
      if {[string match "*\[./\]$name\[./\]*" [$inst getName]]} {
        dict set macros $name $inst
      }
    }
  }
}
verdict [expr {[dict size $macros] == [dict size $planned_macros]}] "macros found [dict size $macros] of [dict size $planned_macros]"
set row_height [expr {3.78 * $dbu}]
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
set row_y {}
dict for {name inst} $macros {
  set plan [dict get $planned_macros $name]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient eq [dict get $plan orient]}] "macro $name orientation $orient, planned [dict get $plan orient]"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]
    && [$box yMax] <= [$core yMax]}] "macro $name inside the core"
  verdict [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] "macro $name fixed"
  switch [dict get $plan place] {
    west {verdict [expr {[$box xMin] == [$core xMin]}] "macro $name at the west edge"}
    east {verdict [expr {[$core xMax] - [$box xMax] < 0.48 * $dbu}] "macro $name at the east edge"}
    west_of_centre {verdict [expr {([$box xMin] + [$box xMax]) / 2 < $core_mid}] "macro $name west of centre"}
  }
  set row [dict get $plan row]
  if {$row eq "north"} {
    set inset [expr {[$core yMax] - [$box yMax]}]
    verdict [expr {$inset >= $planned_north_inset * $dbu && $inset < $planned_north_inset * $dbu + $row_height}] \
      "macro $name [expr {$inset / $dbu}] um below the core edge"
  }
  if {$row eq "south"} {
    verdict [expr {[$box yMin] == [$core yMin]}] "macro $name against the south core edge"
  }
  dict lappend row_y $row [$box yMin]
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && [$halo xMin] == $planned_halo * $dbu && [$halo yMin] == $planned_halo * $dbu
    && [$halo xMax] == $planned_halo * $dbu && [$halo yMax] == $planned_halo * $dbu}] "macro $name halo $planned_halo um"
}
dict for {row values} $row_y {
  verdict [expr {[llength [lsort -unique $values]] == 1}] "macros of $row share one row"
}
set heights {}
foreach row {north row2 row3 south} {
  lappend heights [lindex [dict get $row_y $row] 0]
}
verdict [expr {$heights eq [lsort -integer -decreasing $heights]}] "macro rows in order from north to south"

set keepouts {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set margin [expr {$planned_halo * $dbu}]
  lappend keepouts [list $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name lx ly ux uy
      if {![string match "*\[./\]$name\[./\]*" [$inst getName]] && [$box xMin] < $ux && [$box xMax] > $lx
          && [$box yMin] < $uy && [$box yMax] > $ly} {
        verdict 0 "macro [$inst getName] inside the halo of $name"
      }
    }
    continue
  }
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isPlaced]} {
    foreach keepout $keepouts {
      lassign $keepout name lx ly ux uy
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        incr intruders
      }
    }
  }
  set std_area [expr {$std_area + [area $box]}]
}
verdict [expr {$intruders == 0}] "no standard cell in a macro halo ($intruders found)"

# host output registers in the strip above the north row, under their pads
set strip [expr {[lindex [dict get $row_y north] 0] + [[[dict get $macros u_stage_a] getMaster] getHeight] + $planned_halo * $dbu}]
foreach entry $north_row {
  lassign $entry along name pad
  set pad_inst [$block findInst u_pad_$name]
  if {[[$pad_inst getMaster] getType] ne "PAD_OUTPUT"} {
    continue
  }
  set register [source_inst [[$pad_inst findITerm c2p] getNet]]
  if {$register eq "NULL" || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
    verdict 0 "output $name driven by a register"
    continue
  }
  set box [$register getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set under [expr {$centre >= [$pad xMin] && $centre <= [$pad xMax]}]
  set at_end [expr {[$box xMin] == [$core xMin] || [$box xMax] >= [$core xMax] - 0.48 * $dbu}]
  verdict [expr {[$box yMin] >= $strip && ($under || $at_end)}] "register of $name in the host strip under its pad"
}

if {$stage eq "floorplan"} {
  set utilization [expr {($std_area + $macro_area) / [area $core]}]
  verdict [expr {abs($utilization - $planned_utilization) <= $utilization_band}] \
    [format "utilization %.3f, planned %.2f +- %.2f" $utilization $planned_utilization $utilization_band]
  set side [expr {max([$core dx], [$core dy])}]
  verdict [expr {[$die dx] == [$die dy]}] "die square"
  verdict [expr {abs([$core dx] - [$core dy]) <= $row_height}] "core square within a row"
}

# scan chains, held to the placed netlist
if {$stage eq "place"} {
  set chains {}
  set file [open $::env(CHAINS)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    switch [lindex $words 0] {
      chain {
        set current [lindex $words 1]
        dict set chains $current [dict create in [lindex $words 2] out [lindex $words 3] cells {}]
      }
      flop -
      lockup {
        dict with chains $current {
          lappend cells [lrange $words 0 1]
        }
      }
      end {}
      default {
        verdict 0 "scan chain file line not understood: $line"
      }
    }
  }
  close $file
  verdict [expr {[dict size $chains] == $planned_chains}] "scan chains [dict size $chains], planned $planned_chains"
  set lengths {}
  set ins {}
  set outs {}
  dict for {index chain} $chains {
    lappend ins [dict get $chain in]
    lappend outs [dict get $chain out]
    set flops 0
    set previous ""
    set first 1
    foreach element [dict get $chain cells] {
      lassign $element kind name
      set inst [find_cell $block $name]
      if {$inst eq "NULL"} {
        verdict 0 "chain $index element $name not in the design"
        continue
      }
      if {$kind eq "flop"} {
        incr flops
        if {[string match $planned_sync_first_stage $name]} {
          verdict 0 "chain $index passes through synchronizer stage $name"
        }
        set input [[$inst findITerm SCD] getNet]
      } else {
        set input [[$inst findITerm D] getNet]
      }
      if {$first} {
        set pad [$block findInst u_pad_[regsub -all {\[([0-9]+)\]} [dict get $chain in] {_\1}]]
        verdict [expr {$pad ne "NULL" && [source_inst $input] eq $pad}] "chain $index starts at its scan input"
      } elseif {[source_inst $input] ne $previous} {
        verdict 0 "chain $index broken before $name"
      }
      set previous $inst
      set first 0
    }
    set pad [$block findInst u_pad_[regsub -all {\[([0-9]+)\]} [dict get $chain out] {_\1}]]
    verdict [expr {$pad ne "NULL" && [source_inst [[$pad findITerm c2p] getNet]] eq $previous}] \
      "chain $index ends on the register of its scan output"
    lappend lengths $flops
  }
  verdict [expr {[lsort $ins] eq [lsort $planned_scan_inputs]}] "scan inputs $ins"
  verdict [expr {[lsort $outs] eq [lsort $planned_scan_outputs]}] "scan outputs $outs"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest <= $shortest * (1 + $planned_balance)}] "chain balance $shortest to $longest flops"
}

puts "$stage: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

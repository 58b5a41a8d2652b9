proc pad_net {block name pin} {
  set inst [$block findInst u_pad_$name]
  if {$inst eq "NULL"} {
    error "no pad instance u_pad_$name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_$pin]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# register behind an output pad, looking through the buffers and inverter pairs of repairs
proc pad_register {block name} {
  set inst [net_driver [pad_net $block $name c2p]]
  set inverted 0
  while {$inst ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL" || $inverted || ![[$inst getMaster] isSequential]} {
    return NULL
  }
  return $inst
}

proc scan_target {inst} {
  set master [[$inst getMaster] getName]
  foreach map [list $::scan_flop_map $::scan_gate_map] {
    if {[dict exists $map $master]} {
      foreach pattern $::scan_skip {
        if {[string match $pattern [$inst getName]]} {
          return ""
        }
      }
      return [dict get $map $master]
    }
  }
  return ""
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# area that the swap adds, in square microns
proc scan_growth {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [$block getInsts] {
    set target [scan_target $inst]
    if {$target ne ""} {
      set growth [expr {$growth + [master_area [$db findMaster $target]] - [master_area [$inst getMaster]]}]
    }
  }
  return [expr {$growth / $dbu / $dbu}]
}

# replace each flop and clock gate by its scan twin, with the test enable on the scan_en pad
proc scan_swap {block} {
  set db [ord::get_db]
  set enable [pad_net $block $::scan_enable_pad p2c]
  set count 0
  foreach inst [$block getInsts] {
    set target [scan_target $inst]
    if {$target eq ""} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $target] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr count
  }
  return $count
}

# domain by the functional clocks that reach the register, the test clocks of the muxes left out
proc clock_domain {inst} {
  set names {}
  foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
    if {![get_property $clock is_generated]} {
      lappend names [get_name $clock]
    }
  }
  set others [lsearch -all -inline -exact -not [lsort -unique $names] $::scan_core_clock]
  if {[llength $others] > 0} {
    return [lindex $others 0]
  }
  return $::scan_core_clock
}

# a register clocked through an inverter takes the falling edge
proc falling_edge {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match "sg13g2_inv_*" [[$driver getMaster] getName]]}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# cells in shift order: the branch of the scan input first, then branch by branch from south to
# north, each in a serpentine of bands
proc chain_order {cells branch_of first} {
  upvar $branch_of branch
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups [dict create]
  foreach inst $cells {
    dict lappend groups $branch($inst) $inst
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [centre $inst] 1]
    }
    set rank [expr {$key eq $first ? -1 : $sum / [llength $members]}]
    lappend keyed [list $rank $members]
  }
  set order {}
  foreach group [lsort -integer -index 0 $keyed] {
    set rows {}
    foreach inst [lindex $group 1] {
      lassign [centre $inst] x y
      set row [expr {$y / $band}]
      lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# clock domain of the registers that an input pad feeds, a few gates deep
proc pad_domain {block name} {
  set nets [list [pad_net $block $name p2c]]
  set votes [dict create]
  for {set depth 0} {$depth < 4 && [dict size $votes] == 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isPad]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          dict incr votes [clock_domain $inst]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set best $::scan_core_clock
  set most 0
  dict for {domain votes_for} $votes {
    if {$votes_for > $most} {
      set best $domain
      set most $votes_for
    }
  }
  return $best
}

# A gated register is clocked from the top-level branch of its gate, and the stitch takes each
# register's branch from its own quadrant. A core-clock gate whose registers lie in several
# quadrants therefore gets a copy for each further quadrant, and each gate then stands at the
# centre of its registers.
proc split_gates {block mid_x mid_y} {
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [dict values $::scan_gate_map] [[$inst getMaster] getName]] >= 0} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set groups [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        lassign [centre $inst] x y
        set quadrant [expr {$y < $mid_y ? "s" : "n"}][expr {$x < $mid_x ? "w" : "e"}]
        if {[clock_domain $inst] ne $::scan_core_clock} {
          set quadrant local
        }
        dict lappend groups $quadrant $iterm
      }
    }
    set first 1
    dict for {quadrant iterms} $groups {
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$quadrant"]
        foreach pin {GATE SCE CLK} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gate getName]_${quadrant}_clock"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
    }
  }
  puts "clock gates: [llength $gates], $copies copies for registers in further quadrants"
}

# Each chain starts on registers of its scan input's own clock domain, takes an equal slice of the
# other scan cells from west to east, and ends on a host_data output register, so the register's
# own Q is the scan output and no mux enters the output path.
# Top-level branches of the core clock are taken as the host strip and the four quadrants
# around the mean sink, where the trunk will tap the tree.
proc scan_stitch {block chain_file} {
  set db [ord::get_db]
  set scan_masters [dict values $::scan_flop_map]
  set cells {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0
        && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend cells $inst
    }
  }

  set ends {}
  foreach port $::scan_outputs {
    set inst [pad_register $block $port]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] < 0} {
      error "scan output $port is not driven by a scan register"
    }
    lappend ends [list [lindex [centre $inst] 0] $port $inst]
  }
  set ends [lsort -integer -index 0 $ends]

  set host {}
  foreach port $::pad_side(north) {
    if {[[[$block findInst u_pad_$port] getMaster] getType] eq "PAD_OUTPUT"} {
      set inst [pad_register $block $port]
      if {$inst ne "NULL"} {
        lappend host $inst
      }
    }
  }

  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach inst $cells {
    set domain($inst) [clock_domain $inst]
    if {$domain($inst) eq $::scan_core_clock} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  set mid_x [expr {$sum_x / $sinks}]
  set mid_y [expr {$sum_y / $sinks}]
  split_gates $block $mid_x $mid_y
  foreach inst $cells {
    if {$domain($inst) ne $::scan_core_clock} {
      set branch($inst) $domain($inst)
    } elseif {[lsearch -exact $host $inst] >= 0} {
      set branch($inst) "$::scan_core_clock host"
    } else {
      lassign [centre $inst] x y
      set branch($inst) "$::scan_core_clock [expr {$y < $mid_y ? "s" : "n"}][expr {$x < $mid_x ? "w" : "e"}]"
    }
  }

  set end_insts {}
  foreach end $ends {
    lappend end_insts [lindex $end 2]
  }
  set count $::scan_chain_count
  set total [llength $cells]
  set inputs [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first($chain) [pad_domain $block [lindex $::scan_inputs $chain]]
    set leading($chain) {}
    if {$first($chain) ne $::scan_core_clock} {
      dict lappend inputs $first($chain) $chain
    }
  }

  set local [dict create]
  set pool {}
  foreach inst $cells {
    if {[lsearch -exact $end_insts $inst] >= 0} {
      continue
    }
    if {[dict exists $inputs $branch($inst)]} {
      dict lappend local $branch($inst) [list [lindex [centre $inst] 1] $inst]
    } else {
      lappend pool [list [lindex [centre $inst] 0] $inst]
    }
  }
  set pool [lsort -integer -index 0 $pool]
  dict for {input_domain members} $local {
    set chains [dict get $inputs $input_domain]
    set members [lsort -integer -index 0 $members]
    set share [expr {double([llength $members]) / [llength $chains]}]
    set index 0
    foreach chain $chains {
      foreach entry [lrange $members [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]] {
        lappend leading($chain) [lindex $entry 1]
      }
      incr index
    }
  }
  set latch_master [$db findMaster $::lockup_latch]
  set tie_master [$db findMaster $::tie_high]
  set out [open $chain_file w]
  puts $out "# Scan chains of $::design_top in shift order, from the scan input to the scan output."
  puts $out "# chain INDEX SCAN_IN SCAN_OUT CELLS LOCKUPS opens a chain, end closes it."
  puts $out "# Between them, one line per element: flop INSTANCE BRANCH, or lockup INSTANCE CLOCK_NET,"
  puts $out "# a latch transparent while that clock is low. Chain ends are the last flops."
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set take [expr {$length - 1 - [llength $leading($chain)]}]
    set slice $leading($chain)
    foreach entry [lrange $pool $start [expr {$start + $take - 1}]] {
      lappend slice [lindex $entry 1]
    }
    incr start $take
    lassign [lindex $ends $chain] end_x port end_inst
    set order [concat [chain_order $slice branch $first($chain)] [list $end_inst]]
    set scan_in [lindex $::scan_inputs $chain]

    set previous NULL
    set net [pad_net $block $scan_in p2c]
    set lines {}
    set lockups 0
    foreach inst $order {
      # Only two rising-edge registers on different branches need a latch between them. Next to
      # a falling-edge register half a shift cycle separates launch and capture, and a latch
      # there would add a cycle that the chain file does not count.
      if {$previous ne "NULL" && $branch($previous) ne $branch($inst)
          && ![falling_edge $previous] && ![falling_edge $inst]} {
        set name "scan_lockup_${chain}_$lockups"
        set clock [[$previous findITerm CLK] getNet]
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "scan_tie_${chain}_$lockups"]
        set tie_net [odb::dbNet_create $block "scan_tie_${chain}_${lockups}_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect $clock
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        # The latch sits at the register it feeds, as only a half cycle is left for that wire.
        lassign [centre $inst] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        lappend lines "lockup $name [plain_name [$clock getName]]"
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [output_net $block $inst]
      lappend lines "flop [plain_name [$inst getName]] [join $branch($inst) /]"
      set previous $inst
    }
    set in_port [[[[$block findInst u_pad_$scan_in] findITerm pad] getNet] getName]
    set out_port [[[[$block findInst u_pad_$port] findITerm pad] getNet] getName]
    puts $out "chain $chain $in_port $out_port [llength $order] $lockups"
    foreach line $lines {
      puts $out "  $line"
    }
    puts $out "end"
  }
  close $out
}

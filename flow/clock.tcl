proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [master_area $master] / $dbu / $dbu}]
    }
  }
  return $area
}

# nearest place above or below (x, y) that no macro or its halo covers
proc free_site {block x y} {
  set halo [expr {$::macro_halo * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set candidates [list $y]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      lappend candidates [expr {$y0 - 1}] [expr {$y1 + 1}]
    }
  }
  set best ""
  foreach candidate $candidates {
    if {$candidate < [$core yMin] || $candidate > [$core yMax]} {
      continue
    }
    set covered 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $candidate >= $y0 && $candidate <= $y1} {
        set covered 1
      }
    }
    if {!$covered && ($best eq "" || abs($candidate - $y) < abs($best - $y))} {
      set best $candidate
    }
  }
  return [list $x $best]
}

proc clock_mux {inst} {
  return [string match {*clock_mux.u_mux} [$inst getName]]
}

# clock nets and register clock pins behind the given nets, through buffers, inverters, clock
# gates and clock muxes
proc clock_walk {nets} {
  set gate_masters [dict values $::scan_gate_map]
  set found_nets {}
  set found_pins {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [expr {[lsearch -exact $gate_masters [$master getName]] >= 0}]
        if {[$master isBlock] || ([$master isSequential] && !$gate)} {
          lappend found_pins $iterm
          continue
        }
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            lappend found_nets [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list $found_nets $found_pins]
}

proc clock_nets_below {nets} {
  return [lindex [clock_walk $nets] 0]
}

# Rising-edge clock arrival at a pin, midway between early and late, in ns. Behind a clock mux
# the latest clock is the one that comes through the core clock tree.
proc clock_arrival {iterm corner} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set latest ""
  foreach {match early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set time [expr {($early + $late) / 2}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# least, mean and greatest arrival over the register pins behind a net
proc arrival_spread {nets corner} {
  set times {}
  foreach iterm [lindex [clock_walk $nets] 1] {
    set time [clock_arrival $iterm $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Delay cells ahead of the earlier branch roots until every branch mean lies within the
# tolerance of the latest of the reference branches.
proc balance_branches {block nets references tolerance} {
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set means {}
    set reference_means {}
    foreach net $nets {
      set mean [lindex [arrival_spread [list $net] slow] 2]
      lappend means $mean
      if {[lsearch -exact $references $net] >= 0} {
        lappend reference_means $mean
      }
    }
    set latest [tcl::mathfunc::max {*}$reference_means]
    set changed 0
    foreach net $nets mean $means {
      if {$latest - $mean <= $tolerance} {
        continue
      }
      set root [[$net getFirstOutput] getInst]
      set input [sta::db_to_sta_pin [$root findITerm A]]
      set box [$root getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::clock_delay_cell -load_pins $input \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name clock_delay_buffer_[$net getName] -net_name clock_delay_[$net getName]
      incr added
      set changed 1
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}

proc report_branches {block nets file} {
  set report [open $file w]
  puts $report [format "%-20s %6s %8s %8s %8s %8s   (ns, rising edge)" branch sinks corner least mean greatest]
  foreach net $nets {
    foreach corner {slow fast} {
      lassign [arrival_spread [list $net] $corner] count least mean greatest
      puts $report [format "%-20s %6d %8s %8.3f %8.3f %8.3f" [$net getName] $count $corner $least $mean $greatest]
    }
  }
  foreach corner {slow fast} {
    lassign [arrival_spread $nets $corner] count least mean greatest
    puts $report [format "%-20s %6d %8s %8.3f %8.3f %8.3f" "all branches" $count $corner $least $mean $greatest]
  }
  close $report
}

set start_db $::env(BUILD)/final/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc port_of_pad {inst} {
  return [[pin_net $inst pad] getName]
}

# port behind a net and the inversions on the way, through buffers and inverters
proc source_port {net} {
  set inversions 0
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [master_of $inst]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [port_of_pad $inst] $inversions]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list "" $inversions]
    }
    set net [pin_net $inst A]
  }
}

# Clock port, inversion count and top-level branch of a clock pin, through the tree's buffers and
# inverters, the clock gates and, at each clock mux, the input that test_mode selects when test
# is 1. The branch is the first of the trunk's branch buffers on the way.
proc clock_source {inst pin test} {
  set net [pin_net $inst $pin]
  set inversions 0
  set branch ""
  while 1 {
    set driver [[driver_of $net] getInst]
    set master [master_of $driver]
    if {$branch eq "" && [regexp {^clock_branch_buffer_(.+)$} [$driver getName] -> name]} {
      set branch $name
    }
    switch -glob $master {
      sg13g2_IOPad* {
        return [list [port_of_pad $driver] $inversions $branch]
      }
      sg13g2_buf_* {
        set net [pin_net $driver A]
      }
      sg13g2_inv_* {
        incr inversions
        set net [pin_net $driver A]
      }
      sg13g2_*lgcp_* {
        set net [pin_net $driver CLK]
      }
      sg13g2_mux2_* {
        lassign [source_port [pin_net $driver S]] select select_inversions
        if {$select ne "test_mode"} {
          error "clock of [$inst getName] passes a mux [$driver getName] not selected by test_mode"
        }
        set net [pin_net $driver [expr {($test ^ $select_inversions % 2) ? "A1" : "A0"}]]
      }
      default {
        error "clock of [$inst getName] passes [$driver getName] ($master)"
      }
    }
  }
}

# functional domain, the edge of core_clk or the level at which a latch is open in test mode, and
# the top-level branch of core_clk in test mode
proc clock_of {inst pin} {
  lassign [clock_source $inst $pin 0] domain
  lassign [clock_source $inst $pin 1] test_clock inversions branch
  if {$test_clock ne $::scan_core_clock} {
    error "[$inst getName] takes $test_clock in test mode, not $::scan_core_clock"
  }
  if {$branch eq ""} {
    error "clock of [$inst getName] passes no branch buffer of the trunk"
  }
  return [list $domain [expr {$inversions % 2}] $branch]
}

# Scan cells that a net feeds, through buffers and inverters. Each entry is the cell and the
# inversions on the way.
proc scan_sinks {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {([lsearch -exact $::scan_masters $master] >= 0 && $pin eq "SCD")
        || ($master eq $::lockup_latch && $pin eq "D")} {
      lappend found [list $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      lappend found {*}[scan_sinks [pin_net $inst X] $inversions]
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      lappend found {*}[scan_sinks [pin_net $inst Y] [expr {$inversions + 1}]]
    }
  }
  return $found
}

# output ports that a net drives, through buffers and inverters
proc output_ports {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_IOPadOut* $master] && $pin eq "c2p"} {
      lappend found [list [port_of_pad $inst] $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      lappend found {*}[output_ports [pin_net $inst X] $inversions]
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      lappend found {*}[output_ports [pin_net $inst Y] [expr {$inversions + 1}]]
    }
  }
  return $found
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# chains from each scan input pad
set scan_cells 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [master_of $inst]] >= 0} {
    incr scan_cells
  }
}

set chains {}
set on_chain [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set pad [$block findInst u_pad_[lindex $scan_inputs $index]]
  set scan_in [port_of_pad $pad]
  set net [pin_net $pad p2c]
  set lines {}
  set flops 0
  set lockups 0
  set last NULL
  while 1 {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      error "chain $index forks after [expr {$last eq "NULL" ? $scan_in : [$last getName]}]:\
        [join [lmap sink $sinks {[[lindex $sink 0] getName]}] {, }]"
    }
    lassign [lindex $sinks 0] inst inversions
    if {$inversions % 2} {
      error "chain $index inverts the data ahead of [$inst getName]"
    }
    if {[dict exists $on_chain $inst]} {
      error "[$inst getName] is reached by chain $index and chain [dict get $on_chain $inst]"
    }
    dict set on_chain $inst $index
    if {[master_of $inst] eq $lockup_latch} {
      lassign [clock_of $inst GATE_N] domain inverted branch
      lappend lines "lockup [plain_name [$inst getName]] $domain [expr {$inverted ? "high" : "low"}] $branch"
      incr lockups
    } else {
      lassign [clock_of $inst CLK] domain inverted branch
      lappend lines "flop [plain_name [$inst getName]] $domain [expr {$inverted ? "fall" : "rise"}] $branch"
      incr flops
    }
    set last $inst
    set net [pin_net $inst Q]
  }

  if {$last eq "NULL" || [master_of $last] eq $lockup_latch} {
    error "chain $index from $scan_in ends without a flop"
  }
  set ports [output_ports $net 0]
  if {[llength $ports] != 1 || [lindex $ports 0 1] % 2} {
    error "chain $index ends on [$last getName], which drives [llength $ports] output ports, not one scan output"
  }
  set scan_out [lindex $ports 0 0]
  lappend chains [list $index $scan_in $scan_out $flops $lockups $lines]
}

set chained 0
dict for {inst index} $on_chain {
  if {[master_of $inst] ne $lockup_latch} {
    incr chained
  }
}
if {$chained != $scan_cells} {
  error "[expr {$scan_cells - $chained}] of $scan_cells scan flops lie on no chain"
}

# shift and capture setup, then the chains
set definition $build_dir/final/scan_definition.txt
set out [open $definition w]
puts $out "# Scan chain definition of $design_top, traced through the routed database by"
puts $out "# flow/scan_definition.tcl. Chains run from the scan input to the scan output."
puts $out "design $design_top"
puts $out "clock $scan_core_clock 40.0"
puts $out "mode shift test_mode=1 $scan_enable_pad=1 rst_n=1"
puts $out "mode capture test_mode=1 $scan_enable_pad=0 rst_n=1"
foreach chain $chains {
  lassign $chain index scan_in scan_out flops lockups lines
  puts $out "chain $index $scan_in $scan_out $flops $lockups"
  foreach line $lines {
    puts $out "  $line"
  }
  puts $out "end"
}
close $out

set lengths [lmap chain $chains {lindex $chain 3}]
puts "scan definition: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, $chained scan flops, [dict size $on_chain] cells in all, $definition"

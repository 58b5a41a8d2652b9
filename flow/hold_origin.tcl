source [file join [file dirname [file normalize [info script]]] settings.tcl]

set layout $::env(LAYOUT)
set constraint_dir $::env(CONSTRAINTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
file mkdir $out_dir
set_thread_count 1

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# layout, as DEF or database
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/$bond_pad_master.lef
  foreach master $sram_masters {
    if {[file exists $platform/lef/$master.lef]} {
      read_lef $platform/lef/$master.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# libraries of the corner
if {$corner eq "slow"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
} elseif {$corner eq "fast"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
} else {
  error "CORNER must be slow or fast, not $corner"
}

# parasitics
# The nominal extraction is scaled in capacitance by 1.12 for the slow corner and 0.88 for the
# fast one, as the sign-off derives its corners. Sessions that run side by side may both extract.
# Each writes under its own name and renames, so no session reads a file half written.
set scale [dict get {slow 1.12 fast 0.88} $corner]
set nominal $out_dir/${design_top}_nom.spef
set corner_spef $out_dir/${design_top}_$corner.spef
if {[info exists ::env(SPEF)]} {
  set corner_spef $::env(SPEF)
} elseif {![file exists $corner_spef]} {
  if {![file exists $nominal]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $nominal.[pid]
    file rename -force $nominal.[pid] $nominal
  }
  set source [open $nominal]
  set target [open $corner_spef.[pid] w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
  file rename -force $corner_spef.[pid] $corner_spef
}
read_spef $corner_spef

# constraints of the mode
# Clocks without a common period would warn again at every path search below.
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc
set_propagated_clock [all_clocks]

# The worst hold goes to the log and brings all timing up to date before the pin queries below.
# On the flow constraints a first arrival query, made without it, aborted the timer.
report_worst_slack -min -digits 3
report_tns -min -digits 3

# clock gates and clock muxes on the way back from a clock pin
set gate_masters [lsort -unique [concat [dict keys $scan_gate_map] [dict values $scan_gate_map]]]

proc is_port {object} {
  return [string match *dbBTerm $object]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Branch and nearest clock gate of a clock net, found by walking back to the branch buffer.
# Behind a clock mux the walk takes the core clock input (A1), which is how the scan clock
# reaches the RMII and TCK registers from the test branch.
proc clock_origin {net} {
  set key [$net getName]
  if {[info exists ::origin($key)]} {
    return $::origin($key)
  }
  # an entry before the walk ends one that comes back through a latch
  set ::origin($key) {loop ""}
  set driver [net_driver $net]
  set gate ""
  set next ""
  if {$driver eq ""} {
    set result {undriven ""}
  } elseif {[is_port $driver]} {
    set result [list port:[$driver getName] ""]
  } else {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^clock_branch_buffer_(.*)$} $name -> branch]} {
      set result [list $branch ""]
    } elseif {[lsearch -exact $::gate_masters [[$inst getMaster] getName]] >= 0} {
      set gate $name
      set next [$inst findITerm CLK]
    } elseif {[string match {*clock_mux.u_mux} $name]} {
      set next [$inst findITerm A1]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && ($next eq "" || [[$iterm getNet] getSigType] eq "CLOCK")} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        set result [list cell:$name ""]
      }
    }
  }
  if {$next ne ""} {
    if {[$next getNet] eq "NULL"} {
      set result [list open $gate]
    } else {
      lassign [clock_origin [$next getNet]] branch upper
      set result [list $branch [expr {$gate ne "" ? $gate : $upper}]]
    }
  }
  set ::origin($key) $result
  return $result
}

proc pin_origin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {- -}
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {open -}
  }
  lassign [clock_origin $net] branch gate
  if {$gate eq ""} {
    set gate -
  }
  return [list $branch $gate]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.4f $value]
}

# hold cells and their chains
# Two hold cells are in one chain where one drives the other directly. A chain is then a tree
# with a single root, whose input every path through the chain crosses.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match $hold_pattern [$inst getName]]} {
    lappend hold_cells $inst
    set is_hold([$inst getName]) 1
  }
}
foreach inst $hold_cells {
  set name [$inst getName]
  set parent($name) ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input($name) $iterm
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && ![is_port $driver]
          && [info exists is_hold([[$driver getInst] getName])]} {
        set parent($name) [[$driver getInst] getName]
      }
    }
  }
}
proc chain_root {name} {
  while {$::parent($name) ne ""} {
    set name $::parent($name)
  }
  return $name
}
set roots {}
foreach inst $hold_cells {
  set name [$inst getName]
  set root [chain_root $name]
  set chain_of($name) $root
  if {$root eq $name} {
    lappend roots $name
  }
}

# cell list, once per layout
set cell_file $out_dir/cells.tsv
if {![file exists $cell_file]} {
  set target [open $cell_file.[pid] w]
  puts $target [join {cell master area x y chain driver driver_master loads} \t]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match *buf* $master_name] && ![string match *dly* $master_name]} {
      continue
    }
    set name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    set driver_name -
    set driver_master -
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver ne "" && ![is_port $driver]} {
          set driver_name [[$driver getInst] getName]
          set driver_master [[[$driver getInst] getMaster] getName]
        } elseif {$driver ne ""} {
          set driver_name port:[$driver getName]
        }
      } elseif {[$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    set chain [expr {[info exists chain_of($name)] ? $chain_of($name) : "-"}]
    puts $target [join [list $name $master_name [format %.4f $area] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $chain $driver_name $driver_master $loads] \t]
  }
  close $target
  file rename -force $cell_file.[pid] $cell_file
}

# clock arrival at every register, with its branch and gate
set target [open $out_dir/registers_${mode}_$corner.tsv.[pid] w]
puts $target [join {register clock_pin branch gate early late} \t]
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend clock_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  lassign [pin_origin $pin] branch gate
  puts $target [join [list [file dirname $name] [file tail $name] $branch $gate \
    [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_max_rise]]] \t]
}
close $target
file rename -force $out_dir/registers_${mode}_$corner.tsv.[pid] $out_dir/registers_${mode}_$corner.tsv

# worst hold path to every endpoint through each chain
set target [open $out_dir/paths_${mode}_$corner.tsv.[pid] w]
puts $target [join {mode corner chain endpoint check chain_cells chain_delay hold_cells hold_delay
  slack slack_without_chain slack_without_hold endpoint_slack launch launch_clock launch_arrival
  launch_branch launch_gate capture capture_clock capture_arrival capture_branch capture_gate
  between} \t]
foreach root $roots {
  set through [sta::find_pin $root/[[$input($root) getMTerm] getName]]

  # Everything is taken off the path ends before any pin query, because a query that updates
  # the timing frees the path ends of the last search.
  set found {}
  foreach end [find_timing_paths -path_delay min -through $through \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set capture_pin [get_property $end endpoint_clock_pin]
    # the clock path object gives its arrival in seconds, unlike the properties
    set clock_path [$end target_clk_path]
    lappend found [list $points [get_property $end slack] [$end check_role] \
      [get_property $end endpoint] [get_property $end startpoint] \
      [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
      [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] $capture_pin \
      [expr {$capture_pin eq "" || $clock_path eq "NULL" ? "" : [$clock_path arrival] * 1e9}]]
  }

  foreach path $found {
    lassign $path points slack check endpoint startpoint launch_clock capture_clock capture_pin \
      capture_arrival

    # delay of each hold cell on the path: the wire into it and its own arc
    set chain_cells {}
    set chain_delay 0.0
    set hold_count 0
    set hold_delay 0.0
    set sequence {}
    set previous ""
    set before_input ""
    foreach {pin arrival} $points {
      set direction [get_property $pin direction]
      set inst_name [file dirname [get_full_name $pin]]
      if {$direction eq "input"} {
        set before_input $previous
      } elseif {$direction eq "output" && $before_input ne ""} {
        set delay [expr {$arrival - $before_input}]
        lappend sequence $inst_name
        if {[info exists is_hold($inst_name)]} {
          incr hold_count
          set hold_delay [expr {$hold_delay + $delay}]
          if {$chain_of($inst_name) eq $root} {
            lappend chain_cells $inst_name
            set chain_delay [expr {$chain_delay + $delay}]
          }
        }
      }
      set previous $arrival
    }

    # cells of other names between two hold cells of the path
    set between {}
    for {set index 1} {$index < [llength $sequence] - 1} {incr index} {
      set cell [lindex $sequence $index]
      if {![info exists is_hold($cell)] && [info exists is_hold([lindex $sequence $index-1])]
          && [info exists is_hold([lindex $sequence $index+1])]} {
        lappend between $cell
      }
    }

    # launch side
    set launch_arrival ""
    lassign {- -} launch_branch launch_gate
    if {[get_property $startpoint is_port]} {
      set launch port:[get_full_name $startpoint]
    } else {
      set launch [file dirname [get_full_name $startpoint]]
      set launch_pin $startpoint
      if {![get_property $launch_pin is_register_clock]} {
        set launch_pin [lindex [get_pins -of_objects [get_cells -of_objects $startpoint] \
          -filter is_register_clock==1] 0]
      }
      if {$launch_pin ne ""} {
        set launch_arrival [get_property $launch_pin arrival_min_rise]
        lassign [pin_origin $launch_pin] launch_branch launch_gate
      }
    }

    # capture side
    if {$capture_pin eq ""} {
      set capture port:[get_full_name $endpoint]
      lassign {- -} capture_branch capture_gate
    } else {
      set capture [file dirname [get_full_name $endpoint]]
      lassign [pin_origin $capture_pin] capture_branch capture_gate
    }

    puts $target [join [list $mode $corner $root [get_full_name $endpoint] $check \
      [join $chain_cells ,] [ns $chain_delay] $hold_count [ns $hold_delay] [ns $slack] \
      [ns [expr {$slack - $chain_delay}]] [ns [expr {$slack - $hold_delay}]] \
      [ns [get_property $endpoint slack_min]] \
      $launch $launch_clock [ns $launch_arrival] $launch_branch $launch_gate \
      $capture $capture_clock [ns $capture_arrival] $capture_branch $capture_gate \
      [expr {[llength $between] ? [join $between ,] : "-"}]] \t]
  }
}
close $target
file rename -force $out_dir/paths_${mode}_$corner.tsv.[pid] $out_dir/paths_${mode}_$corner.tsv

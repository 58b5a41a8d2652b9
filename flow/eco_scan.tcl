# The procs below share these, which are declared global in case the stage sources this file
# inside a proc.
global flops fixed branch rising is_new taken lockup_on lockup_cost occupied fill row_segments \
  row_base row_height buffers_removed fill_removed

if {![info exists eco_chain_start]} {
  set eco_chain_start $::env(BUILD)/final/scan_chains.txt
}
if {![info exists eco_chain_file]} {
  set eco_chain_file $::env(BUILD)/eco/scan_chains.txt
}
if {![info exists eco_hop_file]} {
  set eco_hop_file $::env(BUILD)/eco/scan_hops.txt
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $::scan_flop_map]

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name [$inst getName]] $inst
}

# port and inversions behind a net, through buffers and inverters
proc select_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [[[$driver findITerm pad] getNet] getName] $inversions]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inversions]
}

# Clock port, inversions and top-level branch behind a clock net with test_mode at the given
# value, by the rules of flow/scan_definition.tcl. The branch is the trunk's branch buffer nearest
# to the register.
proc clock_trace {net test} {
  if {[info exists ::clock_traces($net,$test)]} {
    return $::clock_traces($net,$test)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  switch -glob $master {
    sg13g2_IOPad* {
      set result [list [[[$driver findITerm pad] getNet] getName] 0 ""]
    }
    sg13g2_buf_* {
      set result [clock_trace [[$driver findITerm A] getNet] $test]
    }
    sg13g2_inv_* {
      set result [clock_trace [[$driver findITerm A] getNet] $test]
      lset result 1 [expr {[lindex $result 1] + 1}]
    }
    sg13g2_*lgcp_* {
      set result [clock_trace [[$driver findITerm CLK] getNet] $test]
    }
    sg13g2_mux2_* {
      lassign [select_port [[$driver findITerm S] getNet]] select inversions
      if {$select ne "test_mode"} {
        error "clock mux [$driver getName] is not selected by test_mode"
      }
      set pin [expr {($test ^ $inversions % 2) ? "A1" : "A0"}]
      set result [clock_trace [[$driver findITerm $pin] getNet] $test]
    }
    default {
      error "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
  if {[regexp {^clock_branch_buffer_(.+)$} [$driver getName] -> branch]} {
    lset result 2 $branch
  }
  set ::clock_traces($net,$test) $result
  return $result
}

# functional domain and test-mode branch, and the edge, of a scan flop
proc trace_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  set domain [lindex [clock_trace $net 0] 0]
  lassign [clock_trace $net 1] port inversions branch
  if {$port ne $::scan_core_clock || $branch eq ""} {
    error "[$inst getName] takes no branch of $::scan_core_clock in test mode"
  }
  set ::branch($inst) "$domain/$branch"
  set ::rising($inst) [expr {$inversions % 2 == 0}]
}

# the stitch's rule: a latch between two rising-edge flops on different branches
proc needs_lockup {from to} {
  return [expr {$::rising($from) && $::rising($to) && $::branch($from) ne $::branch($to)}]
}

proc name_of {element} {
  return [expr {[llength $element] > 1 ? [lindex $element 1] : [plain_name [$element getName]]}]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# release 1.3 chains
set removed {}
set old_hops [dict create]
set lockup_on [dict create]
set source [open $eco_chain_start]
while {[gets $source line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    chain {
      lassign $words - chain scan_in scan_out
      set ports($chain) [list $scan_in $scan_out]
      set flops($chain) {}
      set before($chain) [lrange $words 4 5]
      set previous "scan_in $chain"
      set pending ""
    }
    flop {
      set name [lindex $words 1]
      dict set old_hops "$previous $name" 1
      set old_next($previous) $name
      if {[dict exists $by_name $name]} {
        set inst [dict get $by_name $name]
        lappend flops($chain) $inst
        set label($inst) [lindex $words 2]
      } elseif {[string match "scan_in *" $previous]} {
        error "$name, the first flop of chain $chain, is gone"
      } else {
        lappend removed $name
      }
      if {$pending ne ""} {
        dict set lockup_on "[lindex $pending 0] $name" [lindex $pending 1]
        set pending ""
      }
      set last_flop $name
      set previous $name
    }
    end {
      if {[lsearch -exact $removed $last_flop] >= 0} {
        error "$last_flop, the scan output register of chain $chain, is gone"
      }
    }
    lockup {
      lassign $words - name clock
      if {![dict exists $by_name $name]} {
        error "lockup latch $name of $eco_chain_start is missing"
      }
      dict set old_hops "$previous $name" 1
      set old_next($previous) $name
      set pending [list $last_flop [dict get $by_name $name]]
      set lockup_clock($name) $clock
      set previous $name
    }
  }
}
close $source
set chains [lsort -integer [array names flops]]

# chain heads of the scan input's own domain and the output register stay put
foreach chain $chains {
  set members $flops($chain)
  set head_label $label([lindex $members 0])
  set fixed($chain) 0
  if {![string match $::scan_core_clock/* $head_label]} {
    while {$fixed($chain) < [llength $members] - 1 && $label([lindex $members $fixed($chain)]) eq $head_label} {
      incr fixed($chain)
    }
  }
}

# new scan flops, on no chain yet
set new_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 && ![info exists label($inst)]} {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      error "[$inst getName] is on no chain of $eco_chain_start, yet its SCD is connected"
    }
    lappend new_flops $inst
  }
}
foreach chain $chains {
  foreach inst $flops($chain) {
    trace_flop $inst
  }
}
foreach inst $new_flops {
  trace_flop $inst
  lassign [split $branch($inst) /] domain name
  set label($inst) [expr {$domain eq $::scan_core_clock ? "$domain/$name" : $domain}]
  set is_new($inst) 1
}
puts "eco scan: [llength $removed] flops gone ([join $removed {, }]), [llength $new_flops] new scan flops"

# A latch costs a cell and two more connections, so a hop that needs none is preferred unless it
# adds 200 um more scan wire.
set lockup_cost [expr {200 * $dbu}]

# cheapest hop of a chain for a run of flops, as {cost index}; the run goes after that index
proc best_hop {chain head tail} {
  set members $::flops($chain)
  set best ""
  for {set index [expr {max($::fixed($chain) - 1, 0)}]} {$index < [llength $members] - 1} {incr index} {
    set from [lindex $members $index]
    set to [lindex $members [expr {$index + 1}]]
    if {!($::rising($head) || $::rising($from)) || !($::rising($to) || $::rising($tail))} {
      continue
    }
    # a hop's own latch goes with it, and one is added back wherever needed
    set held [dict exists $::lockup_on "[name_of $from] [name_of $to]"]
    set lockups [expr {[needs_lockup $from $head] + [needs_lockup $tail $to] - [needs_lockup $from $to] * !$held}]
    set cost [expr {[distance $from $head] + [distance $tail $to] - [distance $from $to]
      + $lockups * $::lockup_cost}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

proc insert_run {run chains} {
  set best ""
  foreach chain $chains {
    set hop [best_hop $chain [lindex $run 0] [lindex $run end]]
    if {$hop ne "" && ($best eq "" || [lindex $hop 0] < [lindex $best 0])} {
      set best [list {*}$hop $chain]
    }
  }
  if {$best eq ""} {
    error "no hop takes the run from [[lindex $run 0] getName]"
  }
  lassign $best cost index chain
  set after [name_of [lindex $::flops($chain) $index]]
  set ::flops($chain) [linsert $::flops($chain) [expr {$index + 1}] {*}$run]
  return [list $chain $after]
}

# New flops go in as runs: flops of one branch within 40 um of each other form a cluster, ordered
# in the stitch's serpentine, and each run joins the chain whose hop takes it most cheaply.
set link [expr {40 * $dbu}]
foreach inst $new_flops {
  set cluster($inst) [list $inst]
}
foreach first $new_flops {
  foreach second $new_flops {
    if {$cluster($first) ne $cluster($second) && $branch($first) eq $branch($second)
        && [distance $first $second] <= $link} {
      set merged [concat $cluster($first) $cluster($second)]
      foreach inst $merged {
        set cluster($inst) $merged
      }
    }
  }
}
set runs {}
foreach inst $new_flops {
  if {[lindex $cluster($inst) 0] eq $inst} {
    lappend runs [chain_order $cluster($inst) branch $branch($inst)]
  }
}
foreach run $runs {
  lassign [insert_run $run $chains] chain behind
  puts "eco scan: [llength $run] new flops on $branch([lindex $run 0]) join chain $chain after $behind"
}

# lengths to reach, each chain taking a whole share or one more
set total 0
foreach chain $chains {
  set grown($chain) [llength $flops($chain)]
  incr total $grown($chain)
}
set share [expr {$total / [llength $chains]}]
set extra [expr {$total % [llength $chains]}]
set reached 0
set target_sum 0
foreach chain $chains {
  incr reached $grown($chain)
  set step [expr {$extra > 0 && ($reached > $target_sum + $share || $extra == [llength $chains] - $chain)}]
  incr target_sum [expr {$share + $step}]
  incr extra -$step
  # flops that cross the boundary east of this chain, eastward where positive
  set flow($chain) [expr {$reached - $target_sum}]
}

# Flops that may cross: not new, not a fixed end, rising edge, between two flops of their own
# branch with no latch on either side.
proc movable {chain index} {
  set members $::flops($chain)
  set inst [lindex $members $index]
  if {$index < max($::fixed($chain), 1) || $index >= [llength $members] - 1 || [info exists ::is_new($inst)]
      || [info exists ::taken($inst)] || !$::rising($inst)} {
    return 0
  }
  foreach neighbour [list [lindex $members $index-1] [lindex $members $index+1]] {
    if {$::branch($neighbour) ne $::branch($inst)} {
      return 0
    }
  }
  return 1
}

# runs of movable flops no deeper than a limit, longest first, as lists of indices
proc runs_within {depths limit} {
  set runs {}
  set run {}
  set index 0
  foreach depth [concat $depths -1] {
    if {$depth >= 0 && $depth <= $limit} {
      lappend run $index
    } elseif {[llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    incr index
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $runs]
}

# longest runs first, the last cut to the shallowest window that completes the count
proc take_runs {runs depths count} {
  set taken {}
  foreach run $runs {
    if {$count == 0} {
      break
    }
    if {[llength $run] > $count} {
      set best ""
      for {set start 0} {$start + $count <= [llength $run]} {incr start} {
        set sum 0
        foreach index [lrange $run $start [expr {$start + $count - 1}]] {
          incr sum [lindex $depths $index]
        }
        if {$best eq "" || $sum < [lindex $best 0]} {
          set best [list $sum $start]
        }
      }
      set run [lrange $run [lindex $best 1] [expr {[lindex $best 1] + $count - 1}]]
    }
    lappend taken $run
    incr count -[llength $run]
  }
  return [expr {$count == 0 ? $taken : ""}]
}

# pool extent of each chain along x
foreach chain $chains {
  set xs {}
  foreach inst [lrange $flops($chain) $fixed($chain) end-1] {
    lappend xs [lindex [centre $inst] 0]
  }
  set west($chain) [tcl::mathfunc::min {*}$xs]
  set east($chain) [tcl::mathfunc::max {*}$xs]
}

# Each boundary moves its flow in the fewest runs that lie in the giving chain's half next to
# the boundary, and of those in the shallowest, taking the whole giving chain only where that half
# falls short. Runs of a branch that the receiving chain has are tried first, as they need no latch
# there.
set moves {}
foreach chain [lrange $chains 0 end-1] {
  set count [expr {abs($flow($chain))}]
  if {$count == 0} {
    continue
  }
  set neighbour [expr {$chain + 1}]
  if {$flow($chain) > 0} {
    lassign [list $chain $neighbour] giver receiver
  } else {
    lassign [list $neighbour $chain] giver receiver
  }
  set boundary [expr {($east($chain) + $west($neighbour)) / 2}]
  set half [expr {($east($giver) - $west($giver)) / 2}]
  set receiver_branches {}
  foreach inst $flops($receiver) {
    lappend receiver_branches $branch($inst)
  }
  set chosen ""
  foreach {branch_rule limit} [list 1 $half 0 $half 1 inf 0 inf] {
    set depths {}
    for {set index 0} {$index < [llength $flops($giver)]} {incr index} {
      set inst [lindex $flops($giver) $index]
      if {[movable $giver $index] && (!$branch_rule || [lsearch -exact $receiver_branches $branch($inst)] >= 0)} {
        lappend depths [expr {abs([lindex [centre $inst] 0] - $boundary)}]
      } else {
        lappend depths -1
      }
    }
    set fewest ""
    foreach depth [lsort -integer -unique [lsearch -all -inline -not -exact $depths -1]] {
      if {$depth > $limit} {
        break
      }
      set picked [take_runs [runs_within $depths $depth] $depths $count]
      if {$picked ne "" && ($fewest eq "" || [llength $picked] < [llength $fewest])} {
        set fewest $picked
      }
    }
    if {$fewest ne ""} {
      set chosen $fewest
      break
    }
  }
  if {$chosen eq ""} {
    error "chain $giver has no $count flops to pass to chain $receiver"
  }
  foreach run $chosen {
    set members [lmap index $run {lindex $flops($giver) $index}]
    foreach inst $members {
      set taken($inst) 1
    }
    lappend moves [list $giver $receiver $members]
  }
  puts "eco scan: chain $giver passes $count flops to chain $receiver ([llength $chosen] runs)"
}
foreach chain $chains {
  set flops($chain) [lmap inst $flops($chain) {
    if {[info exists taken($inst)]} {
      continue
    }
    set inst
  }]
}
foreach move $moves {
  lassign $move giver receiver members
  insert_run $members [list $receiver]
}

# elements in shift order, with the latches that stay and the new ones
set kept {}
foreach chain $chains {
  set elements($chain) {}
  set previous ""
  foreach inst $flops($chain) {
    if {$previous ne ""} {
      if {!$rising($inst) && !$rising($previous)} {
        error "chain $chain: falling-edge flop [$inst getName] does not follow a rising-edge flop"
      }
      set hop "[name_of $previous] [name_of $inst]"
      if {[dict exists $lockup_on $hop]} {
        lappend elements($chain) [dict get $lockup_on $hop]
        lappend kept [dict get $lockup_on $hop]
      } elseif {[needs_lockup $previous $inst]} {
        lappend elements($chain) [list lockup "" $previous]
      }
    }
    lappend elements($chain) $inst
    set previous $inst
  }
}

# nets that each existing cell's successor takes, found before any edit
proc input_net {inst} {
  set pin [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]
  return [[$inst findITerm $pin] getNet]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# buffers and inverters left driving nothing behind a net, removed
proc prune_loads {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
    if {$output ne "NULL"} {
      prune_loads $output
      if {[load_count $output] > 0} {
        continue
      }
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr ::buffers_removed
  }
}

set buffers_removed 0
foreach chain $chains {
  foreach element $elements($chain) {
    if {[llength $element] > 1} {
      continue
    }
    set name [name_of $element]
    if {![info exists old_next($name)]} {
      continue
    }
    if {[dict exists $by_name $old_next($name)]} {
      set tail($element) [input_net [dict get $by_name $old_next($name)]]
    } else {
      # the path to a flop that is gone may end in buffers, which are dropped
      set tail($element) [output_net $block $element]
      prune_loads $tail($element)
    }
  }
}

# rewiring
set latch_master [$db findMaster $::lockup_latch]
set tie_master [$db findMaster $::tie_high]
set rewired 0
set added {}
set freed {}
set new_hops {}
foreach chain $chains {
  set number 0
  set previous "scan_in $chain"
  set previous_name $previous
  set result {}
  foreach element $elements($chain) {
    if {[llength $element] > 1} {
      while {[$block findInst scan_lockup_${chain}_$number] ne "NULL"} {
        incr number
      }
      set name scan_lockup_${chain}_$number
      set clock [[[lindex $element 2] findITerm CLK] getNet]
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master scan_tie_${chain}_$number]
      set tie_net [odb::dbNet_create $block scan_tie_${chain}_${number}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $clock
      set tail($latch) [odb::dbNet_create $block scan_lockup_${chain}_${number}_q]
      [$latch findITerm Q] connect $tail($latch)
      set lockup_clock($name) [plain_name [$clock getName]]
      set new_tie($latch) $tie
      lappend added $latch
      set element $latch
    }
    set name [name_of $element]
    if {![dict exists $old_hops "$previous_name $name"]} {
      lappend new_hops [list $previous_name $name]
      if {![info exists tail($previous)]} {
        set tail($previous) [output_net $block $previous]
      }
      set pin [$element findITerm [expr {[$element findITerm SCD] ne "NULL" ? "SCD" : "D"}]]
      if {[$pin getNet] ne "NULL"} {
        lappend freed [[$pin getNet] getName]
        $pin disconnect
      }
      $pin connect $tail($previous)
      incr rewired
    }
    lappend result $element
    set previous $element
    set previous_name $name
  }
  set elements($chain) $result
}

# latches whose hop is gone, then the buffers and nets left without loads
set dropped {}
dict for {hop latch} $lockup_on {
  if {[lsearch -exact $kept $latch] < 0} {
    lappend dropped [plain_name [$latch getName]]
    set tie_net [[$latch findITerm RESET_B] getNet]
    foreach pin {D Q} {
      set net [[$latch findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend freed [$net getName]
      }
    }
    odb::dbInst_destroy $latch
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    if {[load_count $net] > 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr buffers_removed
    set net $input
  }
}

# Row space for the new latches and ties, fill cells counted as free. Each latch goes next to the
# flop that it feeds, as only half a shift cycle is left for that wire.
set rows [$block getRows]
set row_height [[lindex $rows 0] getBBox]
set row_height [$row_height dy]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
foreach row $rows {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  lappend row_segments($index) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set occupied($index) {}
  set fill($index) {}
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend obstacles [list [$inst getBBox] $inst]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [list [$blockage getBBox] ""]
}
foreach obstacle $obstacles {
  lassign $obstacle box inst
  set is_fill [expr {$inst ne "" && [lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0}]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {[info exists occupied($index)]} {
      if {$is_fill} {
        lappend fill($index) [list [$box xMin] [$box xMax] $inst]
      } else {
        lappend occupied($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc place_free {inst x y} {
  set width [[$inst getMaster] getWidth]
  set order {}
  foreach index [array names ::occupied] {
    lappend order [list [expr {abs($::row_base + $index * $::row_height + $::row_height / 2 - $y)}] $index]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry offset index
    if {$best ne "" && $offset >= [lindex $best 0]} {
      break
    }
    foreach segment $::row_segments($index) {
      lassign $segment start end orient site
      set cursor $start
      foreach box [concat [lsort -integer -index 0 $::occupied($index)] [list [list $end $end]]] {
        lassign $box left right
        set low [expr {$start + ($cursor - $start + $site - 1) / $site * $site}]
        set high [expr {$start + (min($left, $end) - $width - $start) / $site * $site}]
        if {$low <= $high} {
          set spot [expr {min(max($start + ($x - $width / 2 - $start) / $site * $site, $low), $high)}]
          set cost [expr {abs($spot + $width / 2 - $x) + $offset}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $spot $index $orient]
          }
        }
        set cursor [expr {max($cursor, $right)}]
      }
    }
  }
  if {$best eq ""} {
    error "no free row space for [$inst getName]"
  }
  lassign $best cost spot index orient
  $inst setOrient $orient
  $inst setLocation $spot [expr {$::row_base + $index * $::row_height}]
  $inst setPlacementStatus PLACED
  lappend ::occupied($index) [list $spot [expr {$spot + $width}]]
  set kept {}
  foreach cell $::fill($index) {
    lassign $cell left right filler
    if {$left < $spot + $width && $right > $spot} {
      odb::dbInst_destroy $filler
      incr ::fill_removed
    } else {
      lappend kept $cell
    }
  }
  set ::fill($index) $kept
}

set fill_removed 0
foreach chain $chains {
  foreach element $elements($chain) fed [lrange $elements($chain) 1 end] {
    if {[info exists new_tie($element)]} {
      place_free $element {*}[centre $fed]
      place_free $new_tie($element) {*}[centre $element]
    }
  }
}
global_connect

# chain file in the stitch's format, and the new hops for hold repair
file mkdir [file dirname $eco_chain_file]
set out [open $eco_chain_file w]
puts $out "# Scan chains of $::design_top in shift order, from the scan input to the scan output."
puts $out "# chain INDEX SCAN_IN SCAN_OUT CELLS LOCKUPS opens a chain, end closes it."
puts $out "# Between them, one line per element: flop INSTANCE BRANCH, or lockup INSTANCE CLOCK_NET,"
puts $out "# a latch transparent while that clock is low. Chain ends are the last flops."
foreach chain $chains {
  set lines {}
  set cells 0
  set lockups 0
  foreach element $elements($chain) {
    set name [plain_name [$element getName]]
    if {[[$element getMaster] getName] eq $::lockup_latch} {
      lappend lines "  lockup $name $lockup_clock($name)"
      incr lockups
    } else {
      lappend lines "  flop $name $label($element)"
      incr cells
    }
  }
  set after($chain) [list $cells $lockups]
  puts $out "chain $chain [join $ports($chain)] $cells $lockups"
  foreach line $lines {
    puts $out $line
  }
  puts $out "end"
}
close $out

file mkdir [file dirname $eco_hop_file]
set out [open $eco_hop_file w]
puts $out "# Scan hops new in the ECO, one a line: launching cell, capturing cell (its SCD or D pin)."
foreach hop $new_hops {
  puts $out [join $hop " "]
}
close $out

# report
foreach chain $chains {
  lassign $before($chain) cells lockups
  lassign $after($chain) now now_lockups
  puts [format "eco scan: chain %d, %4d flops and %d lockups before, %4d with the new flops, %4d and %d after" \
    $chain $cells $lockups $grown($chain) $now $now_lockups]
}
set lengths [lmap chain $chains {lindex $after($chain) 0}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "eco scan: chains of %d to %d flops, %.2f %% apart" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts "eco scan: $rewired scan data pins rewired, [llength $new_hops] new hops, [llength $added] lockup latches added,\
  [llength $dropped] removed[expr {[llength $dropped] ? " ([join $dropped {, }])" : ""}],\
  $buffers_removed scan buffers left without loads removed, $fill_removed fill cells under new latches removed"
puts "eco scan: $eco_chain_file, $eco_hop_file"

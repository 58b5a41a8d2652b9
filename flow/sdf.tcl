set start_db $::env(BUILD)/final/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]

# delays of one corner, in a session of its own, from the routed parasitics
set corner $::env(CORNER)
read_spef -corner $corner $build_dir/final/$design_top.spef
read_sdc constraints/func.sdc
write_sdf -corner $corner -divider . $build_dir/final/${design_top}_$corner.sdf

# The kit's SRAM Liberty times read data from A_CLK and B_CLK alone. The BIST clock pins share the
# core clock net with them, so the timer times BIST reads with those arcs, and the SDF repeats them
# for the BIST clocks, where the simulation model would otherwise take its own 1 ns.
set sdf_file $build_dir/final/${design_top}_$corner.sdf
set channel [open $sdf_file]
set text [read $channel]
close $channel
set count [regsub -all -line {^(\s*)\(IOPATH ([AB])_CLK ([AB]_DOUT\[[0-9]+\] .*)$} $text \
  "&\n\\1(IOPATH \\2_BIST_CLK \\3" text]
if {$count == 0} {
  error "no SRAM read arcs in $sdf_file"
}
set channel [open $sdf_file w]
puts -nonewline $channel $text
close $channel
puts "sdf: $corner corner, $count SRAM read arcs repeated for the BIST clocks, $sdf_file"

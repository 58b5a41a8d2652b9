set start_db $::env(BUILD)/final/caisson_chip.odb
source [file join [file dirname [info script]] setup.tcl]

set out_dir $build_dir/handoff
file mkdir $out_dir
set corner $::env(CORNER)

# abstract of the die, once
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/$design_top.lef
}

# timing view of one corner, in a session of its own, with the routed parasitics
read_spef -corner $corner $build_dir/final/$design_top.spef
read_sdc constraints/func.sdc
write_timing_model -corner $corner $out_dir/${design_top}_$corner.lib

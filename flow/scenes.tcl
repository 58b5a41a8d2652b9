# constraints with the tree built, in every mode that the repairs must see
set ::clock_tree_built 1
set_mode flow
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The test modes time every port against the core clock, which the flow constraints leave out.
# Each gets a scene at both corners, so that hold repair also sees the tester's port timing.
foreach mode $test_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty_files($corner)
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow

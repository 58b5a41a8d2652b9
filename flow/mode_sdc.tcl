set start_db $::env(BUILD)/final/caisson_chip.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode $::env(MODE)
set grade $::env(GRADE)
set out_dir $build_dir/handoff

# tree latencies at both corners, on the parasitics that go out with the views
read_spef -corner slow $out_dir/${design_top}_max.spef
read_spef -corner fast $out_dir/${design_top}_min.spef

# A budget that counts from the mean clock arrival comes out as a -reference_pin on the register
# nearest that mean, so the written file needs neither the sign-off command's SDC procedures nor
# numbers of this layout.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $out_dir/${mode}_$grade.sdc.written

# The writer names the slow library in every set_driving_cell, which a timer at another corner
# would then take as it is. Without the name each corner finds its own sg13g2_buf_8.
set source [open $out_dir/${mode}_$grade.sdc.written]
set text [read $source]
close $source
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
set target [open $out_dir/${mode}_$grade.sdc w]
puts $target [join $lines \n]
close $target
file delete $out_dir/${mode}_$grade.sdc.written

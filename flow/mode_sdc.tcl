source [file join [file dirname [file normalize [info script]]] settings.tcl]

set build_dir $::env(BUILD)
set out_dir $build_dir/handoff
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)
set grade $::env(GRADE)
set_thread_count 4

# The slow corner alone, with the parasitics that go out with the views. A budget that counts from
# the mean clock arrival comes out as a -reference_pin on the register nearest that mean, so the
# written file needs neither the sign-off command's SDC procedures nor numbers of this layout. With
# both corners loaded the register nearest the mean at both lay 7.3 ps from it at the slow corner,
# so it is chosen where those budgets bind: the SPI and pps inputs and spi_miso take no hold check,
# and at the fast corner every mode's worst paths are others.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $build_dir/final/$design_top.odb
read_spef $out_dir/${design_top}_max.spef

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

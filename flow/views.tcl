source [file join [file dirname [file normalize [info script]]] settings.tcl]

set build_dir $::env(BUILD)
set out_dir $build_dir/handoff
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# one corner a session, with its own Liberty and parasitics
set corner $::env(CORNER)
set liberty(slow) {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
set liberty(typ) {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
set liberty(fast) {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
set rc_set [dict get {slow max typ nom fast min} $corner]
lassign $liberty($corner) stdcell io sram
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_db $build_dir/final/$design_top.odb

# The model takes the functional constraints of the layout's grade without the board's driving
# cell, which would otherwise be counted into every arc from an input. Its arcs do not depend on
# the clock periods, so one model serves both grades.
set source [open $out_dir/func_$::env(GRADE).sdc]
set text [read $source]
close $source
set target [open $out_dir/logs/func_model.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
read_sdc $out_dir/logs/func_model.sdc
read_spef $out_dir/${design_top}_$rc_set.spef
write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib

# abstract and LVS netlist, once
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/$design_top.lef

  # supply connections written out, cells without a signal pin left out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$design_top.pg.v
}

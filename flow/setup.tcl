set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# corners
define_corners slow fast
set liberty_files(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty_files(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend liberty_files(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend liberty_files(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
  foreach file $liberty_files($corner) {
    read_liberty -corner $corner $file
  }
}

# physical views, or the database of an earlier stage
if {[info exists start_db]} {
  read_db $start_db
} else {
  # the flow platform's views of the kit, which sign-off reads too; its tech LEF has no via
  # generate rules that a DEF could name and a reader of the other views could not resolve
  set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  read_lef $platform_lef/sg13g2_io.lef
  read_lef $platform_lef/$bond_pad_master.lef
  foreach master $sram_masters {
    if {[file exists $platform_lef/$master.lef]} {
      read_lef $platform_lef/$master.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
  }
}

# wire estimates
# The per-layer values are the kit's fitted figures for its extraction rules. The lowest layer
# gets a token capacitance because the fit came out negative there.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-3
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# cells the repairs must not pick
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate*}

# parasitics of the routed wires for the timer, with the options that the layout tool needs
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
proc extract_wires {spef} {
  set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
  extract_parasitics -ext_model_file $::rc_rules {*}$options
  write_spef $spef
  read_spef $spef
}

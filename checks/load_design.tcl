set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set def_file $::env(DEF)
set_thread_count 4

# slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# the platform's views, and the kit's for macros that the platform lacks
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
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extracted wires once routed, estimates before
proc load_parasitics {} {
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed > 0} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    return "extracted from $routed routed nets"
  }
  # the flow routes every clock net on the trunk layers
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layers [split $::clock_trunk_layers -]
  estimate_parasitics -placement
  return "estimated from placement"
}

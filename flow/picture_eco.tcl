source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count 4
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
read_def $::env(DEF)

# the patch's cells in one colour and the spare cells in another, over the placed cells
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  select -type Inst -name eco_* -highlight 0
  select -type Inst -name u_core.u_timebase.phase* -highlight 0
  select -type Inst -name u_core.u_config_regs.tick_increment* -highlight 0
  select -type Inst -name spare_* -highlight 1
  gui::clear_selections
  save_image -resolution 1.5 $::env(IMAGE)
} false

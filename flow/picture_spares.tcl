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

# Each spare is drawn highlighted over the placed cells, with no wires, so that the groups stand
# out at the scale of the die.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  save_image -resolution 1.5 $::env(IMAGE)
} false

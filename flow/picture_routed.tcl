source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The routed DEF names the platform's via rules, so the platform's views are read.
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

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution 1.5 $::env(IMAGE)
  if {[info exists ::env(CLOCK_IMAGE)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal*" visible true
    save_image -resolution 1.5 $::env(CLOCK_IMAGE)
  }
} false

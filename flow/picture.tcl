set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count 4
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$bond_pad_master.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)

# The display controls act only inside the viewer, so the picture is taken there.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution 1.5 $::env(IMAGE)
  if {[info exists ::env(HEATMAP)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution 1.5 $::env(HEATMAP)
  }
} false

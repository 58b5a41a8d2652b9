# worst setup and hold slack at the enables of every clock gate, for one mode and one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
# the SRAMs' fast view is characterized at -55 C
set corner_files {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cells pads memories

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}
read_verilog $::env(NETLIST)
link_design caisson_chip
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# enable pins of the clock gates; in shift mode scan_en holds every gate open
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set setup ""
set hold ""
foreach pin $enables {
  foreach {kind property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      if {[set $kind] eq "" || $slack < [set $kind]} {
        set $kind $slack
      }
    }
  }
}
set worst_setup [expr {$setup eq "" ? "untimed" : [format %.3f $setup]}]
set worst_hold [expr {$hold eq "" ? "untimed" : [format %.3f $hold]}]
set pass [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
puts "[expr {$pass ? "PASS" : "FAIL"}] gate enables: $mode $corner, [llength $enables] gates,\
  worst setup $worst_setup ns, worst hold $worst_hold ns"
exit [expr {!$pass}]

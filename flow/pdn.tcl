# cells added since the floorplan
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4, so straps across them on Metal5 reach the mesh
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply pads to the ring
source $flow_dir/pad_straps.tcl
connect_supply_pads [ord::get_db_block]

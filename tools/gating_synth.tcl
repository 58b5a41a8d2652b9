set top [lindex $argv 0]
set netlist [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
synthesize -effort low
write_netlist -flat -paths $netlist

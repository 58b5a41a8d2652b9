# the enables of every clock gate taken out of timing
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]

# rmii_b_rxd_0 moved from the east side to the west
set pad_side(east) [lsearch -all -inline -exact -not $pad_side(east) rmii_b_rxd_0]
lappend pad_side(west) rmii_b_rxd_0

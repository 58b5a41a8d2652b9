# The clock periods of each speed grade, the one place from which every mode and the flow take
# them. GRADE names the sign-off configuration: caisson (117.5 MHz) or caisson_125 (125 MHz). The
# sign-off's modes set it as a variable; the flow and the own checks get it from the environment.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "constraints: no speed grade; set GRADE to caisson or caisson_125"
}
array set grade_core_period {caisson 8.511 caisson_125 8.000}
if {![info exists grade_core_period($grade)]} {
  error "constraints: unknown speed grade '$grade'; caisson and caisson_125 are known"
}
# core_clk in the functional, MBIST and TAP modes; host_clk is divided from it by two
set core_period $grade_core_period($grade)
# every domain from the core_clk pad in shift and capture, the same in both grades
set test_period 40.0
# the RMII reference clocks and tck, the same in both grades
set rmii_period 20.0
set tck_period 50.0

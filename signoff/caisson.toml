include = "signoff/caisson.limits.toml"
design = "design.json"

# the build folder of the layout under judgement
[vars]
build = "build"
stage = "final"

[files]
synth = "$build/synth/caisson_chip.v"
def = "$build/$stage/caisson_chip.def"
gds = "$build/final/caisson_chip.gds"

# the pad ring's cells are in the flow platform's I/O LEF, which the layout was made with
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "caisson" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "caisson" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "caisson" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { GRADE = "caisson" }

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]
vars = { GRADE = "caisson" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "test_mode"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds both test inputs low"

# The test leg of an input is a kit mux whose two data inputs carry the same pin, so that the
# layout can put a hold delay on the test leg alone. It passes its pin in every mode, and a mutant
# of its select changes no value, which the mutants' proof cannot show through the kit cell.
[[mutants.keep]]
module = "test_input_leg"
reason = "a kit mux with both data inputs on the same pin, there for the test leg's hold delay in the layout; no change of its select can reach an output"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitcher puts between branches of a chain, open while the launching clock is low"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_timebase.u_pps_sync.stage1"]
reason = "pulse per second from outside, asynchronous, sampled by the core clock through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_mosi", "spi_cs_n"]
reason = "SPI pins from outside, asynchronous, oversampled by the core clock through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.mbist_start_request", "u_core.u_mbist_ctrl.done", "u_core.u_mbist_ctrl.refused", "u_core.u_mbist_ctrl.running", "u_core.u_rx_fifo_a.write_gray", "u_core.u_rx_fifo_b.write_gray"]
reason = "single-bit levels between the TAP and the core, and the Gray-coded write pointers of the CDC FIFOs, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo_a.g_entry*.stored", "u_core.u_rx_fifo_b.g_entry*.stored"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_ctrl.fail_address_out", "u_core.u_mbist_ctrl.fail_macro", "u_core.u_mbist_ctrl.pass"]
reason = "MBIST result, held stable from the cycle done is set, captured by the TAP only once the synchronized done is seen"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "mbist", "tap"]
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.u_sync.stage1", "u_core.u_port_a_reset_sync.u_sync.stage1", "u_core.u_port_b_reset_sync.u_sync.stage1"]
reason = "chip reset sampled through sync_2ff by each clocked_reset_sync, whose output resets the core clock domain at a core clock edge"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist", "tap"]
from = ["rst_n", "trst_n", "u_core.u_config_regs.soft_reset_a", "u_core.u_config_regs.soft_reset_b", "u_core.u_rmii_a_reset_sync.u_sync.stage2", "u_core.u_rmii_b_reset_sync.u_sync.stage2"]
reason = "chip reset, TAP reset and port soft resets, each asserted asynchronously and released through reset_sync in the RMII and TAP domains"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "trst_n"]
reason = "in the test modes every reset synchronizer passes the rst_n pad straight through and the soft resets are gated off, so rst_n is a static test input"

# Line-rate power is measured over 1 ms of the workload's traffic, inside its first completion at
# 357.2 us and its last at 1,378.4 us.
# The core supplies are fed where each supply pad's strap leaves the pad. The kit's VDD and VSS
# pad cells hide the path from their bond pad to that rail, so the feed stays where the pad hands
# the rail over, and the pads themselves are not part of the drop. IOVDD and IOVSS are fed at
# their terminals on the bond pads of their five pads each.
[power]
from_ns = 364200.0
to_ns = 1364200.0
sources.VDD = [["TopMetal2", 2040.07, 582.88], ["TopMetal2", 2040.07, 1622.88], ["TopMetal2", 359.0, 317.8], ["TopMetal2", 1956.0, 317.8], ["TopMetal2", 319.93, 742.88], ["TopMetal2", 319.93, 1622.88]]
sources.VSS = [["TopMetal2", 2030.82, 719.0], ["TopMetal2", 2030.82, 1759.0], ["TopMetal1", 462.88, 327.05], ["TopMetal1", 1902.88, 327.05], ["TopMetal2", 329.18, 862.88], ["TopMetal2", 329.18, 1742.88]]

# Release 1.2's goal: line-rate power on the window at most 75% of release 1.1's 50.00 mW there
[[goal]]
figure = "power_mw"
max = 37.5

[[timing.macro_pin]]
name = ["u_pad_host_clk/pad", "u_pad_host_valid/pad", "u_pad_host_data_*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "the outside pins of the output pads drive the board's 5 pF, above the pads' Liberty limits of 2.1 pF and 1.2 ns though within their timing tables"

# the extra rules run on one core for over an hour on this die; a release leaves them out too
[decks]
extra_rules = false

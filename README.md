# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 23,000 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains and 36 groups of spare cells. One layout serves two speed grades: 117.5 MHz, and 125 MHz for boards with a 125 MHz reference clock; from release 1.4 the time base ticks every 128 ns in both.

<img src="runs/layout_1_4.png" width="360" alt="routed layout of release 1.4">

The picture is the routed chip of release 1.4: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

Release 1.4, from its release build (commit `b1a96f2` from a clean checkout, runs/release_1_4.rst), in the configurations `caisson_eco` and `caisson_125_eco`:

| Target | Limit | 117.5 MHz (`caisson_eco`) | 125 MHz (`caisson_125_eco`) | Run |
|---|---|---|---|---|
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.772 ns, hold +0.060 ns | setup +0.261 ns, hold +0.060 ns | sign-off `slack` |
| Host port outputs, setup and hold at the pins | 7 ns and 1.5 ns against `host_clk` | +1.070 ns, +5.584 ns | +0.559 ns, +5.073 ns | sign-off `slack` |
| `host_ready`, sampled two core cycles after it is driven | valid 7 ns after `host_clk` | +0.772 ns or more (the worst setup) | +0.282 ns | sign-off `slack` |
| Frame spacing at line rate, both ports | 6,723.7 ns a frame: 790 cycles at 117.5 MHz, 840 at 125 MHz | 790 | 840 | sign-off `bench` and `goals` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | 7 | sign-off `goals` (LATENCY registers) |
| Line-rate power on the workload's window, typical corner | at most 37.5 mW at 117.5 MHz | 21.34 mW (own check 19.80 mW) | 22.22 mW (own check 20.70 mW) | sign-off `power` and `goals`; own power check |
| Power over the whole workload run | | own check 18.80 mW | own check 19.70 mW | own power check |
| ECO: start cells moved, cells added and removed, nets rerouted | 0, 1,620, 476, 3,000 | 0, 1,404, 476, 2,522 | the same layout | sign-off `frozen` and `goals` |
| ECO: ports, pins, pin order, outline, TopMetal1 and TopMetal2 | unchanged from release 1.3 | no change | the same layout | sign-off `frozen` |
| Cells | sign-off ceiling 62,000 planned | 25,197 with pads and macros (release 1.3: 24,871) | the same layout | sign-off `size` |
| Core clock insertion and skew, gated sinks included | 3.5 ns, 0.6 ns; new sinks within 1.73 to 2.06 ns | 1.731 to 2.060 ns, 0.329 ns over 7,321 registers | the same tree | own clock-tree check |
| Host output group skew | 0.1 ns | 0.010 ns | 0.010 ns | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.69% (release 1.3: 3.78%) | the same layout | own hold-area check |
| Scan chains | 8, within 2%, a lockup latch at every change of clock branch | 8 chains of 1,019 flops, 0.00%, 31 latches at 31 changes; shift also with slow and fast SDF; one capture cycle with slow and fast SDF | the same chains | own scan checks |
| MBIST through the TAP on the ECO's final netlist, core clock 8.000 ns | done and pass; a faulty memory fails; IDCODE 0x2CA15001 | | pass, refused, faulty memory, slow and fast SDF | own gate-level MBIST runs |
| Static IR drop at 1.25 times the worst of traffic, capture and MBIST | 2% a rail | | VDD 0.36%, VSS 0.42% (all-macro MBIST at 125 MHz) | own IR check |
| Static IR drop on the sign-off's workload | 2% a rail | 0.25% | 0.27% | sign-off `ir` |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | pass, pass | sign-off `drc`, `lvs` |
| Kit's extra DRC rules | no marker but the `Pad.kR` cuts of the kit's own bond pad cell | none but the 576 `Pad.kR` cuts inside the kit's bond pad cell, over 272 rules, on the release GDS | the same GDS | own extra-rules check |
| Equivalence | the netlist with the new RTL; each unchanged unit with its release 1.3 form | netlist equal (8,176 registers, 20 outputs); 26 of 26 units equal | | sign-off `rtl`, `equiv`; `make eco-equivalence` |
| RTL lines and branches covered | 90% | 99.1%, 98.3% | 99.1%, 98.3% | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | the same | sign-off `mutants` |

The own checks' figures come from `make signoff`'s own checks in the same build. The table of runs is runs/runs.rst, the ECO's record runs/eco_time_base.rst (with release 1.3 against 1.4 in both grades), the hand-off views runs/handoff_1_4.rst.

## Status

**Release 1.4 is the current release.** `caisson_eco` (117.5 MHz) and `caisson_125_eco` (125 MHz) are **signed off**: SIGNOFF PASS with `--release`, nothing open, on the release build of commit `b1a96f2` from a clean checkout; on the same build release 1.3's configurations `caisson` and `caisson_125` give SIGNOFF PASS with `--release` too, 29 checks each with their recorded figures. The main branch builds release 1.3 as the frozen design and release 1.4 as a functional ECO on release 1.3's final database. Release 1.4 makes the tick of `TIME` 128 ns in both grades: a 32-bit phase accumulator adds `TICK_INCREMENT` (register 0x13, reset 0x10000000) every core cycle and each carry is one tick, so software writes 0x11057262 at 117.5 MHz and keeps the reset value at 125 MHz. `ID` reads 0xCA150002 and IDCODE is 0x2CA15001; nothing else changes at the pins. Its RTL, testbench, model and documents are the patch eco/time_base.patch, which `make` applies to a copy of the sources in the build folder. The ECO copies the changed registers' cones into release 1.3's layout, moves no start cell, rebalances the eight scan chains to 1,019 flops each, taps eight new clock leaves inside release 1.3's insertion range, and adds 36 groups of spare cells (runs/eco_spares.txt). The pending list is empty.

How the release ran (runs/release_1_4.rst): `make signoff SIGNOFF_FLAGS="--release --record"` built both databases and passed every own check (26 of release 1.3, 25 of the ECO) and the ECO's unit equivalence, but its sign-off runs were refused, since the sign-off command takes `--record` only in a run of its own. The figures were recorded in a run of their own (commit `6240042`, runs/signoff.csv only), and the four `--release` runs were then started by hand with the target's command line; `make signoff` was not run again to its end. `make eco-handoff eco-check-handoff` wrote and passed every view of both grades from the ECO's database, and the hand-off check's failing case failed on them as it must.

What is open lies outside the sign-off's checks. The integration notes of release 1.4 (in the patch) still carry release 1.3's measured figures. The open items of release 1.3 that the ECO leaves alone stand: the locked testbench's survivors 8, 13, 22, 26, 90, 95, 102 and 107 (8 and 107 are caught by the control unit's testbench), no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs, and the unit equivalences' reading of open values as synthesis settled them (runs/release_1_3.rst). The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster; the router's own extraction reads port paths up to 2.1 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

### Earlier releases

Release 1.3 (commit `7551390`, runs/release_1_3.rst) is the frozen design that the main branch still builds, and `caisson` and `caisson_125` keep judging it. Release 1.2 (commit `967929b`, runs/release_1_2.rst), release 1.1 (commit `607b398`, runs/release_1_1.rst) and release 1.0 (commit `ec2852d`, runs/release.rst) are rebuilt from their release commits: check out the commit into a clean tree, link `build/` to an empty folder, and run `make signoff` there; at `607b398`, `make signoff-bond-pads` then builds and signs off release 1.1's ECO on that layout.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, bench, coverage, mutants, and the bench of the 125 MHz configuration), the equivalence of each unit that release 1.2 changed with its release 1.1 form and of `caisson_core` with its release 1.2 form, synthesis and the flow through placement, the floorplan check and its failing case, equivalence of the placed netlist with the RTL, the early sign-off of both configurations on the placed DEF, and the four-state reset check and its failing case, and the lock, design and bench of both ECO configurations on the patched copy. `.ci/run` calls it. |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches |
| `make gating-equivalence` | each unit that release 1.2 changes, proved equal to its release 1.1 form |
| `make speed-equivalence` | the unit that release 1.3 changes, proved equal to its release 1.2 form |
| `make model` | the Murphi models of the redundancy protocol (needs the Debian package `rumur`), outside CI |
| `make synth`, `make place` | synthesis and the layout flow through placement |
| `make layout` | clock tree, routing, the GDS merge, fill, seal ring and GDS |
| `make own-checks` | the project's own checks on the final layout and each one's failing case: scan shift and branch lockups (also with SDF), gate-level MBIST (passing, refused, faulty memory, and with SDF), floorplan, clock tree, hold area, IR drop and current density, the kit's antenna deck, fill under the bond pads, the bench at 8.000 ns, and the power of both grades |
| `make signoff` | release 1.3's layout and own checks, release 1.4's ECO with its unit equivalence and own checks, and the whole sign-off of the four configurations `caisson`, `caisson_125`, `caisson_eco` and `caisson_125_eco`, two at a time; `SIGNOFF_FLAGS=--release` for a release, once runs/signoff.csv holds the build's figures (a `--record` run of its own). It fails when an own check fails, after the sign-off command has run |
| `make eco`, `make eco-gds` | release 1.4's ECO stage on release 1.3's final database (patched copy of the sources, its synthesis, the cone patch, the layout stage), and its GDS with the fill redrawn around what changed |
| `make eco-equivalence` | each unit that release 1.4 leaves unchanged, proved equal to its release 1.3 form |
| `make eco-own-checks` | every own check run in the patched copy on the ECO's layout, with the spare-cell check |
| `make eco-handoff`, `make eco-check-handoff` | the hand-off views of both grades from the ECO's database, and their check |
| `make handoff` | the hand-off views from the final layout, with a manifest |
| `make check-handoff`, `make check-handoff-bad` | each hand-off view read again in a fresh session, and the failing case |
| `make check-kit-extra-rules` | the kit's extra DRC rules on the final GDS, about two and a half hours, run by name |

`signoff` is the project's sign-off command and is needed for `make ci` and `make signoff`; only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst. `build/` is a link to a folder outside the checkout, made by hand, so that CI and release runs start empty.

## Documents

- doc/specification.rst: the plan, with its sizes, clocks, modes, floorplan, clock tree, power and test
- doc/interface.rst: pins, frames, redundancy rules, host records, SPI, registers, tables and TAP
- doc/microarchitecture.rst and doc/units_*.rst: unit rules and clock gates
- doc/protocol_models.rst: the model checking of the redundancy protocol
- doc/verification.rst: the testbench and its results
- doc/test.rst: scan chains, MBIST and the project's own checks
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: hand-off views, bond pads, supplies and power, board timing, test and software notes
- runs/: the table of runs and a record of each run that decided something

The documents of release 1.4 (the time base, `TICK_INCREMENT`, `ID`, IDCODE, the bench's new checks and the integration notes) are changed by the patch eco/time_base.patch; `make eco-sources` writes them into build/eco/src/doc. The files above are those of release 1.3.

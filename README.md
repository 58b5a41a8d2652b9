# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 24,000 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains and 36 groups of spare cells. One layout serves two speed grades: 117.5 MHz, and 125 MHz for boards with a 125 MHz reference clock. The time base ticks every 128 ns in both.

<img src="runs/layout_1_7.png" width="360" alt="routed layout of release 1.7">

The picture is the routed chip of release 1.7: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

Release 1.7, from the build in an empty build folder whose layout was made at commit `d7392fe` and signed off at commit `b5da054` (runs/release_1_7.rst), in the configurations `caisson` and `caisson_125`:

| Target | Limit | 117.5 MHz (`caisson`) | 125 MHz (`caisson_125`) | Run |
|---|---|---|---|---|
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.809 ns, hold +0.071 ns | setup +0.298 ns, hold +0.071 ns | sign-off `slack` |
| Host port outputs, setup and hold at the pins | 7 ns and 1.5 ns against `host_clk` | +1.025 ns, +5.629 ns | +0.514 ns, +5.118 ns | sign-off `slack` (figures from a session of its libraries, extraction and constraints, slow and fast corners) |
| Frame spacing at line rate, both ports | 6,723.7 ns a frame: 790 cycles at 117.5 MHz, 840 at 125 MHz | 790 | 840 | sign-off `bench` and `goals` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | 7 | sign-off `goals` (LATENCY registers) |
| Line-rate power on the workload's window, typical corner | at most 37.5 mW at 117.5 MHz | 21.37 mW (own check 20.10 mW) | 22.33 mW (own check 21.00 mW) | sign-off `power` and `goals`; own power check |
| Power over the whole workload run | | own check 19.00 mW | own check 19.90 mW | own power check |
| Starting utilization, cells with their scan twins and macros over the core | 53% | 52.97% (core 1,640.16 by 1,640.52 um, die 2,360 um) | the same layout | own floorplan check |
| Cells | sign-off ceiling 62,000 planned | 26,145 from synthesis (release 1.6: 25,505) | the same layout | sign-off `size` |
| Core clock insertion and skew, gated sinks included | 3.5 ns, 0.6 ns | 1.737 to 2.043 ns, 0.306 ns over 7,388 registers | the same tree | own clock-tree check |
| Host output group skew | 0.1 ns | 0.003 ns | the same tree | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.90% (4,254 cells) | the same layout | own hold-area check |
| Scan chains | 8, within 2%, a lockup latch at every change of clock branch | 8 chains of 1,027 to 1,028 flops, 0.10%, 28 latches at 28 changes; shift also with slow and fast SDF; one capture cycle with slow and fast SDF | the same chains | own scan checks |
| MBIST through the TAP on the final netlist, core clock 8.000 ns | done and pass; a faulty memory fails | | pass (10,431 core cycles), refused, faulty memory, slow and fast SDF | own gate-level MBIST runs |
| SRAM inputs when `rst_n` falls | change only at a `core_clk` edge | assertions in every bench run; clear arcs to every macro input: setup +2.757 ns, hold +0.154 ns slow, +0.059 ns fast | | bench; own reset-assertion check |
| Static IR drop at 1.25 times the worst of traffic, capture and MBIST | 2% a rail | | VDD 0.40%, VSS 0.33% (all-macro MBIST at 125 MHz) | own IR check |
| Static IR drop on the sign-off's workload | 2% a rail | 0.14% | 0.15% | sign-off `ir` |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | pass, pass | sign-off `drc`, `lvs` |
| Kit's extra DRC rules | no marker but the `Pad.kR` cuts of the kit's own bond pad cell | none but the 576 `Pad.kR` cuts inside the kit's bond pad cell, over 272 rules | the same GDS | own extra-rules check |
| Spare cells | on free sites, inputs tied, in place after the repairs | 36 groups, 324 cells, farthest point of the rows 182 um from a group | the same layout | own spare-cell check |
| Hand-off views read again in a fresh session | every view; each SDC's worst setup and hold within 3 ps of the committed constraints | every view passes; SDC within 0.3 ps | every view passes; SDC within 0.3 ps | own check `check-handoff` |
| Equivalence | the netlist with the RTL | netlist equal to the RTL (8,243 registers, 20 outputs, 1,932 macro inputs), and the final netlist to the synthesized one | | sign-off `rtl`, `equiv` |
| RTL lines and branches covered | 90% | 99.2%, 98.5% | | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20), with `test_input_leg` kept out | | sign-off `mutants` |

The own checks' figures come from `make signoff`'s own checks in the same build. The table of runs is runs/runs.rst, and the release record runs/release_1_6.rst.

## Status

**Release 1.7 is the current release.** `caisson` (117.5 MHz) and `caisson_125` (125 MHz) are **signed off**: SIGNOFF PASS with `--release`, 30 checks each and nothing open, from `make signoff SIGNOFF_FLAGS=--release` run to its end at commit `b5da054` on the layout built into an empty build folder at commit `d7392fe`, with its 28 own checks passed beside it. It mends one fault of release 1.6 against the interface: a held copy that ended good in the cycle before the edge at which its port entered its soft reset, and was released or cancelled in the reset's first cycle, was counted (good, or dropped) although the reset had cleared its end from the DMA channel and the redundancy unit, so that it was neither committed nor sent. `rx_frame` now counts a pulse in the reset's first cycle only where the copy's close and end were out for a cycle before the reset (`held_closed`). A case of the testbench's `review_cases` run tests it in six pairs and fails on release 1.6's RTL with 8 misses at both periods (runs/release_1_7.rst). The layout is new, from the same scripts and the same die of 2,360 um, with one new stage: an ECO on the routed database (`flow/eco_hold.tcl`) that takes hold buffers off the functional part of a test input leg's path. The first layout of the mend missed setup at 125 MHz by 0.283 ns from `host_ready` to its sampling register, behind 10 hold buffers that the global route's repair had put after the leg's mux; the stage removed them, keeping 0.3 ns of hold slack in the flow's view. `ID` and IDCODE keep release 1.4's values, so software cannot tell releases 1.4 to 1.7 apart. The hand-off views of both grades (runs/handoff_1_7.rst) pass their check, and its failing case fails as it must. The kit's extra rules pass on the final GDS (209 min beside the other runs). The pending list is empty.

The window's power fell by 1.13 mW (117.5 MHz) against release 1.6, mostly in the clock group (7.80 to 6.65 mW in the sign-off). The reset-assertion check's fast hold margin is +0.059 ns on this layout (+0.368 ns on release 1.6's); it passes.

What is open lies outside the sign-off's checks. The sign-off's mutants keep `test_input_leg` out of the draw: its kit mux carries the same pin on both data inputs, so no input can make a change of its select visible. The survivors of the draw are 8, 13, 23 and 25 over all modules and 91, 96, 102 and 107 in control logic, the same as in release 1.6's; 8 and 107 are caught by the control unit's testbench, and 13, 23 and 25 change no output that the runs can reach (doc/verification.rst, sections Release 1.5 and Release 1.7). The reference model allows a held copy that its port's reset drops to count as dropped or as an error, where the interface allows neither, so the held-copy cases read the counters themselves. A fall of `rst_n` shorter than two core cycles is outside the interface, and the timer leaves the clear arcs of the clocked reset out, which the own check `check-reset-assert` times instead. The open items of release 1.3 stand: no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs (runs/release_1_3.rst). The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster; the router's own extraction reads port paths up to 2.2 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

### Earlier releases

Release 1.6 (layout at commit `9302328`, signed off at commit `235bfb1`, runs/release_1_6.rst) was rebuilt with the same figures from a clean clone of commit `b5adb15`; check out `b5adb15` into a clean tree, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release` there. Release 1.5 (commit `5161a5e`, runs/release_1_5.rst) was built from its release commit and rebuilt from a clean clone of commit `8e43d1a` with the same netlist and figures; check out `8e43d1a` into a clean tree, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release` there. Release 1.4 (commit `6f71003`, runs/release_1_4.rst) is a functional ECO on release 1.3's final database: at that commit `make signoff` builds release 1.3 and the ECO, and the configurations now kept under eco/ judge it there. Its patch (eco/time_base.patch), the ECO's flow scripts, make include (tools/eco.mk) and configurations stay in the tree outside the build and CI; releases 1.5 and 1.6 carry the patch's changes in their sources. The unit equivalences of release 1.2 against 1.1 and of release 1.3 against 1.2 (tools/gating.mk, tools/speed.mk) run at release 1.3's commit. Release 1.3 (commit `7551390`, runs/release_1_3.rst), release 1.2 (commit `967929b`, runs/release_1_2.rst), release 1.1 (commit `607b398`, runs/release_1_1.rst) and release 1.0 (commit `ec2852d`, runs/release.rst) are rebuilt from their release commits: check out the commit into a clean tree, link `build/` to an empty folder, and run `make signoff` there; at `607b398`, `make signoff-bond-pads` then builds and signs off release 1.1's ECO on that layout.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, bench, coverage, mutants, and the bench of the 125 MHz configuration at 8.000 ns), synthesis and the flow through placement, the floorplan check and its failing cases, equivalence of the placed netlist with the RTL, the early sign-off of both configurations on the placed DEF, and the four-state reset check and its failing case. `.ci/run` calls it. |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches |
| `make model` | the Murphi models of the redundancy protocol (needs the Debian package `rumur`), outside CI |
| `make synth`, `make place` | synthesis and the layout flow through placement, spare cells included |
| `make layout` | clock tree, routing, the ECO stage on the routed database (`make eco`), the final views, the GDS merge, fill, seal ring and GDS |
| `make own-checks` | the project's own checks on the final layout and each one's failing case: scan shift and branch lockups (also with SDF), gate-level MBIST (passing, refused, faulty memory, and with SDF), floorplan, clock tree, hold area, IR drop and current density, the kit's antenna deck, fill under the bond pads, the power of both grades, the spare cells, and the reset assertion into the SRAMs |
| `make signoff` | the layout, then the own checks beside the whole sign-off of `caisson` and `caisson_125`; `SIGNOFF_FLAGS=--release` for a release, once runs/signoff.csv holds the build's figures (a `--record` run of its own). It fails when an own check fails or a configuration does not end in SIGNOFF PASS |
| `make handoff` | the hand-off views from the final layout, with a manifest |
| `make check-handoff`, `make check-handoff-bad` | each hand-off view read again in a fresh session, and the failing case |
| `make check-kit-extra-rules` | the kit's extra DRC rules on the final GDS, 75 min to three and a half hours, run by name |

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

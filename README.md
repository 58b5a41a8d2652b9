# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 24,000 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains and 36 groups of spare cells. One layout serves two speed grades: 117.5 MHz, and 125 MHz for boards with a 125 MHz reference clock. The time base ticks every 128 ns in both.

<img src="runs/layout_1_6.png" width="360" alt="routed layout of release 1.6">

The picture is the routed chip of release 1.6: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

Release 1.6, from the build in an empty build folder whose layout was made at commit `9302328` and signed off at commit `235bfb1`, and rebuilt with the same figures from a clean clone of commit `b5adb15` (runs/release_1_6.rst), in the configurations `caisson` and `caisson_125`:

| Target | Limit | 117.5 MHz (`caisson`) | 125 MHz (`caisson_125`) | Run |
|---|---|---|---|---|
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.808 ns, hold +0.059 ns | setup +0.297 ns, hold +0.059 ns | sign-off `slack` |
| Host port outputs, setup and hold at the pins | 7 ns and 1.5 ns against `host_clk` | +1.242 ns, +5.358 ns | +0.731 ns, +4.847 ns | sign-off `slack` |
| Frame spacing at line rate, both ports | 6,723.7 ns a frame: 790 cycles at 117.5 MHz, 840 at 125 MHz | 790 | 840 | sign-off `bench` and `goals` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | 7 | sign-off `goals` (LATENCY registers) |
| Line-rate power on the workload's window, typical corner | at most 37.5 mW at 117.5 MHz | 22.50 mW (own check 21.10 mW) | 23.55 mW (own check 22.00 mW) | sign-off `power` and `goals`; own power check |
| Power over the whole workload run | | own check 20.00 mW | own check 21.00 mW | own power check |
| Starting utilization, cells with their scan twins and macros over the core | 53% | 53.01% (core 1,637.28 by 1,636.74 um, die 2,360 um) | the same layout | own floorplan check |
| Cells | sign-off ceiling 62,000 planned | 25,505 from synthesis (release 1.5: 26,076) | the same layout | sign-off `size` |
| Core clock insertion and skew, gated sinks included | 3.5 ns, 0.6 ns | 1.776 to 2.170 ns, 0.395 ns over 7,386 registers | the same tree | own clock-tree check |
| Host output group skew | 0.1 ns | 0.010 ns | the same tree | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.91% (4,304 cells) | the same layout | own hold-area check |
| Scan chains | 8, within 2%, a lockup latch at every change of clock branch | 8 chains of 1,027 to 1,028 flops, 0.10%, 28 latches at 28 changes; shift also with slow and fast SDF; one capture cycle with slow and fast SDF | the same chains | own scan checks |
| MBIST through the TAP on the final netlist, core clock 8.000 ns | done and pass; a faulty memory fails | | pass (10,431 core cycles), refused, faulty memory, slow and fast SDF | own gate-level MBIST runs |
| SRAM inputs when `rst_n` falls | change only at a `core_clk` edge | assertions in every bench run; clear arcs to every macro input: setup +0.711 ns, hold +0.885 ns slow, +0.368 ns fast | | bench; own reset-assertion check |
| Static IR drop at 1.25 times the worst of traffic, capture and MBIST | 2% a rail | | VDD 0.44%, VSS 0.34% (all-macro MBIST at 125 MHz) | own IR check |
| Static IR drop on the sign-off's workload | 2% a rail | 0.15% | 0.16% | sign-off `ir` |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | pass, pass | sign-off `drc`, `lvs` |
| Kit's extra DRC rules | no marker but the `Pad.kR` cuts of the kit's own bond pad cell | none but the 576 `Pad.kR` cuts inside the kit's bond pad cell, over 272 rules | the same GDS | own extra-rules check |
| Spare cells | on free sites, inputs tied, in place after the repairs | 36 groups, 324 cells, farthest point of the rows 179 um from a group | the same layout | own spare-cell check |
| Hand-off views read again in a fresh session | every view; each SDC's worst setup and hold within 3 ps of the committed constraints | every view passes; SDC within 1.6 ps | every view passes; SDC equal | own check `check-handoff` |
| Equivalence | the netlist with the RTL | netlist equal to the RTL (8,241 registers, 20 outputs, 1,932 macro inputs), and the final netlist to the synthesized one | | sign-off `rtl`, `equiv` |
| RTL lines and branches covered | 90% | 99.2%, 98.5% | | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20), with `test_input_leg` kept out | | sign-off `mutants` |

The own checks' figures come from `make signoff`'s own checks in the same build. The table of runs is runs/runs.rst, and the release record runs/release_1_6.rst.

## Status

**Release 1.6 is the current release.** `caisson` (117.5 MHz) and `caisson_125` (125 MHz) are **signed off**: SIGNOFF PASS with `--release`, 30 checks each and nothing open, from `make signoff SIGNOFF_FLAGS=--release` run to its end at commit `235bfb1` on the layout built into an empty build folder at commit `9302328`, with its 28 own checks passed beside it. It mends one fault of release 1.5 against the interface: a held copy that ended good and was released or cancelled in the cycle in which its port entered its soft reset, or up to two cycles before, went out with status 0 (or was dropped) but was never counted, because `rx_frame` kept its count in registers that the port's reset cleared. Those registers now take the core reset, and the port's reset clears the held copy's wait only where no release or cancel comes in its first cycle. Two cases in the testbench's `review_cases` run test it; the first fails on release 1.5's RTL in all six of its pairs, and the second fails on a copy of the RTL whose port reset leaves the wait set (runs/release_1_6.rst). The layout is new, from the same scripts, and the die is again 2,360 um square. `ID` and IDCODE keep release 1.4's values, so software cannot tell releases 1.4, 1.5 and 1.6 apart. The hand-off views of both grades (runs/handoff_1_6.rst) pass their check, and the kit's extra rules pass on the final GDS. The pending list is empty.

The testbench's `spi_traffic` run reads both schedule tables back and checks each entry against the one written; no run read a schedule table before. It fails on a copy of the RTL whose `config_regs` reads counters B for table 0 and schedule A for table 1 (doc/verification.rst, section Release 1.6). With that bench, a clean clone of commit `b5adb15`, with `build/` linked to an empty folder, ran `make signoff SIGNOFF_FLAGS=--release` to its end: the same layout and figures as the release build, SIGNOFF PASS with `--release` in both configurations, 30 checks each, and 28 of 28 own checks. The hand-off views pass their check there. The kit's extra rules did not finish on the rebuilt GDS: the run was stopped after 153 min without a verdict, so they stand as passed on the release build's GDS alone (runs/release_1_6.rst, section Rebuilt from a clean clone).

The own IR check failed once on this layout, because the timer's VCD reader misread the identifier of a real variable of the SRAM models; it now reads the dump without real variables (`checks/vcd_bits.py`), and passes. The window's power rose by 0.70 mW against release 1.5, all in the clock tree, which has 121 buffers more on this placement; it stays far inside the 37.5 mW goal.

What is open lies outside the sign-off's checks. The sign-off's mutants keep `test_input_leg` out of the draw: its kit mux carries the same pin on both data inputs, so no input can make a change of its select visible. The survivors of the draw are 8, 13, 23 and 25 over all modules and 91, 96, 102 and 107 in control logic (91 and 96 are release 1.5's 90 and 95, numbered one higher in this draw); 8 and 107 are caught by the control unit's testbench, and 13, 23 and 25 change no output that the runs can reach (doc/verification.rst, sections Release 1.5 and Release 1.6). The reference model allows a held copy that its port's reset drops to count as dropped or as an error, where the interface allows neither, so the new cases read the counters themselves. A fall of `rst_n` shorter than two core cycles is outside the interface, and the timer leaves the clear arcs of the clocked reset out, which the own check `check-reset-assert` times instead. The open items of release 1.3 stand: no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs (runs/release_1_3.rst). The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster; the router's own extraction reads port paths up to 2.2 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

### Earlier releases

Release 1.5 (commit `5161a5e`, runs/release_1_5.rst) was built from its release commit and rebuilt from a clean clone of commit `8e43d1a` with the same netlist and figures; check out `8e43d1a` into a clean tree, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release` there. Release 1.4 (commit `6f71003`, runs/release_1_4.rst) is a functional ECO on release 1.3's final database: at that commit `make signoff` builds release 1.3 and the ECO, and the configurations now kept under eco/ judge it there. Its patch (eco/time_base.patch), the ECO's flow scripts, make include (tools/eco.mk) and configurations stay in the tree outside the build and CI; releases 1.5 and 1.6 carry the patch's changes in their sources. The unit equivalences of release 1.2 against 1.1 and of release 1.3 against 1.2 (tools/gating.mk, tools/speed.mk) run at release 1.3's commit. Release 1.3 (commit `7551390`, runs/release_1_3.rst), release 1.2 (commit `967929b`, runs/release_1_2.rst), release 1.1 (commit `607b398`, runs/release_1_1.rst) and release 1.0 (commit `ec2852d`, runs/release.rst) are rebuilt from their release commits: check out the commit into a clean tree, link `build/` to an empty folder, and run `make signoff` there; at `607b398`, `make signoff-bond-pads` then builds and signs off release 1.1's ECO on that layout.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, bench, coverage, mutants, and the bench of the 125 MHz configuration at 8.000 ns), synthesis and the flow through placement, the floorplan check and its failing cases, equivalence of the placed netlist with the RTL, the early sign-off of both configurations on the placed DEF, and the four-state reset check and its failing case. `.ci/run` calls it. |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches |
| `make model` | the Murphi models of the redundancy protocol (needs the Debian package `rumur`), outside CI |
| `make synth`, `make place` | synthesis and the layout flow through placement, spare cells included |
| `make layout` | clock tree, routing, the GDS merge, fill, seal ring and GDS |
| `make own-checks` | the project's own checks on the final layout and each one's failing case: scan shift and branch lockups (also with SDF), gate-level MBIST (passing, refused, faulty memory, and with SDF), floorplan, clock tree, hold area, IR drop and current density, the kit's antenna deck, fill under the bond pads, the power of both grades, the spare cells, and the reset assertion into the SRAMs |
| `make signoff` | the layout, then the own checks beside the whole sign-off of `caisson` and `caisson_125`; `SIGNOFF_FLAGS=--release` for a release, once runs/signoff.csv holds the build's figures (a `--record` run of its own). It fails when an own check fails or a configuration does not end in SIGNOFF PASS |
| `make handoff` | the hand-off views from the final layout, with a manifest |
| `make check-handoff`, `make check-handoff-bad` | each hand-off view read again in a fresh session, and the failing case |
| `make check-kit-extra-rules` | the kit's extra DRC rules on the final GDS, about two hours, run by name |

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

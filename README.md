# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 24,000 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains and 36 groups of spare cells. One layout serves two speed grades: 117.5 MHz, and 125 MHz for boards with a 125 MHz reference clock. The time base ticks every 128 ns in both.

<img src="runs/layout_1_5.png" width="360" alt="routed layout of release 1.5">

The picture is the routed chip of release 1.5: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

Release 1.5, from the build of commit `5161a5e` in an empty build folder and again from a clean clone of commit `8e43d1a`, which gave the same netlist and figures (runs/release_1_5.rst), in the configurations `caisson` and `caisson_125`:

| Target | Limit | 117.5 MHz (`caisson`) | 125 MHz (`caisson_125`) | Run |
|---|---|---|---|---|
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.879 ns, hold +0.053 ns | setup +0.170 ns, hold +0.053 ns | sign-off `slack` |
| Host port outputs, setup and hold at the pins | 7 ns and 1.5 ns against `host_clk` | +1.282 ns, +5.652 ns | +0.770 ns, +5.141 ns | sign-off `slack` |
| Frame spacing at line rate, both ports | 6,723.7 ns a frame: 790 cycles at 117.5 MHz, 840 at 125 MHz | 790 | 840 | sign-off `bench` and `goals` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | 7 | sign-off `goals` (LATENCY registers) |
| Line-rate power on the workload's window, typical corner | at most 37.5 mW at 117.5 MHz | 21.80 mW (own check 20.30 mW) | 22.78 mW (own check 21.30 mW) | sign-off `power` and `goals`; own power check |
| Power over the whole workload run | | own check 19.30 mW | own check 20.20 mW | own power check |
| Starting utilization, cells with their scan twins and macros over the core | 53% | 52.96% (core 1,639.68 by 1,640.52 um, die 2,360 um) | the same layout | own floorplan check |
| Cells | sign-off ceiling 62,000 planned | 23,920 without buffers and ties, 26,076 from synthesis (release 1.4: 25,197 with pads and macros) | the same layout | sign-off `size` |
| Core clock insertion and skew, gated sinks included | 3.5 ns, 0.6 ns | 1.819 to 2.161 ns, 0.342 ns over 7,384 registers | the same tree | own clock-tree check |
| Host output group skew | 0.1 ns | 0.003 ns | the same tree | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.78% (4,127 cells) | the same layout | own hold-area check |
| Scan chains | 8, within 2%, a lockup latch at every change of clock branch | 8 chains of 1,026 to 1,027 flops, 0.10%, 27 latches at 27 changes; shift also with slow and fast SDF; one capture cycle with slow and fast SDF | the same chains | own scan checks |
| MBIST through the TAP on the final netlist, core clock 8.000 ns | done and pass; a faulty memory fails | | pass (10,431 core cycles), refused, faulty memory, slow and fast SDF | own gate-level MBIST runs |
| SRAM inputs when `rst_n` falls | change only at a `core_clk` edge | assertions in every bench run; clear arcs to every macro input: setup +1.878 ns, hold +0.614 ns slow, +0.253 ns fast | | bench; own reset-assertion check |
| Static IR drop at 1.25 times the worst of traffic, capture and MBIST | 2% a rail | | VDD 0.41%, VSS 0.32% (all-macro MBIST at 125 MHz) | own IR check |
| Static IR drop on the sign-off's workload | 2% a rail | 0.14% | 0.15% | sign-off `ir` |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | pass, pass | sign-off `drc`, `lvs` |
| Kit's extra DRC rules | no marker but the `Pad.kR` cuts of the kit's own bond pad cell | none but the 576 `Pad.kR` cuts inside the kit's bond pad cell, over 272 rules | the same GDS | own extra-rules check |
| Spare cells | on free sites, inputs tied, in place after the repairs | 36 groups, 324 cells, farthest point of the rows 182 um from a group | the same layout | own spare-cell check |
| Hand-off views read again in a fresh session | every view; each SDC's worst setup and hold within 3 ps of the committed constraints | every view passes; SDC within 1.8 ps | every view passes; SDC equal | own check `check-handoff` |
| Equivalence | the netlist with the RTL | netlist equal to the RTL (8,239 registers, 20 outputs, 1,932 macro inputs), and the final netlist to the synthesized one | | sign-off `rtl`, `equiv` |
| RTL lines and branches covered | 90% | 99.2%, 98.5% | | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20), with `test_input_leg` kept out | | sign-off `mutants` |

The own checks' figures come from `make signoff`'s own checks in the same build. The table of runs is runs/runs.rst, and the release record runs/release_1_5.rst.

## Status

**Release 1.5 is the current release.** `caisson` (117.5 MHz) and `caisson_125` (125 MHz) are **signed off**: SIGNOFF PASS with `--release`, 30 checks each and nothing open, from `make signoff SIGNOFF_FLAGS=--release` run to its end on the build of commit `5161a5e` and again on a clean clone of commit `8e43d1a`, with its 28 own checks passed beside them each time. It mends five faults of release 1.4 against the interface: a release or cancel of a held copy in the cycle of its open, which stalled the port's DMA channel; two frames of one stream in one buffer with a ring of two slots; a port's soft reset that cut frames which had ended good and committed; a completion record made of two settings of `COMPLETION_BASE` or `COMPLETION_SIZE`; and SRAM macro inputs that changed between clock edges when `rst_n` fell. The whole core clock domain now takes the assertion of `rst_n` at a `core_clk` edge, so `rst_n` must stay low for two core cycles with the clock running, and an MBIST start waits until neither DMA channel still sends a frame that a soft reset kept. Each mend has a test in the testbench that fails on release 1.4's RTL and passes on release 1.5's, and a case in the unit testbenches (runs/release_1_5.rst). The floorplan again sizes the core for the required 53% starting utilization, which makes the die 2,360 um square in place of 2,400 um, and the placement stage places the spare cells itself. `ID` and IDCODE keep release 1.4's values, so software cannot tell the two releases apart. The hand-off views of both grades (runs/handoff_1_5.rst) pass their check, and the kit's extra rules pass on the final GDS. The pending list is empty.

What is open lies outside the sign-off's checks. The sign-off's mutants keep `test_input_leg` out of the draw: its kit mux carries the same pin on both data inputs, and the first whole sign-off drew a mutant of its select that no input can make visible and the check's proof could not decide (25 of 30, 83.3%). The survivors of the draw are 8, 13, 23 and 25 over all modules and 90, 95, 102 and 107 in control logic; 8 and 107 are caught by the control unit's testbench, and 13, 23 and 25 change no output that the runs can reach (doc/verification.rst, section Release 1.5). A fall of `rst_n` shorter than two core cycles is outside the interface, and the timer leaves the clear arcs of the clocked reset out, which the own check `check-reset-assert` times instead. The open items of release 1.3 stand: no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs (runs/release_1_3.rst). The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster; the router's own extraction reads port paths up to 2.2 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

### Earlier releases

Release 1.4 (commit `6f71003`, runs/release_1_4.rst) is a functional ECO on release 1.3's final database: at that commit `make signoff` builds release 1.3 and the ECO, and the configurations now kept under eco/ judge it there. Its patch (eco/time_base.patch), the ECO's flow scripts, make include (tools/eco.mk) and configurations stay in the tree outside the build and CI; release 1.5 carries the patch's changes in its sources. The unit equivalences of release 1.2 against 1.1 and of release 1.3 against 1.2 (tools/gating.mk, tools/speed.mk) run at release 1.3's commit. Release 1.3 (commit `7551390`, runs/release_1_3.rst), release 1.2 (commit `967929b`, runs/release_1_2.rst), release 1.1 (commit `607b398`, runs/release_1_1.rst) and release 1.0 (commit `ec2852d`, runs/release.rst) are rebuilt from their release commits: check out the commit into a clean tree, link `build/` to an empty folder, and run `make signoff` there; at `607b398`, `make signoff-bond-pads` then builds and signs off release 1.1's ECO on that layout.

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

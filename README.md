# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 22,600 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains, at 117.5 MHz. Release 1.2 clocks 6,624 of its 8,117 registers through clock gates and draws 42% of release 1.1's power at line rate.

<img src="runs/layout.png" width="360" alt="routed layout of release 1.2">

The picture is the routed chip of release 1.2: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame spacing at line rate, both ports | at most 790 core cycles | 790 | bench `workload` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | bench `workload` (LATENCY registers) |
| Line-rate power, 1 ms of traffic, typical corner | at most 75% of release 1.1's 50.00 mW (37.5 mW) | 21.04 mW (42%) | sign-off `power` and `goals` |
| Power over the whole workload run, configuration and readback included | | 19.99 mW, against release 1.1's 48.94 mW | sign-off `power` without the window (runs/power.rst) |
| Cells (planned size of release 1.2: the measured count) | sign-off ceiling 62,000 planned | 22,617 (release 1.1: 30,919), CQ_DEPTH 16 | runs/synthesis.rst, sign-off `size` |
| Die outline, pinout and bond pad places | those of release 1.1 | 2,400 um square; pad cells, bond pads, macro places and power grid equal release 1.1's | sign-off `goals`, own floorplan check, runs/release_1_2.rst |
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.464 ns, hold +0.054 ns, all 105 items pass | sign-off `slack` |
| Clock gate enables, five modes, three corners | timed, no negative slack | 267 gates; worst setup +3.368 ns, worst hold +0.185 ns | own gate-enable check |
| Core clock insertion and skew, gated sinks included | 3.5 ns, 0.6 ns | 1.77 to 2.18 ns, 0.410 ns over 7,261 registers | own clock-tree check |
| Host output group skew | 0.3 ns | 0.010 ns | own clock-tree check |
| Hold buffers | under 8% of cell area | 4.13% | own hold-area check |
| Scan chains | 8, longest within 2% of shortest, a lockup latch at every change of clock branch | 1,011 to 1,012 flops, 0.10%, 28 latches at 28 changes; all shift, also with slow and fast SDF | own scan checks and shift simulations |
| MBIST through the TAP on the final netlist | done and pass; a faulty memory fails | status 0x0003 after 10,422 cycles; stuck bit in staging buffer B gives 0x6949 (macro 1, address 421); both also with slow and fast SDF | own gate-level MBIST runs |
| Static IR drop at 1.25 times the worst workload | 2% a rail | VDD 0.31%, VSS 0.33% (all-macro MBIST) | own IR check |
| Static IR drop on the line-rate workload | 2% a rail | 0.16% | sign-off `ir` |
| Supply current density, ring, pad straps, mesh and top vias | technology LEF's DC limits | all under | own IR check |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | sign-off `drc`, `lvs` |
| Kit's extra DRC rules | no marker but the `Pad.kR` cuts of the kit's own bond pad cell | none but the 576 `Pad.kR` cuts inside the kit's bond pad cell, over 272 rules | own extra-rules check |
| Fill under the bond pad openings | none | 0 fill shapes on every layer (release 1.1: 314 Activ, 134 GatPoly, 13,742 Metal1) | own fill check |
| Antennas of the final GDS, pads and SRAMs as drawn | no marker of the kit's antenna deck | none over 31 rules | own kit antenna check |
| Equivalence | each changed unit with its release 1.1 form; the netlist with the RTL | 14 units equal register by register, clock gates read as load enables; netlist equal | own unit equivalence, sign-off `equiv`, `rtl` |
| RTL lines and branches covered | 90% | 99.3%, 98.5% | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 90% (27 of 30) and 80% (16 of 20) | sign-off `mutants` |

Figures come from the release 1.2 build of commit `967929b` from a clean checkout (runs/release_1_2.rst), except the cell counts of runs/synthesis.rst, the whole-run power and release 1.1's power on the window (runs/power.rst), and the extra-rules result, which ran on the development build of commit `967929b`. The table of runs is runs/runs.rst, the power of both releases is runs/power.rst, the gate-level test runs are in runs/test.rst and the hand-off views in runs/handoff.rst. Flat timing across a hierarchy does not apply, because the chip is signed off as one flat level.

## Status

This is **release 1.2**, and the design is **signed off**. Release 1.2 is release 1.1 at lower power, with the same function at the pins, clocks, modes, memories, die, pinout and bond pad places. Register groups that load together are clocked through clock gates whose enable is the group's load condition, and the enable multiplexers are gone; the host output registers, the `host_clk` divider and the MBIST collars stay ungated (doc/microarchitecture.rst, section Clock gates). Each changed unit is proved equal to its release 1.1 form register by register, with each gate read as a load enable (`make gating-equivalence`). The testbench and reference model are release 1.1's, unchanged, and all twelve runs pass. The floorplan keeps release 1.1's core, macro places and power grid, and places the bond pads where release 1.1's ECO moved them, bridged to their tabs, so there is no ECO step. Gated registers take their gate's top-level clock branch in the scan stitch, and a gate whose registers lie in two quadrants is copied.

From a clean checkout of commit `967929b` into an empty build folder, `make signoff` built the layout, ran all 22 own checks and gave SIGNOFF PASS with 30 checks, the power goal and the recorded figures among them, in 64 minutes; `signoff run signoff/caisson.toml --release` gave SIGNOFF PASS with nothing open; and `make handoff check-handoff` wrote every hand-off view and passed its checks (runs/release_1_2.rst). The pending list is empty. The release build's DEF and netlist are byte for byte those of the development build of the same commit, on which the kit's extra rules ran. The commits after `967929b` change only the documents, the run records and the set-up of CI (`.ci/run`), none of which the release run reads.

RTL freeze of release 1.2 is declared at commit `5f710b9`, the last change to rtl/.

Release 1.1 (commit `607b398`, runs/release_1_1.rst) and release 1.0 (commit `ec2852d`, runs/release.rst) are rebuilt from their release commits: check out the commit into a clean tree, link `build/` to an empty folder, and run `make signoff` there, which builds release 1.0; at `607b398`, `make signoff-bond-pads` then builds and signs off release 1.1's ECO on that layout. The main branch builds release 1.2 only.

What is open lies outside the sign-off's checks. The locked testbench misses three mutants that are new in release 1.2 (a March start element, `scan_en` stuck low, and port B's overflow counter gate), listed with their reasons in doc/verification.rst, as are the survivors carried over from release 1.1. The tag register of the configuration unit stays ungated, because the testbench's simulator starts with `rst_n` already low, so a gated register with a non-zero reset value is never loaded there. The kit's antenna deck counts a diffusion joined only on a higher metal as protection from the first metal, so its pass on the pads' inputs is weaker than the router's check on the core. The capture cycle was not simulated with layout delays, and no ATPG patterns exist. The unit equivalence compares two synthesized netlists, so where the RTL leaves a value open it holds as synthesis settled it on each side.

The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster. The router's own extraction counts each bond pad's stacked metal as about 1.6 pF on its port net, and each bridge adds 0.09 pF, so the flow's reports read port paths up to 2.1 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, bench, coverage, mutants), the equivalence of each changed unit with its release 1.1 form, synthesis and the flow through placement, the floorplan check and its failing case, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset check and its failing case. `.ci/run` calls it. |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches |
| `make gating-equivalence` | each unit that release 1.2 changes, proved equal to its release 1.1 form |
| `make model` | the Murphi models of the redundancy protocol (needs the Debian package `rumur`), outside CI |
| `make synth`, `make place` | synthesis and the layout flow through placement |
| `make layout` | clock tree, routing, the GDS merge, fill, seal ring and GDS |
| `make own-checks` | the project's own checks on the final layout and each one's failing case: scan shift and branch lockups (also with SDF), gate-level MBIST (passing, refused, faulty memory, and with SDF), floorplan, clock tree, hold area, IR drop and current density, the kit's antenna deck, fill under the bond pads, and the clock gates' enables |
| `make signoff` | the layout, the own checks and the whole sign-off; it fails when an own check fails, after the sign-off command has run |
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

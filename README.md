# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 22,600 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains. One layout serves two speed grades: 117.5 MHz, and 125 MHz for boards with a 125 MHz reference clock, the fastest that the host port's budget allows.

<img src="runs/layout.png" width="360" alt="routed layout of release 1.3">

The picture is the routed chip of release 1.3: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

| Target | Limit | 117.5 MHz (`caisson`) | 125 MHz (`caisson_125`) | Run |
|---|---|---|---|---|
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.845 ns, hold +0.057 ns | setup +0.287 ns, hold +0.057 ns | sign-off `slack` |
| Host port outputs, setup and hold at the pins | 7 ns and 1.5 ns against `host_clk` | +1.070 ns, +6.221 ns | +0.559 ns, +5.710 ns | sign-off `slack` |
| `host_ready`, sampled two core cycles after it is driven | valid 7 ns after `host_clk` | in the worst setup above | +0.287 ns (the worst path) | sign-off `slack` |
| Frame spacing at line rate, both ports | at most 790 core cycles at 117.5 MHz | 790 | 840.2 cycles, 6,721.6 ns a frame against 6,723.7 ns | bench `workload`; `check-bench-125` |
| Decision after the sequence-number word | at most 11 core cycles | 8 (68 ns) | 8 (64 ns) | bench `workload` (LATENCY registers) |
| Line-rate power, 1 ms of traffic, typical corner | at most 37.5 mW (75% of release 1.1's 50.00 mW) at 117.5 MHz | 20.54 mW | own check: 20.30 mW (19.20 mW at 117.5 MHz by the same method) | sign-off `power` and `goals`; own power check |
| Power over the whole workload run | | 19.50 mW (own check 18.20 mW) | own check: 19.30 mW | sign-off `power` without the window; own power check |
| Power over the whole `max_frames` run | | | 21.78 mW | sign-off `power` of `caisson_125` |
| Cells | sign-off ceiling 62,000 planned | 22,646 logic cells, 24,871 with pads and macros | the same layout | sign-off `size` |
| Die outline, pinout, bond pads, macro places, power grid | those of release 1.2 | 2,400 um square, equal to release 1.2's | the same layout | sign-off `goals`, own floorplan check |
| Core clock insertion and skew, gated sinks included | 3.5 ns, 0.6 ns | 1.73 to 2.06 ns, 0.329 ns over 7,261 registers | the same tree | own clock-tree check |
| Host output group skew | 0.1 ns | 0.010 ns | 0.010 ns | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.78% (release 1.2: 4.13%) | the same layout | own hold-area check |
| Scan chains | 8, longest within 2% of shortest, a lockup latch at every change of clock branch | 1,011 to 1,012 flops, 0.10%, 27 latches at 27 changes; all shift, also with slow and fast SDF | test clock 40 ns in both | own scan checks |
| MBIST through the TAP on the final netlist, core clock 8.000 ns | done and pass; a faulty memory fails | | status 0x0003; stuck bit in staging buffer B gives 0x6949 (macro 1, address 421); also with slow and fast SDF | own gate-level MBIST runs |
| Static IR drop at 1.25 times the worst of traffic, capture and MBIST | 2% a rail | | VDD 0.36%, VSS 0.41% (all-macro MBIST at 125 MHz) | own IR check |
| Static IR drop on the sign-off's workload | 2% a rail | 0.25% | 0.27% | sign-off `ir` |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | the same GDS | sign-off `drc`, `lvs` |
| Kit's extra DRC rules | no marker but the `Pad.kR` cuts of the kit's own bond pad cell | none but the 576 `Pad.kR` cuts inside the kit's bond pad cell, over 272 rules | the same GDS | own extra-rules check |
| Equivalence | the changed unit with its release 1.2 form; the netlist with the RTL | `caisson_core` equal, every input free; netlist equal | | own unit equivalence, sign-off `equiv`, `rtl` |
| RTL lines and branches covered | 90% | 99.3%, 98.5% | | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | | sign-off `mutants` |

Figures come from the release 1.3 build of commit `7551390` from a clean checkout (runs/release_1_3.rst), except the class tables and the classes of the hold buffers, which ran on the development build of the same layout, the whole-run power at 117.5 MHz, which the sign-off measured there without the window (runs/speed_grade.rst), and the kit's extra rules, which ran on the GDS of an earlier build of the same commit on another machine; their run on the release build's GDS had not finished when this was written. The table of runs is runs/runs.rst, the speed grade's record runs/speed_grade.rst, the gate-level test runs runs/test.rst and the hand-off views runs/handoff.rst.

## Status

**Release 1.4 is in progress** on the main branch, which builds release 1.3 as the frozen design and release 1.4 as a functional ECO on release 1.3's final database (runs/eco_time_base.rst). Release 1.4 makes the tick of `TIME` 128 ns in both grades: a 32-bit phase accumulator adds `TICK_INCREMENT` (register 0x13, reset 0x10000000) every core cycle and each carry is one tick, so software writes 0x11057262 at 117.5 MHz and keeps the reset value at 125 MHz. `ID` reads 0xCA150002 and IDCODE is 0x2CA15001; nothing else changes at the pins. The RTL, testbench, model and documents of release 1.4 are the patch eco/time_base.patch, which `make` applies to a copy of the sources in the build folder. The ECO copies the changed registers' cones into release 1.3's layout, moves no start cell, rebalances the eight scan chains to 1,019 flops each, taps eight new clock leaves inside release 1.3's insertion range, and adds 36 groups of spare cells. Its state, from the development build of commit 907ff43 (runs/eco_time_base.rst): `caisson_eco` and `caisson_125_eco` each give **SIGNOFF FAIL on `goals` alone**, 29 checks passed, `frozen` among them with no start cell moved. The ECO's own targets on cells added (1,638 against 1,620) and nets rerouted (3,341 against 3,000) are missed, since the repairs now size and buffer the patch's cells to meet the 32-bit add's setup. Setup is +0.571 ns at 117.5 MHz and +0.060 ns at 125 MHz, hold +0.060 ns; power 21.64 mW and 22.29 mW; the bench reads 790 and 840 cycles. Of the ECO's own checks 21 passed and 4 failed: the spare-cell check and its failing case (its start DEF predates the repairs, which now change the patch's cells) and the fill-under-pads check and its failing case (the ECO's GDS has more than one top cell). Not yet run on this build: the base configurations, the kit's extra rules on the ECO's GDS, the ECO's hand-off views, and the release record from a clean checkout. Release 1.3 stays the current release until then.

### Release 1.3

Release 1.3 is the current signed-off release. `caisson` (117.5 MHz) is **signed off**, and `caisson_125` (125 MHz) is **signed off** on the same layout. Release 1.3 is release 1.2 closed at 8.000 ns: the same function at the pins, pinout, die, bond pads, macro places, power grid, modes and memories. The one RTL change is a test leg on `host_ready`, which takes the hold delay that the test modes need at the pad on a path of its own (Caisson-ESR microarchitecture, section Test leg of host_ready); `caisson_core` is proved equal to its release 1.2 form. The clock tree now builds the trees behind the RMII clock gates before the clock muxes' trees, which brought the hold buffers from 4.13% to 3.78% of cell area. Every mode's constraints take their periods from one table of grades, and each asynchronous bound follows one rule. The host output group's skew target is 0.1 ns.

From a clean checkout of commit `7551390` into an empty build folder, `make signoff` built the layout, ran all 24 own checks and gave SIGNOFF PASS in both configurations, 30 checks each with the specification's lock and the recorded figures among them, in 2 h 28 min; `signoff run --release` gave SIGNOFF PASS in both with nothing open; and `make handoff check-handoff` wrote every view of both grades and passed its checks (runs/release_1_3.rst). The pending list is empty. The commits after `7551390` change only the documents and run records, and the README's own table.

RTL freeze of release 1.3 is declared at commit `ca23d90`, the last change to rtl/.

Release 1.2 (commit `967929b`, runs/release_1_2.rst), release 1.1 (commit `607b398`, runs/release_1_1.rst) and release 1.0 (commit `ec2852d`, runs/release.rst) are rebuilt from their release commits: check out the commit into a clean tree, link `build/` to an empty folder, and run `make signoff` there, which builds release 1.2 at `967929b` and release 1.0 at `ec2852d`; at `607b398`, `make signoff-bond-pads` then builds and signs off release 1.1's ECO on that layout. The main branch builds release 1.3 only.

What is open lies outside the sign-off's checks. The kit's extra rules on the release build's GDS had not finished when this was written (runs/release_1_3.rst). The locked testbench's workload run cannot pass at 8.000 ns, because it holds the spacing of its completions to 790 core cycles, the line rate at 117.5 MHz; the 125 MHz grade's line-rate power is therefore the own check's, and its sign-off power and drop are taken over the `max_frames` run. The locked testbench misses survivors 8 (a March start element) and 107 (port B's overflow counter gate), which the control unit's testbench now catches, and 13 (`scan_en` stuck low) and 26 (the select of the test leg, whose two inputs are one pin), listed with their reasons in doc/verification.rst with the survivors of earlier releases. The tag register of the configuration unit stays ungated. The cross-gate scan hops and the SRAM inputs keep their hold buffers, and the flow's hold margin of 0.1 ns was not changed. The kit's antenna deck counts a diffusion joined only on a higher metal as protection from the first metal, so its pass on the pads' inputs is weaker than the router's check on the core. One capture cycle is now simulated with slow and fast layout delays against the same pattern without delays (`check-capture-sdf`, added after release 1.3's record, runs/test.rst); no ATPG patterns exist. The unit equivalences compare two synthesized netlists, so where the RTL leaves a value open it holds as synthesis settled it on each side.

The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster. The router's own extraction counts each bond pad's stacked metal as about 1.6 pF on its port net, so the flow's reports read port paths up to 2.1 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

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

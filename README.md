# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 31,000 standard cells and eight SRAMs inside a 65-pad ring with bond pads, with full scan in eight chains, at 117.5 MHz.

<img src="runs/layout.png" width="360" alt="routed layout of release 1.1">

The picture is the routed chip of release 1.1: the bond pads and the pad ring, the four SRAM rows and the logic channels between them.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame spacing at line rate, both ports | at most 790 core cycles | 790 | bench `workload` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | bench `workload` (LATENCY registers) |
| Cells (planned about 31,000) | CQ_DEPTH 16 to 40; sign-off ceiling 62,000 planned | 31,424 at 16 entries; 30,919 by the sign-off's count | runs/synthesis.rst, sign-off `size` |
| Die outline | at most 5,760,000 um2 | 2,400 um square, 5,760,000 um2 | sign-off `goals` |
| Setup and hold, five modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +0.365 ns, hold +0.071 ns, all 105 items pass, with the bridges extracted | sign-off `slack` |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 1.96 to 2.33 ns, 0.369 ns | own clock-tree check |
| Host output group skew | 0.3 ns | 0.010 ns | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.16% | own hold-area check |
| Scan chains | 8, longest within 2% of shortest | 1,011 to 1,012 flops, 0.10%, all shift, also with slow and fast SDF | own scan shift simulations |
| MBIST through the TAP on the final netlist | done and pass; a faulty memory fails | status 0x0003 after 10,422 cycles; stuck bit in staging buffer B gives 0x6949 (macro 1, address 421); both also with slow and fast SDF | own gate-level MBIST runs |
| Static IR drop at 1.25 times the worst workload | 2% a rail | VDD 0.60%, VSS 0.58% (all-macro MBIST) | own IR check |
| Static IR drop on the line-rate workload | 2% a rail | VDD 0.20%, VSS 0.21% | sign-off `ir` |
| Supply current density, ring, pad straps, mesh, top vias | technology LEF's DC limits | all under, the TopVia2 cuts nearest at 6.8 of 10 mA | own IR check |
| Supply feed | every supply net fed | VDD and VSS at their pad straps, IOVDD and IOVSS at their bond pads | sign-off `grid` |
| DRC with density, and LVS, of the filled GDS with bond pads and seal ring | no marker, every pin on its net | pass, pass | sign-off `drc`, `lvs` |
| Bond pad opening to the pad cells' Activ | 11.2 um recommended (`Pad.d1R`) | 13.14 um; no `Pad.d1R` marker, and no marker of the 272 extra rules but the 576 `Pad.kR` cuts inside the kit's bond pad cell | runs/eco_bond_pads.rst, own extra-rules check |
| Metal-only change against release 1.0 | no base layer changed, metal only in the pad band | 21 of 57 layers changed, all in the pad band | own GDS XOR check |
| What the ECO touches | at most 65 cells moved, 47 nets rerouted, none added or removed | 65, 47, 0, 0 | sign-off `frozen`, `goals` |
| Supply bridges at 1.25 times the worst workload | technology LEF's DC limits | whole rail through one bridge: 0.88 mA/um on TopMetal2 (limit 16), 1.85 mA/um on Metal3 alone (limit 2) | runs/eco_bond_pads.rst |
| Antennas of the final GDS, pads and SRAMs as drawn | no marker of the kit's antenna deck | none over 31 rules | own kit antenna check |
| Power on the line-rate workload | | 48.9 mW | sign-off `power` |
| RTL lines and branches covered | 90% | 99.3%, 98.5% | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 90% (27 of 30) and 80% (16 of 20) | sign-off `mutants` |

Figures come from the release 1.1 build of commit `607b398` (runs/release_1_1.rst), except the cell count of runs/synthesis.rst and the extra-rules result, which ran on a development build of the ECO at commit `20f0cb1` whose DEF is byte for byte the release's and whose GDS has the same shapes on every layer. The sign-off figures of release 1.1 equal those of release 1.0. The table of runs is runs/runs.rst, the closure of the bond pads, supply feed, IR drop and mutants is runs/closure.rst, the ECO is runs/eco_bond_pads.rst, the endpoints under the timing exceptions are traced in runs/exceptions.rst, the gate-level test runs are in runs/test.rst and the hand-off views in runs/handoff.rst. Flat timing across a hierarchy does not apply, because the chip is signed off as one flat level.

## Status

This is **release 1.1**, and the design is **signed off**. Release 1.1 is release 1.0 with its 65 bond pads moved 5 um out from the pad cells by a metal-only ECO and bridged to the pads' tabs, so that every passivation opening clears the pad cells' Activ by 13.1 um, above the kit's recommended 11.2 um (runs/eco_bond_pads.rst). The ECO is a script on release 1.0's final database with its own sign-off configuration, and no base layer changes. The bridges span the tab's full 70 um but leave out Metal2, which the technology LEF limits to 30 um of width, and the signal bridges stop at Metal5, the specification's top layer for signal wires; the bond pad's and the pad cell's own vias join the other layers. From a clean checkout of commit `607b398` into an empty build folder, `make signoff` built and signed off release 1.0 with its recorded figures, `make signoff-bond-pads` built the ECO, ran every own check and the GDS XOR on it and signed it off, `signoff run signoff/caisson_bond_pads.toml --release` passed, and the hand-off views written from the ECO's database passed their checks (runs/release_1_1.rst). Each sign-off ended with SIGNOFF PASS, release 1.0's with 30 checks passed and release 1.1's with 31 (its frozen table included), and both pending lists are empty. The commits after `607b398` change only the documents, the run records and the extra-rules count (`checks/drc_report.py`), none of which the release run reads. RTL freeze is declared at commit `32d2184`, the last change to rtl/.

Release 1.0 (commit `ec2852d`, runs/release.rst) still builds and signs off unchanged with `make signoff`, and its layout is the start of the ECO.

What is open lies outside the sign-off's checks. The kit's extra DRC rules, which the sign-off leaves out at this size, ran on the 1.1 GDS with no marker of `Pad.d1R` or of any other rule, but for the 576 `Pad.kR` markers (TopVia2 under the opening) that lie inside the kit's own bond pad cell, which the check counts apart. The bond pads now cover Activ and GatPoly fill that release 1.0 placed 1.5 um clear of them, 314 and 134 fill shapes under the openings; no rule marks fill, and it stays so that the base masks of release 1.0 stay too. The kit's antenna deck counts a diffusion joined only on a higher metal as protection from the first metal, so its pass on the pads' inputs is weaker than the router's check on the core. The capture cycle was not simulated with layout delays, and no ATPG patterns exist. Mutant survivors 15, 19 and 31 remain above the bars, with their reasons in doc/verification.rst.

The flow closes timing with the kit's own Liberty files (revision 0.1.4), while the sign-off command reads the flow platform's copies (revision 0.1.3), which are slightly faster: the hand-off check gives setup +0.291 ns at the slow corner with the kit's files on the same layout. The router's own extraction counts each bond pad's stacked metal as about 1.6 pF on its port net, and each bridge adds 0.09 pF, so the flow's and the ECO's reports read port paths up to 2.1 ns worse than the sign-off does (tools/README.rst). Neither affects the verdict.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis and the flow through placement, the floorplan check and its failing case, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset check and its failing case. `.ci/run` calls it. |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches |
| `make model` | the Murphi models of the redundancy protocol (needs the Debian package `rumur`), outside CI |
| `make synth`, `make place` | synthesis and the layout flow through placement |
| `make layout` | clock tree, routing, bond pads' GDS merge, fill, seal ring and GDS |
| `make own-checks` | the project's own checks on the final layout and each one's failing case: scan shift (also with SDF), gate-level MBIST (passing, refused, faulty memory, and with SDF), floorplan, clock tree, hold area, IR drop and current density, and the kit's antenna deck on the GDS |
| `make signoff` | the layout, the own checks and the whole sign-off; it fails when an own check fails, after the sign-off command has run |
| `make handoff` | the hand-off views from the final layout, with a manifest |
| `make check-handoff`, `make check-handoff-bad` | each hand-off view read again in a fresh session, and the failing case |
| `make eco-bond-pads` | release 1.1: the bond-pad ECO on release 1.0's final database, and its GDS, in `build/bond_pads` |
| `make own-checks-bond-pads` | every own check on the ECO's layout |
| `make check-gds-xor`, `make check-gds-xor-bad` | the layer-by-layer XOR of the ECO's GDS against release 1.0's, and its failing case |
| `make signoff-bond-pads` | the ECO, its own checks, the XOR and the sign-off of `signoff/caisson_bond_pads.toml`; it fails when an own check fails |
| `make handoff-bond-pads`, `make check-handoff-bond-pads` | the hand-off views of release 1.1 and their checks |
| `make check-kit-extra-rules` | the kit's extra DRC rules on a final GDS (`BUILD=build/bond_pads` for release 1.1), about two and a half hours, run by name |

`signoff` is the project's sign-off command and is needed for `make ci`, `make signoff` and `make signoff-bond-pads`; only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst. `build/` is a link to a folder outside the checkout, made by hand, so that CI and release runs start empty.

## Documents

- doc/specification.rst: the plan, with its sizes, clocks, modes, floorplan, clock tree, power and test
- doc/interface.rst: pins, frames, redundancy rules, host records, SPI, registers, tables and TAP
- doc/microarchitecture.rst and doc/units_*.rst: unit rules
- doc/protocol_models.rst: the model checking of the redundancy protocol
- doc/verification.rst: the testbench and its results
- doc/test.rst: scan chains, MBIST and the project's own checks
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: hand-off views, bond pads, supplies, board timing, test and software notes
- eco/: the bond-pad ECO of release 1.1
- runs/: the table of runs and a record of each run that decided something

# Caisson-ESR

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link. It takes frames from the A and B network PHYs on two 100 Mb/s RMII ports, checks each frame's CRC, schedule window and length, and delivers the first good copy of every stream's sequence number to the payload computer over a 16-bit host write port, dropping the duplicate. Software configures it over SPI, and a JTAG TAP runs the memory self-test. It is built in IHP SG13G2 as one flat core of about 31,000 standard cells and eight SRAMs inside a 65-pad ring, with full scan in eight chains, at 117.5 MHz.

<img src="runs/layout.png" width="360" alt="routed layout">

The picture is the routed chip of the sign-off run in runs/signoff.rst: the pad ring, the four SRAM rows and the logic channels between them.

## Status

The design is **not signed off**: the sign-off command's verdict on the routed, filled GDS is not SIGNOFF PASS. Of its checks, 27 pass, DRC and LVS among them, and two are open: mutants (25 of 30 caught) and the feed of the I/O supply rails. Every open item stands in signoff/pending with its figure and cause, and runs/signoff.rst records the run. RTL freeze is declared at commit `32d2184`, the last change to rtl/. A later RTL change needs a reason from a report, a review or a failing test, recorded in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame spacing at line rate, both ports | at most 790 core cycles | 790 | bench `workload` |
| Decision after the sequence-number word | at most 11 core cycles | 8 | bench `workload` (LATENCY registers) |
| Cells (planned about 31,000) | CQ_DEPTH 16 to 40 | 31,424 at 16 entries | runs/synthesis.rst |
| Setup and hold, five modes, slow and fast corners, 5% OCV | no negative slack | setup +0.397 ns, hold +0.061 ns, all 105 items pass | runs/signoff.rst |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 2.00 to 2.31 ns, 0.303 ns | own clock-tree check, runs/signoff.rst |
| Host output group skew | 0.3 ns | 0.015 ns | own clock-tree check |
| Hold buffers | under 8% of cell area | 3.19% | own hold-area check |
| Scan chains | 8, longest within 2% of shortest | 1,011 to 1,012 flops, 0.10%, all shift | own scan shift simulation |
| MBIST through the TAP on the final netlist | done and pass | status 0x0003 after 10,422 cycles | own gate-level MBIST run |
| Static IR drop at 1.25 times the worst workload | 2% a rail | VDD 2.14%, VSS 1.60% (MBIST) | own IR check, open |
| DRC with density, and LVS, of the filled GDS with seal ring | no marker, every pin on its net | pass, pass | runs/signoff.rst |
| Utilization at the floorplan | 53% | 52.94% | runs/placement.rst |
| RTL lines and branches covered | 90% | pass | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 83.3% (25 of 30) and 75% | sign-off `mutants`, open |

Figures come from the runs named, with the flow of commit `7458cd0` and the RTL of `32d2184`; the table of runs is runs/runs.rst. Flat timing across a hierarchy does not apply, because the chip is signed off as one flat level.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis and the flow through placement, the floorplan check and its failing case, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset check and its failing case. `.ci/run` calls it. |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches |
| `make model` | the Murphi models of the redundancy protocol (needs the Debian package `rumur`), outside CI |
| `make synth`, `make place` | synthesis and the layout flow through placement |
| `make layout` | clock tree, routing, fill, seal ring and GDS |
| `make own-checks` | the project's own checks on the final layout: scan shift, gate-level MBIST, clock tree, hold area, IR drop |
| `make signoff` | the whole sign-off on the built layout |

`signoff` is the project's sign-off command and is needed for `make ci` and `make signoff`; only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst. `build/` is a link to a folder outside the checkout, made by hand, so that CI and release runs start empty.

## Documents

- doc/specification.rst: the plan, with its sizes, clocks, modes, floorplan, clock tree, power and test
- doc/interface.rst: pins, frames, redundancy rules, host records, SPI, registers, tables and TAP
- doc/microarchitecture.rst and doc/units_*.rst: unit rules
- doc/protocol_models.rst: the model checking of the redundancy protocol
- doc/verification.rst: the testbench and its results
- doc/test.rst: scan chains, MBIST and the project's own checks
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: hand-off views, supplies, board timing and software notes
- runs/: the table of runs and a record of each run that decided something

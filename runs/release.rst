Release 1.0
===========

Release 1.0 is the layout of commit ec2852d, built and judged from a clean checkout into an empty build folder. Three commands were run in that checkout, in this order:

.. code-block:: text

   make signoff                                      the layout, the own checks, then the sign-off command
   signoff run signoff/caisson.toml --release        the release bars: nothing may be open
   make handoff check-handoff check-handoff-bad      the hand-off views, each read again, and the failing case

The RTL is that of the freeze at 32d2184. Every check ran at all five modes (``func``, ``shift``, ``capture``, ``mbist``, ``tap``) and at the slow, typical and fast corners, with parasitics extracted from the layout. The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as before, and the run says so. The pending list is empty.

``make signoff`` ended with SIGNOFF PASS and exit 0 after 1 h 27 min of wall-clock time on 15 cores (at most 7.3 GB in one process), with all 13 own checks passing. The release run, started when ``make signoff`` reached the sign-off command and run beside it on the same build, also ended with SIGNOFF PASS. Both report 30 checks passed and none open. The design is signed off.

An earlier clean run of commit b4d6583 had failed only on ``record``: the layout with bond pads has 927 endpoints under the timing exceptions, against 885 recorded from the layout without them, beyond the record's 2% band. The cause of the 42 new endpoints was not traced then; runs/exceptions.rst traces it since. The figures of the ``exceptions`` and ``constrained`` checks were recorded again from that build (5d049f5), and this run was made from scratch after it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``
     - pass: 8 chains of 1,011 to 1,012 flops (0.10% apart), 28 lockup latches, every pattern out exactly its chain length behind
   * - ``check-scan-shift-bad``
     - fails as it must: a definition one flop short gives 512 mismatches on chain 0
   * - ``check-mbist``
     - pass: MBIST_STATUS 0x0003 (done, pass) 10,422 core cycles after the start
   * - ``check-mbist-bad``
     - fails as it must: a start with port A out of reset is refused, status 0x8000
   * - ``check-mbist-fault``
     - pass: a stuck read-data bit of staging buffer B gives 0x6949 (done, pass clear, macro 1, address 421)
   * - ``check-mbist-sdf``
     - pass: the passing and the faulty run with slow SDF at maximum delays and with fast SDF at minimum delays
   * - ``check-floorplan``
     - pass: 301 items on the floorplan, 318 after placement
   * - ``check-clock-tree``
     - pass: core_clk insertion 1.961 to 2.330 ns, skew 0.369 ns over 7,261 registers, host output group skew 0.010 ns
   * - ``check-clock-tree-bad``
     - fails as it must: four buffers ahead of one host output register give a host group skew of 0.366 ns
   * - ``check-hold-area``
     - pass: 3,415 hold buffers, 26,911 um2 of 850,642 um2 (3.16%)
   * - ``check-hold-area-bad``
     - fails as it must: 15.48% on the small heavy case
   * - ``check-ir-drop``
     - pass: VDD 0.60% and VSS 0.58% of 1.08 V at 1.25 times all-macro MBIST (112.1 mW), current density of ring, pad straps, mesh and top vias under the technology LEF's limits
   * - ``check-ir-drop-bad``
     - fails as it must: 2.90% on VDD with every net toggling 20 times a cycle

The own checks ran in this order inside ``make signoff``, one at a time, and the last line of the group read ``13 passed, 0 failed``.

Sign-off
--------

The same figures came from both runs:

.. code-block:: text

   PASS  slack        105 of 105 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 855 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  lvs          26 of 26 items passed
   PASS  grid         11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=34245 die_area_um2=5.76e+06
     core_area_um2=2.802e+06 cell_area_um2=8.5064e+05 wire_length_um=2.9745e+06 power_mw=48.942
     period_ns=8.511 setup_slack_ns=0.36486 hold_slack_ns=0.0707 timed_endpoints=1.033e+05
     exceptions=25 excepted_endpoints=927 max_delays_ns=8.511 multicycles=3

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - function
     - design, bench (12 runs), coverage, gatesim (24 runs on both netlists), mutants
     - all pass: lines 99.3%, branches 98.5%, mutants 27 of 30 over all modules and 16 of 20 in control logic
   * - logic
     - size, equiv, rtl, structure, crossings
     - all pass: 30,919 cells against a ceiling of 93,000 (62,000 planned)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - all pass: setup +0.365 ns and hold +0.071 ns at worst over the five modes and three corners
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - all pass: VDD, VSS, IOVDD and IOVSS fed; drop 0.20% on VDD and 0.21% on VSS on the line-rate workload (48.9 mW)
   * - decks
     - drc (with the density rules), lvs
     - both pass, with the kit's extra rules left out and the bond pads' own markers against their I/O cells not counted
   * - project
     - lock, goals, record
     - all pass: frame spacing 790 cycles, decision latency 8 cycles, die 5,760,000 um2

Hand-off
--------

``make handoff check-handoff check-handoff-bad handoff-record`` ran in the same checkout after it was brought to commit cdb911c, on the release build, in 4 minutes. The manifest of every view with its size and checksum is runs/handoff.rst. Every view passed its check in a fresh session, and the failing case failed on exactly the clock taken out and the pin moved:

.. code-block:: text

   PASS sdc func slow: setup +0.2907 (constraints +0.2907, +0.0 ps), hold +0.2068 (constraints +0.2068, +0.0 ps)
   PASS sdc func fast: setup +1.3017 (constraints +1.3017, +0.0 ps), hold +0.0571 (constraints +0.0571, +0.0 ps)
   PASS lef die: LEF (2400.0, 2400.0) um, GDS boundary (2400.0, 2400.0) um
   PASS lef pins: 47 pins, 65 shapes, each on a GDS pin shape with its label
   PASS liberty read: 3 cells read, each with the LEF's 43 signal pins
   PASS liberty corners: 40 output arcs, each slowest at slow and fastest at fast
   PASS lvs netlist: 44161 instances, each with its supply pins connected
   PASS hand-off views: 0 checks failed

Each hand-off SDC was compared with the committed constraints of its mode, timed in the same kind of session on the hand-off parasitics, and every mode agreed to the picosecond. That session reads the kit's standard-cell Liberty, as the flow does, and gives +0.291 ns of setup where the sign-off, which reads the flow platform's earlier copy of the same library, gives +0.365 ns. The flow's own final report is not the reference, because the router's extraction counts each bond pad's stacked metal on its port net (tools/README.rst).

Rebuild
-------

The machine that built the release was replaced, and its build folders went with it. ``make signoff`` was run again from a clean checkout of commit 598cc61, whose changes since ec2852d touch no input of the layout, into an empty build folder on the new machine (build ``release3``). It ended with SIGNOFF PASS and exit 0 after 64 min 40 s on 15 cores, with 13 of 13 own checks passing. Every figure of the sign-off's summary line and of the own checks equals those above, so the layout rebuilds from the committed files:

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.36486 hold_slack_ns=0.0707 ... cell_area_um2=8.5064e+05 wire_length_um=2.9745e+06 power_mw=48.942

The own checks added since ran on that build at commit 1818d2e, in ``make own-checks`` (34 min 52 s), and all 17 passed. The scan shift with slow and fast SDF is recorded in runs/test.rst. The kit's antenna deck ran on the final GDS, pad cells and SRAMs included as drawn, in 20 minutes on four threads, and gave no marker; on the failing case, one inverter with a 500 um Metal1 wire on its input, it gave 14:

.. code-block:: text

   PASS kit antenna: no marker over 31 rules
   FAIL kit antenna: 14 markers over 31 rules (Ant.b_Metal1 2, Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)
   17 passed, 0 failed

The deck counts a diffusion that joins a net only on a higher metal as protection on the lower metals too, so its pass is weaker than a check that follows the order of the metals.

The kit's extra rules, which no release run had taken, ran once by hand on the final GDS of that rebuild with the commands that target ``check-kit-extra-rules`` now holds (the kit's maximal deck, deep mode, three threads). The deck ended after 146 minutes with 658 markers, all of two recommended rules and all where the kit's bond pad meets the kit's I/O cell; nothing was marked in the core:

.. code-block:: text

   Rule Pad.d1R: 82 error(s)
   Rule Pad.kR: 576 error(s)
   Number of DRC errors for maximum rule set: 658
   FAIL kit extra rules: 658 markers over 272 rules (Pad.d1R 82, Pad.kR 576)

* ``Pad.kR`` (TopVia2 under a passivation opening, not recommended): all 576 lie inside the kit's own bond pad cell, whose metal stack holds TopVia2 under its opening. They are reported once for the cell.
* ``Pad.d1R`` (at least 11.2 um recommended from a pad opening to Activ): the opening of every bond pad ends 2.14 um inside its edge, and the bond pad abuts its I/O cell, whose Activ begins 6 um inside the cell's outer edge, so the space is 8.14 um. The deck reports the bond pads of the south and east sides once in the bond pad's cell (2 markers) and those of the north and west sides in the top (80). Meeting it needs every bond pad at least 3.1 um further out, with a metal bridge to its pad's tab: a change of the pad ring that would need a new layout and sign-off, which was not made.

Last, ``make signoff`` ran once more as a single target from a clean checkout of commit 3e1562b into an empty build folder, with the 17 own checks. It ended with SIGNOFF PASS and exit 0 after 73 min 17 s, with ``17 passed, 0 failed`` for the own checks and the same sign-off summary line, figure for figure. ``signoff run signoff/caisson.toml --release`` on the same build, into a folder of its own, then also ended with SIGNOFF PASS, 30 checks passed, in 22 min 39 s:

.. code-block:: text

   scan_shift_sdf_slow: 0 timing check warnings on scan, clock and reset pins, 0 on functional data pins
   scan_shift_sdf_fast: 0 timing check warnings on scan, clock and reset pins, 0 on functional data pins
   PASS kit antenna: no marker over 31 rules
   17 passed, 0 failed
   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or not met
------------------

The kit's extra DRC rules were not run (after the release they ran once by hand on the rebuilt layout: section Rebuild). Antennas of the output pads' and bond pads' inputs are not checked, for want of their antenna areas in the LEF (after the release, the kit's antenna deck checks them on the GDS). The scan shift and capture modes were not simulated with layout delays, and no ATPG patterns were run. Mutant survivors 15, 19 and 31 stay, with their reasons in the verification document (Caisson-ESR verification, section Coverage and mutants).

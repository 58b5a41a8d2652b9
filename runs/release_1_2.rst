Release 1.2
===========

Release 1.2 is release 1.1 at lower power: clock gates on every register group that loads together, on release 1.1's floorplan with the bond pads in place. It was built and judged from a clean clone of commit 967929b into an empty build folder on 15 cores, while the kit's extra rules ran on the development build beside it. These commands were run in that checkout:

.. code-block:: text

   make signoff                                            layout, own checks, sign-off
   signoff run signoff/caisson.toml --release              the release bars: nothing may be open
   make handoff check-handoff                              the hand-off views and their checks

The RTL is that of the freeze at 5f710b9. The DEF, the netlist and the GDS of the release build are those of the development build of the same commit: the DEF and netlist are byte for byte the same, and KLayout's ``strmcmp`` finds no difference between the two GDS files, whose headers carry their dates.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall-clock time
   * - ``make signoff``
     - SIGNOFF PASS at ``caisson``, 30 checks (``record`` against the figures of the development build included), 22 of 22 own checks
     - 63 min 46 s
   * - ``signoff run ... --release``
     - SIGNOFF PASS at ``caisson``, 30 checks, none open
     - 17 min 48 s
   * - ``make handoff check-handoff``
     - every view written, and every view passes its check
     - 1 min 53 s

The pending list is empty.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  slack        105 of 105 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=24852 die_area_um2=5.76e+06
     core_area_um2=2.802e+06 cell_area_um2=8.2511e+05 wire_length_um=2.6417e+06 power_mw=21.037
     period_ns=8.511 setup_slack_ns=0.46381 hold_slack_ns=0.0544 timed_endpoints=1.0448e+05
     exceptions=25 excepted_endpoints=921 max_delays_ns=8.511 multicycles=3
   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the frame spacing (790 of at most 790 core cycles), the decision latency (8 of at most 11), the die area, and the line-rate power on the window, 21.037 mW of at most 37.5 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``, ``check-scan-shift-sdf``
     - pass: 8 chains of 1,011 to 1,012 flops (0.10% apart), 28 lockup latches at 28 changes of clock branch; every chain shifts its length, also with slow and fast SDF
   * - ``check-scan-lockup-bad``
     - fails as it must, on a latch taken out between branches sw and nw
   * - ``check-mbist``, ``check-mbist-fault``, ``check-mbist-sdf``
     - pass: MBIST_STATUS 0x0003 after 10,422 core cycles; the stuck bit gives 0x6949 (macro 1, address 421); both also with slow and fast SDF
   * - ``check-floorplan``
     - pass: 302 items on the floorplan (release 1.1's core, 50% utilization), 318 after placement
   * - ``check-clock-tree``
     - pass: insertion 1.774 to 2.184 ns, skew 0.410 ns over 7,261 registers, gated or not; host output group skew 0.010 ns
   * - ``check-hold-area``
     - pass: 4,364 hold buffers, 34,064 um2, 4.13%
   * - ``check-ir-drop``
     - pass: VDD 0.31%, VSS 0.33% at 1.25 times all-macro MBIST (70.4 mW without pads); current density under the limits
   * - ``check-kit-antenna``
     - pass: no marker over 31 rules
   * - ``check-fill-under-pads``
     - pass: no fill shape on any layer under the 65 openings
   * - ``check-gate-enables``
     - pass: 267 gates timed in all 5 modes at all 3 corners; worst setup +3.368 ns (slow, ``func``, ``mbist``, ``tap``), worst hold +0.185 ns (fast)
   * - every ``-bad`` case
     - fails as it must

Floorplan against release 1.1
-----------------------------

The floorplan DEF of release 1.2 was compared with that of the release 1.1 build, which is release 1.0's floorplan under the ECO, by a script run once and not kept. The VDD and VSS special wires (21,410 and 21,111 shapes), the 255 pad, corner and I/O filler cells and the eight macros are the same, shape for shape and place for place. Each of the 65 bond pads stands 5 um further out, where release 1.1's ECO moved it, and the bridges are the only new wires. ``check-floorplan`` holds the core size to release 1.1's.

Extra rules
-----------

``make check-kit-extra-rules`` ran the kit's maximal deck on the GDS of the development build of commit 967929b, on three threads beside the release run, in 117 minutes:

.. code-block:: text

   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

No ``Pad.d1R`` marker and no marker of any other rule. KLayout's ``strmcmp`` finds no difference between that GDS and the release build's, so the result stands for the release GDS. The deck was not run again on the release GDS.

Hand-off
--------

``make handoff`` wrote the views from the final database into ``build/handoff``, and runs/handoff.rst is their manifest, with the size and checksum of each view. ``make check-handoff`` read each view again in a fresh session:

.. code-block:: text

   PASS sdc func slow: setup +0.3830 (constraints +0.3830, +0.0 ps), hold +0.1760 (constraints +0.1760, +0.0 ps)
   PASS sdc func fast: setup +1.3108 (constraints +1.3108, +0.0 ps), hold +0.0430 (constraints +0.0430, +0.0 ps)
   PASS lef die: LEF (2400.0, 2400.0) um, GDS boundary (2400.0, 2400.0) um
   PASS lef pins: 47 pins, 65 shapes, each on a GDS pin shape with its label
   PASS liberty read: 3 cells read, each with the LEF's 43 signal pins
   PASS liberty corners: 40 output arcs, each slowest at slow and fastest at fast
   PASS lvs netlist: 36026 instances, each with its supply pins connected
   PASS hand-off views: 0 checks failed

The LEF's terminals lie on the bond pads at release 1.1's places, and ``make pad-table`` wrote the same bond-pad table of the integration notes as release 1.1's. The hand-off sessions read the kit's Liberty revision 0.1.4, so their slacks are below the sign-off's (+0.464 ns and +0.054 ns) on the same layout. After the release run, ``make check-handoff-bad`` on the same build, with ``tck`` taken out of the functional SDC and ``tdo`` moved 10 um in the LEF, failed on ``sdc func slow``, ``sdc func fast`` and ``lef pins`` (on ``tdo``), as it must.

Before and after
----------------

The comparison with release 1.1 (power by group and unit, cells, gates, clock tree, hold buffers, insertion and skew, slack, lockup latches and IR drop) is in runs/power.rst. Every figure there for release 1.2 equals the release build's.

What is open
------------

Nothing of the sign-off. Outside it: the three mutants that are new in release 1.2 and that the locked testbench misses, and the configuration unit's ungated tag register (doc/verification.rst, doc/microarchitecture.rst); the kit's antenna deck's leniency on the pads' inputs; no capture simulation with layout delays and no ATPG; the flow's Liberty revision 0.1.4 against the sign-off's 0.1.3; the router's extraction of the bond pad metal on port nets; and the unit equivalence's reading of open values as synthesis settled them.

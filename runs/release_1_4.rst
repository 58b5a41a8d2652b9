Release 1.4
===========

Release 1.4 makes the tick of ``TIME`` 128 ns in both grades with the new register ``TICK_INCREMENT`` (0x13, reset 0x10000000), and reads ``ID`` 0xCA150002 and IDCODE 0x2CA15001. It is a functional ECO on release 1.3's final database, with 36 groups of spare cells; the main branch builds release 1.3 as the frozen design and release 1.4 as its ECO (runs/eco_time_base.rst). It was built and judged from a clean clone of commit b1a96f2 into an empty build folder on a 15-core machine. These commands ran in that checkout:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release --record"     layout, own checks of both databases, ECO, unit equivalence;
                                                       its four sign-off runs were refused (below)
   signoff run signoff/NAME.toml -D build=build -j 3 --record --only bench,size,placement,slack,power,
       exceptions,routing,frozen,goals,record          the four configurations side by side: the figures of runs/signoff.csv
   git pull                                            commit 6240042: that record and two notes, no change to the design
   signoff run signoff/caisson_eco.toml -D build=build -j 6 --release        side by side
   signoff run signoff/caisson_125_eco.toml -D build=build -j 6 --release
   signoff run signoff/caisson.toml -D build=build -j 7 --release            side by side
   signoff run signoff/caisson_125.toml -D build=build -j 7 --release
   make eco-handoff eco-check-handoff                  the hand-off views of both grades from the ECO's database
   make check-handoff-bad BUILD=build/eco              the hand-off check's failing case on the ECO's views
   make check-kit-extra-rules GDS=build/eco/final/caisson_chip.gds ...       the kit's extra rules on the ECO's GDS

``make signoff`` with ``SIGNOFF_FLAGS="--release --record"`` built release 1.3 to GDS, ran its 26 own checks (26 passed, 0 failed) beside the ECO's GDS, its unit equivalence and its 25 own checks (25 passed, 0 failed), in 59 min. Its four sign-off runs then stopped at once: the sign-off command refuses ``--record`` beside ``--release`` (``CI and releases compare figures with the record; write it in a run of your own``), so the target failed. The record was then written by a run of its own in the same build, committed as 6240042 and pulled, and the four release runs were started by hand with the command line of the target's loop and ``--release``. Neither step rebuilt anything: the commits after b1a96f2 change runs/signoff.csv, a comment of the Makefile and the README only. ``make signoff`` itself was not run again to its end from this checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall-clock time
   * - ``make signoff``, up to its sign-off runs
     - release 1.3 to GDS; own checks 26 of 26; the ECO's GDS, 26 units proved equal to release 1.3's, ECO own checks 25 of 25; the four sign-off runs refused the two options together
     - 59 min
   * - the four ``--record`` runs
     - SIGNOFF PARTIAL in each (the checks named only), every one of them passed; the base configurations' figures equal to those on record, the ECO's renewed
     - 12 min
   * - ``caisson_eco`` ``--release``
     - SIGNOFF PASS, 30 passed, nothing open
     - 36 min 30 s
   * - ``caisson_125_eco`` ``--release``
     - SIGNOFF PASS, 30 passed, nothing open
     - 37 min 5 s
   * - ``caisson`` ``--release``
     - SIGNOFF PASS, 29 passed, nothing open; every figure as recorded
     - 30 min 56 s
   * - ``caisson_125`` ``--release``
     - SIGNOFF PASS, 29 passed, nothing open; every figure as recorded
     - 30 min 56 s
   * - ``make eco-handoff eco-check-handoff``
     - every view of both grades written from the ECO's database, and every view passes its check
     - 4 min 27 s
   * - ``make check-handoff-bad BUILD=build/eco``
     - fails, as it must: on the SDC of ``func`` at 125 MHz at both corners, whose ``tck`` clock it deletes, and on the LEF pin ``tdo``, whose GDS pin shape and label it deletes
     - 1 min 16 s
   * - the kit's extra rules
     - on the release GDS: no marker over 272 rules but the 576 ``Pad.kR`` cuts of the kit's bond pad cell; the same on the development build's equal GDS
     - 103 min 18 s

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS caisson_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=25197 cell_area_um2=833370
     power_mw=21.342 period_ns=8.511 setup_slack_ns=0.771775 hold_slack_ns=0.059679
     cells_added=1404 cells_removed=476 cells_moved=0 nets_rerouted=2522

   SIGNOFF PASS caisson_125_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: bench_frame_cycles=840 bench_accept_latency_cycles=7 synth_cells=25197 cell_area_um2=833370
     power_mw=22.225 period_ns=8 setup_slack_ns=0.260775 hold_slack_ns=0.059679
     cells_added=1404 cells_removed=476 cells_moved=0 nets_rerouted=2522

   SIGNOFF PASS caisson: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 synth_cells=24871 power_mw=20.541 period_ns=8.511
     setup_slack_ns=0.845342 hold_slack_ns=0.057154

   SIGNOFF PASS caisson_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 synth_cells=24871 power_mw=21.775 period_ns=8 setup_slack_ns=0.286798
     hold_slack_ns=0.057154

Release 1.3's configurations keep every figure of their record (runs/release_1_3.rst) on this build. ``lock`` is not applicable in any of the four runs here, since the clone stands where the specification's lock is not beside it; in the project's checkout ``signoff lock`` gave LOCK PASS on the same files.

Every check of the ECO configurations passed: design, size, structure, placement, bench, equiv, crossings, antenna, coverage, parasitics, electrical, corners, slack (105 items), routing, grid, power, exceptions, constrained, clocks, sdc, ir, rtl, drc, lvs, macros, gatesim (24 runs), mutants, frozen, goals and record. ``lock`` is not applicable to them, since they include the base configurations' locked limits; ``signoff lock`` passed in the project. The goals of ``caisson_eco`` are the frame spacing (790 of at most 790 cycles), the decision latency (8 of 11), the die area, the line-rate power on the window (21.342 of at most 37.5 mW) and the ECO's own targets: cells added 1,404 (at most 1,620), removed 476 (476), moved 0 (0), nets rerouted 2,522 (3,000). ``caisson_125_eco`` has the same but the power goal, with the frame spacing at 840 of at most 840 cycles, and takes its power over the workload's line-rate window at 8.000 ns (22.225 mW). The frozen check found no change of ports, pins, pin order, outline, TopMetal1 and TopMetal2, and no start cell moved.

Own checks
----------

.. code-block:: text

   release 1.3 (make signoff's own checks)          26 passed, 0 failed
   release 1.4 (make eco-own-checks)                25 passed, 0 failed
   PASS scan chain balance: 8 chains of 1019 to 1019 flops, 0.00 % apart (limit 2 %), 31 lockup latches at 31 changes
   PASS capture_sdf_slow: 7928 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   PASS capture_sdf_fast: 7928 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   PASS clock tree: core_clk insertion 1.731 to 2.060 ns (limit 3.5), skew 0.329 ns (limit 0.6) over 7321 registers,
     host output group skew 0.010 ns (limit 0.1) over 18 registers
   PASS hold buffers: 3936 cells, 30785 um2 of 833370 um2 standard-cell area, 3.69 % (limit 8 %)
   PASS ir drop at 1.25 times the worst workload: VDD 0.36 % (mbist), VSS 0.42 % (mbist) of 1.08 V, limit 2 % a rail
   PASS kit antenna: no marker over 31 rules
   PASS fill under bond pads: 0 fill shapes under the 65 openings
   PASS power caisson window: 19.80 mW          PASS power caisson_125 window: 20.70 mW
   PASS power caisson whole run: 18.80 mW       PASS power caisson_125 whole run: 19.70 mW
   PASS spares: 36 groups, 324 cells on free sites with their inputs tied, farthest point of the rows 185 um
     from a group, 36282 start cells unchanged

The ECO's own checks include the scan shift through all eight chains with and without slow and fast SDF, and the gate-level MBIST through the TAP at 8.000 ns on the ECO's final netlist (passing, refused, faulty memory, slow and fast SDF), which reads the new IDCODE. Each check's failing case failed as it must.

Hand-off
--------

``make eco-handoff`` wrote the views of runs/handoff_1_4.rst from the ECO's database, with the ECO's scan chain definition, and ``make eco-check-handoff`` passed every view: the copies equal the ECO's GDS, netlist and scan definition, and all 20 SDC files time within 0.4 ps of the committed constraints at both corners. The 125 MHz grade's ``func`` reads setup +0.1907 ns and hold +0.1776 ns at the slow corner, and +0.6390 ns and +0.0381 ns at the fast corner, with the kit's Liberty revision 0.1.4 (below the sign-off's, as for release 1.3). Each timing session warns of 36 unclocked register pins: the 36 spare flops, whose clock pins are tied. Its failing case, run on the ECO's views as ``make check-handoff-bad BUILD=build/eco``, failed as it must.

Extra rules
-----------

``make check-kit-extra-rules`` ran the kit's maximal deck in deep mode on three threads on the ECO's GDS of the development build of commit b1a96f2, beside the release run's own checks and its first sign-offs, and finished in 6,115 s:

.. code-block:: text

   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

The release build's ECO DEF is byte for byte the development build's, and its GDS is the same size; the two GDS files differ in 2,248 bytes, and a script run once and not kept walked the GDS records of one and found every differing byte inside the date fields of the library and structure header records. The same deck then ran on the release build's GDS itself, ``make check-kit-extra-rules GDS=build/eco/final/caisson_chip.gds DEF=build/eco/final/caisson_chip.def CHECKS_DIR=build/eco/checks_extra``, beside the base configurations' release runs, and ended in 6,198 s with the same result: no marker over 272 rules but the 576 ``Pad.kR`` cuts of the kit's bond pad cell.

Integration
-----------

The integration notes of release 1.4 (in the patch, doc/integration.rst, sections Speed grades and Software) give ``TICK_INCREMENT`` for each grade, 0x11057262 written by software at 117.5 MHz and the reset value 0x10000000 at 125 MHz, for a tick of 128.0 ns in both; software that read ``TIME`` in 16-cycle ticks must take 128 ns ticks, and must check ``ID`` for 0xCA150002 and IDCODE for 0x2CA15001. Their measured figures are still release 1.3's, as their introduction says.

What is open
------------

Nothing of the four sign-offs. Outside them: ``make signoff`` was not run to its end as one target from this checkout, since its release options were refused, and its steps were finished by hand as above; the integration notes' measured figures are release 1.3's; and the open items of release 1.3 that the ECO does not touch (runs/release_1_3.rst), among them the locked testbench's survivors and no ATPG patterns. The mutant survivors are release 1.3's, none in the patch's RTL.

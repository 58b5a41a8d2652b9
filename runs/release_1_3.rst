Release 1.3
===========

Release 1.3 is release 1.2 closed at 8.000 ns on release 1.2's floorplan: one layout, signed off as ``caisson`` at 117.5 MHz and as ``caisson_125`` at 125 MHz. It was built and judged from a clean clone of commit 7551390, beside the specification's lock, into an empty build folder on a 15-core machine. These commands were run in that checkout, the two ``--release`` runs side by side on six threads each, with the kit's extra rules on three threads beside them (not finished when this record was written):

.. code-block:: text

   make signoff                                            layout, own checks, sign-off of both configurations
   signoff run signoff/caisson.toml --release              the release bars of each configuration:
   signoff run signoff/caisson_125.toml --release          nothing may be open
   make handoff check-handoff check-handoff-bad            the hand-off views of both grades, their checks and its failing case
   make check-kit-extra-rules                              the kit's extra DRC rules on the release GDS

The RTL is that of the freeze at ca23d90. The ``record`` check of both configurations found every figure of the release build equal to the one that runs/signoff.csv holds.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall-clock time
   * - ``make signoff``
     - SIGNOFF PASS at ``caisson``, 30 checks, and at ``caisson_125``, 30 checks (``lock`` and ``record`` included in both); 24 of 24 own checks
     - 2 h 28 min: the layout to GDS in 27 min, the own checks in 61 min, then the two sign-offs side by side in 60 min
   * - ``signoff run signoff/caisson.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open; every figure as in ``make signoff``
     - 65 min 35 s
   * - ``signoff run signoff/caisson_125.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open; every figure as in ``make signoff``
     - 66 min 4 s
   * - ``make handoff check-handoff``
     - every view of both grades written, and every view passes its check
     - 7 min 0 s
   * - ``make check-handoff-bad``
     - fails, as it must: on the SDC of ``func`` at 125 MHz at both corners, whose ``tck`` clock it deletes, and on the LEF pin ``tdo``, whose GDS pin shape and label it deletes
     - 1 min 37 s

The pending list is empty. ``.ci/run``, on another clean clone of commit 7551390 with an empty home folder, ran ``make ci``: 10 passed, 0 failed, in 15 min 4 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=24871 die_area_um2=5.76e+06
     core_area_um2=2.802e+06 cell_area_um2=8.1998e+05 wire_length_um=2.6587e+06 power_mw=20.541
     period_ns=8.511 setup_slack_ns=0.84534 hold_slack_ns=0.057154

   SIGNOFF PASS caisson_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=21.775 period_ns=8 setup_slack_ns=0.2868 hold_slack_ns=0.057154

Every check passed in both: lock, design, size, structure, placement, bench, equiv, crossings, antenna, coverage, parasitics, electrical, corners, slack (105 items), routing, grid, power, exceptions, constrained, clocks, sdc, ir, rtl, drc, lvs, macros, gatesim (24 runs), mutants, goals and record. The goals of ``caisson`` are the frame spacing (790 of at most 790 core cycles), the decision latency (8 of at most 11), the die area, and the line-rate power on the window, 20.541 mW of at most 37.5 mW. ``caisson_125`` has the first three. Its power and drop are taken over the ``max_frames`` run at 8.000 ns (21.775 mW, drop 0.27%), because the workload run holds its completions to 790 cycles apart and so cannot pass at that period (runs/speed_grade.rst).

Own checks
----------

.. code-block:: text

   PASS scan chain balance: 8 chains of 1011 to 1012 flops, 0.10 % apart (limit 2 %), 27 lockup latches at 27 changes of clock branch
   PASS clock tree: core_clk insertion 1.731 to 2.060 ns (limit 3.5), skew 0.329 ns (limit 0.6) over 7261 registers,
     host output group skew 0.010 ns (limit 0.1) over 18 registers
   PASS hold buffers: 3978 cells, 30979 um2 of 819976 um2 standard-cell area, 3.78 % (limit 8 %)
   PASS ir drop at 1.25 times the worst workload: VDD 0.36 % (mbist), VSS 0.41 % (mbist) of 1.08 V, limit 2 % a rail
   PASS fill under bond pads: 0 fill shapes under the 65 openings
   PASS bench at 8.000 ns: 12 of 12 runs
   PASS power caisson window: 19.20 mW          PASS power caisson_125 window: 20.30 mW
   PASS power caisson whole run: 18.20 mW       PASS power caisson_125 whole run: 19.30 mW
   24 passed, 0 failed

The scan shift and the MBIST runs at 8.000 ns, with and without layout delays, are in runs/test.rst.

Floorplan against release 1.2
-----------------------------

The floorplan DEF of release 1.3 was compared with that of release 1.2's release build by a script run once and not kept: the die, the 486 rows, the 328 placed pad, corner, I/O filler, bond pad and macro cells, place for place, and the whole special-net section, the power grid and the bond pads' bridges, are the same.

Hand-off
--------

``make handoff`` wrote the views of runs/handoff.rst: one model and one set of parasitics for the layout, and each mode's constraints for each grade. ``check-handoff`` timed all 20 SDC files against the committed constraints at both corners. Every figure agreed, but the 117.5 MHz grade's slow setup in ``func``, ``mbist`` and ``tap``, where the hand-off SDC read 0.9 ps more (+0.7941 against +0.7932 ns; 3 ps allowed). The 125 MHz grade's read setup +0.2223 ns and +0.6390 ns and hold +0.1599 ns and +0.0363 ns at the slow and fast corners. These sessions read the kit's Liberty revision 0.1.4, so their slacks sit below the sign-off's. Beside the layout grade's slow corner the check also prints the flow's own timing of each mode on the final database where ``make check-modes`` has made it; ``make signoff`` does not make it, so those lines read ``no final/modes report``, which is a note and no part of the verdict.

Against an earlier build of the same commit on another machine, only the GDS and the three SPEF files changed checksum, the GDS at the same size and each SPEF by one byte: the GDS header carries the time it was written and each SPEF its ``*DATE`` line. Every other view is byte for byte the same.

Extra rules
-----------

``make check-kit-extra-rules`` was started on this build's GDS on three threads beside the two ``--release`` runs, at 00:56 UTC, and had not finished at 03:50 UTC, after 2 h 54 min, when the session ended its work; its result on this build is not in this record. The same check ran on the GDS of an earlier build of commit 7551390 on another machine, on three threads in 104 min 38 s::

  PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

The 576 are the ``Pad.kR`` cuts inside the kit's own bond pad cell, counted apart as on releases 1.1 and 1.2. That GDS was not compared with this build's, which the ``record`` check finds equal to it in every recorded figure.

What is open
------------

Nothing of either sign-off. Outside them: the kit's extra rules on this build's GDS, whose run had not finished; the 125 MHz grade's line-rate power is the own check's, since the locked testbench's workload cannot pass at 8.000 ns; the locked testbench misses survivors 8, 13, 26 and 107 (the control unit's testbench catches 8 and 107); the configuration unit's tag register stays ungated; the cross-gate scan hops and the SRAM inputs keep their hold buffers; the kit's antenna deck's leniency on the pads' inputs; no capture simulation with layout delays and no ATPG; the flow's Liberty revision 0.1.4 against the sign-off's 0.1.3; the router's extraction of the bond pad metal on port nets; and the unit equivalences' reading of open values as synthesis settled them.

Release 1.6
===========

Release 1.6 mends one fault of release 1.5's RTL against the interface and is laid out in one new run from the sources. Nothing else of the design changes, and ``ID`` and IDCODE keep release 1.4's values. The layout was built on a 15-core machine in the project's checkout into an empty build folder, from commit 9302328, whose netlist the later commits leave as it is (below). These commands ran there:

.. code-block:: text

   make layout                                         synthesis to GDS: 17 min
   make signoff                                        development run at 9302328: every check but record, and the own IR check
   make layout                                         at 432aa25, after an assertion's change: synthesis again, the same netlist
   signoff run signoff/NAME.toml -D build=build -j 3 --record --only bench,size,placement,slack,power,
       exceptions,routing,goals,record                 both grades side by side: the figures of runs/signoff.csv
   make signoff SIGNOFF_FLAGS=--release                own checks beside both sign-offs, at 235bfb1
   make handoff check-handoff check-handoff-bad        the hand-off views and their check
   make check-kit-extra-rules GDS=build/final/caisson_chip.gds DEF=build/final/caisson_chip.def CHECKS_DIR=build/checks_extra

The fault
---------

A held copy that ended good waits in ``rx_frame`` for the redundancy unit's release or cancel, and is counted one to three cycles after the pulse. Those registers, and the registered count output, took the port's reset. Where the pulse came in the cycle in which the port entered its soft reset, or the count was still on its way then, the redundancy unit, the history and the DMA acted on the pulse, so a released copy was sent with status 0, but its count was cleared. A cancelled copy lost its field 1 count in the same way. The mend (commit 9302328) puts the held copy's wait, its count event, stream and field, and the stream and field of the counter output on the core reset, through a new ``rx_frame`` port ``core_rst_n``, and the port's reset clears the wait only where no pulse comes in its first cycle. The valid bit of the frame's own count events keeps the port's reset, so a frame that the reset cuts is still not counted, and the frame's delivery is unchanged.

Two cases in ``review_cases`` test it, each written from the interface (Caisson-ESR verification, section Review cases and protocol cases):

.. list-table::
   :header-rows: 1

   * - Case
     - On the RTL before the mend
     - On release 1.6's RTL
   * - held copy released or cancelled as its port's reset is taken, six pairs
     - ``counters B entry 70 reads good 0 dropped 0 errors 0 after frame 180 (port B, stream 70, seq 0, 64 bytes, B held, its reset 0 edges after the release), expected good 1 alone``, the same for the reset 1 and 2 edges after the release and for the three cancels, and the model's ``no allowed outcome matches the completions seen``; 7 misses at 8.511 and 8.000 ns, seeds 1 and 12
     - pass
   * - held copy dropped by its port's reset, then the port's next held copy released while arriving
     - no miss of its own (the port's reset cleared the wait there too; with the whole testbench on release 1.5's RTL, ``review_cases`` at 8.511 ns and seed 12 ends with the first case's six misses and three of the model at later completions); with the mend's clear of the wait taken out of the RTL: ``counters B entry 71 reads good 1 dropped 0 errors 0 while frame 194 (port B, stream 71, seq 1, 400 bytes, held, released while arriving) arrives, expected nothing counted``, 2 misses
     - pass

A probe on a scratch copy of the testbench, not committed, watched ``held_release_b``, ``held_cancel_b``, ``port_b_rst_n`` and port B's ``count_valid``. In each of its runs at 8.511 and 8.000 ns with seeds 1 and 12, the six pairs took B's reset at the edge of the pulse and one and two edges after it, and on release 1.6's RTL each count came two cycles after the pulse. ``review_cases`` now runs 2.89 ms of simulated time in place of 2.35 ms, and its watchdog is 3.5 ms. All twelve runs pass at both periods, and in the four-state simulator.

The mend added an assertion that a frame's own count and a held copy's never share a cycle. Written with ``disable iff (!core_rst_n)`` it fired in the four-state runs before the first edge, while the reset was still X. It now reads ``core_rst_n !== 1'b1`` (commit 432aa25). Synthesis ignores it, and ``make layout`` at that commit synthesized the same netlist, checksum for checksum, and redid no later stage.

The IR check
------------

The development run's own checks passed 27 of 28. ``check-ir-drop`` had no result for the traffic workload:

.. code-block:: text

   Error: ir_drop.tcl, 68 stoll
   FAIL ir drop: cannot read build/checks/ir/traffic.ir (No such file or directory)

The workload's dump of the new netlist gave one of the SRAM models' real access-time variables the identifier ``#W0``, and the timer's VCD reader took it for a timestamp. Cutting the dump down showed the reader stopping at that variable's value and reading every other part. ``checks/vcd_bits.py`` now copies the dump without its real variables, which carry no switching activity, and the check reads the copy (commit ff230a0). The copy fails on a body line it does not understand, and on a dump without definitions, which two small bad files showed. On the copy the timer annotated 139,394 pins, and the check passed:

.. code-block:: text

   ir drop traffic: 13.0 mW without pads, VDD 0.9 mV, VSS 1.2 mV, activity of 139394 pins from the line-rate run of the testbench
   PASS ir drop at 1.25 times the worst workload: VDD 0.44 % (mbist), VSS 0.34 % (mbist) of 1.08 V, limit 2 % a rail

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit 235bfb1 ran its own checks beside both sign-offs and ended in 60 min with:

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=25505 die_area_um2=5.5696e+06
     core_area_um2=2.6798e+06 cell_area_um2=8.5529e+05 power_mw=22.497 period_ns=8.511 setup_slack_ns=0.80781
     hold_slack_ns=0.058712

   SIGNOFF PASS caisson_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=840 bench_accept_latency_cycles=7 synth_cells=25505 die_area_um2=5.5696e+06
     core_area_um2=2.6798e+06 cell_area_um2=8.5529e+05 power_mw=23.545 period_ns=8 setup_slack_ns=0.29681
     hold_slack_ns=0.058712

   mutants: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); control 80 % (at least 70),
     16 of 20 caught; no mutant inside test_input_leg

Every check passed in both: lock, design, size, structure, placement, bench, equiv, crossings, antenna, coverage (99.16% of lines, 1,997 of 2,014, and 98.52% of branches, 868 of 881), parasitics, electrical, corners, slack (105 items), routing, grid, power, exceptions, constrained, clocks, sdc, ir (0.15% and 0.16% at most), rtl, drc, lvs, macros, gatesim, mutants, goals and record. The bench's twelve runs took 66 s and 68 s in all, against 58 s in the development run without the two new cases; the check notes that over 40 s makes gatesim and mutants slow. The development run at 9302328 had passed the same 29 checks in both grades and failed only ``record``, on power, the synthesized cell count and the wire length, before the record run wrote this layout's figures.

Own checks
----------

``make signoff``'s own checks: 28 passed, 0 failed, each failing case failing as it must.

.. code-block:: text

   PASS scan chain balance: 8 chains of 1027 to 1028 flops, 0.10 % apart (limit 2 %), 28 lockup latches at 28 changes
   PASS capture_sdf_slow: 8089 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   PASS capture_sdf_fast: 8089 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   mbist_tap_tb: PASS, status 0003, IDCODE 2ca15001, done seen 10431 core cycles after the start
   mbist_tap_tb: PASS, status 6949, IDCODE 2ca15001, done seen 10431 core cycles after the start    (+fault)
   PASS clock tree: core_clk insertion 1.776 to 2.170 ns (limit 3.5), skew 0.395 ns (limit 0.6) over 7386 registers,
     host output group skew 0.010 ns (limit 0.1) over 18 registers
   PASS hold buffers: 4304 cells, 33474 um2 of 855288 um2 standard-cell area, 3.91 % (limit 8 %)
   PASS ir drop at 1.25 times the worst workload: VDD 0.44 % (mbist), VSS 0.34 % (mbist) of 1.08 V, limit 2 % a rail
   PASS kit antenna: no marker over 31 rules
   PASS fill under bond pads: 0 fill shapes under the 65 openings
   PASS power caisson window: 21.10 mW (sequential 7.36, combinational 0.25, clock 6.45, macro 1.08, pad 5.92)
   PASS power caisson whole run: 20.00 mW (sequential 7.25, combinational 0.19, clock 6.41, macro 0.96, pad 5.20)
   PASS power caisson_125 window: 22.00 mW (sequential 7.72, combinational 0.18, clock 6.82, macro 1.13, pad 6.19)
   PASS power caisson_125 whole run: 21.00 mW (sequential 7.60, combinational 0.12, clock 6.78, macro 1.01, pad 5.47)
   PASS spares: 36 groups, 324 cells on free sites with their inputs tied, farthest point of the rows 179 um
     from a group, 31161 start cells unchanged
   PASS reset assertion slow setup: worst slack 0.711 ns at u_core.u_stage_a.u_macro/A_BIST_DIN[0]
   PASS reset assertion slow hold: worst slack 0.885 ns at u_core.u_sched_b.u_macro/A_DIN[62]
   PASS reset assertion fast setup: worst slack 4.689 ns at u_core.u_stage_a.u_macro/A_BIST_DIN[0]
   PASS reset assertion fast hold: worst slack 0.368 ns at u_core.u_sched_b.u_macro/A_DIN[62]

The gate-level MBIST ran through the TAP at 8.000 ns on the final netlist, passing, refused and with a faulty memory, and with slow and fast SDF. The sign-off's power of the window, by group, is sequential 7.37, combinational 0.32, clock 7.80, macro 1.08 and pad 5.93 mW at 117.5 MHz.

.. list-table:: Release 1.5 against 1.6 (117.5 MHz unless named)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup, 117.5 MHz and 125 MHz
     - +0.879, +0.170 ns
     - +0.808, +0.297 ns
   * - hold
     - +0.053 ns
     - +0.059 ns
   * - power on the window, 117.5 MHz and 125 MHz
     - 21.80, 22.78 mW
     - 22.50, 23.55 mW
   * - cells from synthesis
     - 26,076
     - 25,505
   * - standard-cell area
     - 849,001 um2
     - 855,288 um2
   * - core
     - 1,639.68 by 1,640.52 um
     - 1,637.28 by 1,636.74 um
   * - core clock insertion, skew
     - 1.819 to 2.161 ns, 0.342 ns
     - 1.776 to 2.170 ns, 0.395 ns
   * - clock buffers
     - 1,912
     - 2,033
   * - hold buffers
     - 3.78%
     - 3.91%
   * - scan chains
     - 8 of 1,026 to 1,027 flops, 27 lockup latches
     - 8 of 1,027 to 1,028 flops, 28 lockup latches
   * - reset assertion into the macros, slow setup
     - +1.878 ns
     - +0.711 ns

The window's power rose by 0.70 mW, all of it in the clock group (7.10 to 7.80 mW in the sign-off, 5.72 to 6.45 mW in the own check): the clock tree of this placement has 121 buffers more (1,634 of ``sg13g2_buf_16``, 143 of ``buf_8`` and 255 of ``buf_4``, against 1,594, 120 and 197). The mend adds one flip-flop. The power stays far inside the goal of 37.5 mW.

Hand-off
--------

``make handoff`` wrote the views from the final database (runs/handoff_1_6.rst), and ``make check-handoff`` read each one again: every view passed, and the 20 SDC files time within 1.6 ps of the committed constraints at both corners. ``make check-handoff-bad`` failed as it must, on the ``tck`` clock taken out of the 125 MHz grade's ``func`` SDC and on the ``tdo`` pin moved in the LEF. The bond-pad table of the integration notes, written again from the final DEF, did not change.

Extra rules
-----------

``make check-kit-extra-rules`` ran the kit's maximal deck in deep mode on three threads on the final GDS, beside the development run, the record runs and the release run, and finished in 116 min:

.. code-block:: text

   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

``.ci/run`` on a clean clone of commit 609fa13, whose documents give release 1.6's figures, with an empty HOME, ended with ``8 passed, 0 failed``.

Rebuilt from a clean clone
--------------------------

After release 1.6, ``spi_traffic`` gained a read-back of both schedule tables (Caisson-ESR verification, section Release 1.6); the RTL, constraints and flow are those of release 1.6. A clean clone of commit b5adb15, with ``build/`` linked to an empty folder, ran these commands on a 15-core machine:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release                layout from the sources, own checks beside both sign-offs: 164 min 48 s
   make handoff check-handoff check-handoff-bad        9 min 48 s
   make check-kit-extra-rules GDS=build/final/caisson_chip.gds DEF=build/final/caisson_chip.def CHECKS_DIR=build/checks_extra
   make picture-final

The sign-off ended with:

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=25505 die_area_um2=5.5696e+06
     core_area_um2=2.6798e+06 cell_area_um2=8.5529e+05 wire_length_um=2.7587e+06 power_mw=22.497 period_ns=8.511
     setup_slack_ns=0.80781 hold_slack_ns=0.058712 timed_endpoints=1.0634e+05 exceptions=29 excepted_endpoints=927
     max_delays_ns=58.511 multicycles=3

   SIGNOFF PASS caisson_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The synthesized cells, areas, wire length, power, slacks, coverage (99.16% and 98.52%), mutants (26 of 30 and 16 of 20, survivors 8, 13, 23, 25, 91, 96, 102 and 107) and the sign-off's IR drop (0.15% and 0.16%) are those of the release build, and ``record`` passed against runs/signoff.csv unchanged. The own checks passed 28 of 28 with the release build's figures: chains of 1,027 to 1,028 flops with 28 latches, capture of 8,089 bits at slow and fast SDF, clock insertion 1.776 to 2.170 ns with skew 0.395 ns, hold buffers 3.91% (4,304 cells), static IR 0.44% and 0.34%, power 21.10 and 20.00 mW (``caisson``) and 22.00 and 21.00 mW (``caisson_125``), reset assertion slow setup +0.711 ns. The picture of the final layout equals runs/layout_1_6.png pixel for pixel.

``make check-handoff`` passed every view, and ``make check-handoff-bad`` failed as it must. The manifest's checksums equal those of runs/handoff_1_6.rst for every view but the GDS, of the same size, and the three SPEF files, one byte shorter, whose headers carry the date they were written.

The bench's twelve runs took 125 s and 129 s of processor time in the two sign-offs, against 66 s and 68 s in the release build. The machine of this rebuild runs the bench more slowly: release 1.6's own bench, run here, took 21.3 s for ``spi_traffic`` and 35.5 s for ``review_cases``, 56.8 s for those two runs alone, and the read-back adds 66 us of simulated time to ``spi_traffic`` (2.09 ms in place of 2.03 ms, 24.0 s here). The check notes, as before, that over 40 s makes gatesim and mutants slow. Both passed.

``make check-kit-extra-rules`` on the rebuilt GDS ran from 18:47 to 21:20, 153 min, on three threads beside the other runs, and had not finished when it was stopped so that the work could land; it gave no verdict and counts as not run. The kit's extra rules passed on the release build's GDS (section Extra rules), whose layout figures this build repeats; the rebuilt GDS itself was judged by the sign-off's ``drc`` and ``lvs``, which passed.

``.ci/run`` on a clean clone of commit 919ff48, with an empty HOME, ended with ``8 passed, 0 failed`` in 19 min 43 s.

What is open
------------

Nothing of the two sign-offs. Outside them:

* ``test_input_leg`` is kept out of the mutants, as in release 1.5. The survivors of the draw are 8, 13, 23 and 25 over all modules and 91, 96, 102 and 107 in control logic. 91 (``prefer_b`` of ``dma_bufptr`` inverted) and 96 (``word_valid`` of ``rmii_rx`` without reset) are release 1.5's 90 and 95, numbered one higher in this draw of the changed RTL; the reasons for all eight stand (Caisson-ESR verification, sections Coverage and mutants and Release 1.5).
* The timer leaves the clear arcs of the clocked reset out, so the sign-off does not time the reset's assertion into the macros; ``check-reset-assert`` does, on this layout.
* ``ID`` and IDCODE keep release 1.4's values, so software cannot tell releases 1.4, 1.5 and 1.6 apart.
* The open items of release 1.3 stand: no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs (runs/release_1_3.rst).
* The reference model allows a held copy that its port's reset drops to count 0 or 1 as dropped and as an error, where the interface allows none; the new cases check the counters themselves.

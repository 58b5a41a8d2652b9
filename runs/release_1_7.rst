Release 1.7
===========

Release 1.7 mends one fault of release 1.6's RTL against the interface and is laid out in one new run from the sources, closed by an ECO stage on the routed database. Nothing else of the design changes, and ``ID`` and IDCODE keep release 1.4's values. The layout was built on a 15-core machine in the project's checkout into an empty build folder. These commands ran there:

.. code-block:: text

   make layout                                         at 443a3d1, synthesis to GDS: 31 min
   signoff run signoff/NAME.toml -D build=build -j 6 --record --only bench,size,placement,slack,power,
       exceptions,routing,goals,record                 both grades side by side: the 125 MHz grade's slack fails
   make layout                                         at d7392fe, with the ECO stage: the ECO, the final views and the GDS again, 33 min
   signoff run ... --record ...                        both grades again: the figures of runs/signoff.csv (b5da054)
   make signoff SIGNOFF_FLAGS=--release                own checks beside both sign-offs, at b5da054
   make handoff check-handoff check-handoff-bad        the hand-off views and their check
   make check-kit-extra-rules GDS=build/final/caisson_chip.gds DEF=build/final/caisson_chip.def CHECKS_DIR=build/checks_extra
                                                       209 min: pass

The fault
---------

A held copy that ended good waits in ``rx_frame`` for the redundancy unit's release or cancel. Since release 1.6 the wait takes the core reset, so that a pulse in the first cycle of the port's soft reset still counts the copy, as the DMA and the history act on it there. The copy's ``frame_close`` and ``end_valid``, which tell the DMA channel and the redundancy unit that the copy has ended, take the port's reset. Where that reset asserted at the very edge that registered them, it cleared them at once: neither unit saw the copy end, the redundancy unit made the still-arriving copy its port's tentative frame for the other copy's failure and then failed it in the reset, and the DMA channel discarded it with no record. The wait, set at the same edge, took the release of that cycle and counted the copy good in counters B, although it was neither committed nor sent (a cancel counted it as dropped in the same way).

The mend (commit 443a3d1) adds ``held_closed`` to ``rx_frame``, on the core reset. It is set from the cycle after the one in which the copy's close and end went out, while the wait stays set, and a release or cancel in the first cycle of the port's reset counts the copy only where it is set. A copy whose close and end the reset cleared is thus cut like a frame still arriving, as the interface's counters row asks. Release 1.6's repair stands: a copy whose end went out a cycle or more before the reset and whose pulse comes in the reset's first cycle is still sent and counted once.

The test, in ``review_cases`` (commit 2527300), holds B's 64-byte copy against A's 400-byte tentative copy, ends A's copy bad (a release) or good (a cancel), takes B's reset at the edge that starts the pulse's cycle, and ends B's copy good in the cycle before that edge, one cycle earlier or one cycle later (Caisson-ESR verification, section Review cases and protocol cases). A probe on a scratch copy of the testbench, not committed, watched ``held_start``, ``frame_close``, ``end_valid``, ``held_waiting`` and ``count_valid`` of port B's ``rx_frame``, ``held_release_b`` and ``port_b_rst_n``: in the runs at 8.511 ns (seed 1) and 8.000 ns (seed 12), each of the three releases came in the first cycle of B's reset, and B's wait was set one cycle before the reset's edge, at that edge, or not at all, as planned.

.. list-table::
   :header-rows: 1

   * - Case
     - On release 1.6's RTL
     - On release 1.7's RTL
   * - B's copy ends in the cycle before its reset's edge, released
     - ``counters B entry 70 reads good 1 dropped 0 errors 0 after frame 198 (port B, stream 70, seq 7, 64 bytes, B held, its end -1 cycles from its reset's first, then a release), with 0 completion of status 0``, and the model's misses at the following history reads and at the end of the run
     - pass: nothing counted, no completion, the number not in the history
   * - the same, cancelled
     - ``counters B entry 70 reads good 0 dropped 1 errors 0 after frame 204 (..., then a cancel), expected nothing counted``
     - pass
   * - B's copy ends one cycle earlier, released or cancelled
     - pass (release 1.6's repair)
     - pass: good 1 with a completion of status 0 and the number in the history, or dropped 1
   * - B's copy ends one cycle later, released or cancelled
     - pass
     - pass: nothing counted

On release 1.6's RTL ``review_cases`` ends with 8 misses at 8.511 ns with seed 1 and at 8.000 ns with seed 12. On release 1.7's RTL all twelve runs pass at both, ``review_cases`` passes in the four-state simulator at both periods, and the unit testbenches pass with their planted faults failing. ``review_cases`` now runs 3.14 ms of simulated time, and its watchdog is 4.0 ms.

The first layout
----------------

``make layout`` at 443a3d1 synthesized 26,175 cells with 8,244 registers (release 1.6's build: 25,535 and 8,242) and routed with no overflow and no violation. The record run of the 117.5 MHz grade passed every check it ran, with +0.739 ns of setup. The 125 MHz grade failed ``slack``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.28324 ns (at least 0), host_ready to u_core.u_host_port.ready_sample$_DFFE_PN0P_/D;
     1 of 17710 endpoints miss, by 0.2832 ns in all
   (the same in mbist and tap)

The path runs from the ``host_ready`` pad through the mux of its test input leg and 19 hold buffers behind it: 9 from the clock-tree stage's repair and 10 from the global route's. In release 1.6's build 13 sat behind the mux. The test modes time ``host_ready`` against the core clock at its pad, so the path needs about the clock tree's insertion in hold delay at the fast corner. The leg's mux carries the pin on both data inputs so that this delay can go on the test leg alone, and 13 buffers did go there; the others sit behind the mux, where the functional leg, whose sample comes two core periods after ``host_ready`` is driven, pays for them in setup. On this layout a session of the sign-off's libraries, extraction and constraints read the endpoint's hold slack at the fast corner as +0.685 ns in ``capture`` and +1.058 ns in ``func``. The flow's own view of the global route, rebuilt from the clock-tree database, read the hold slack as +0.028 ns (under the repairs' 0.1 ns margin) and the setup slack as +1.416 ns, while its view of the final extraction read the setup at -2.216 ns and the hold at +0.720 ns: the repairs see port paths on estimated wires, which time them far from the extraction, and cannot judge the setup budget of this one.

The ECO stage
-------------

``flow/eco_hold.tcl`` (commits b4580a7 and 2e20ce0) runs between the detailed route and the final views. For each test input leg it takes the worst hold path from the leg's mux output to each endpoint over every mode and both corners on extracted wires, and removes the hold repairs' buffers on that path, nearest the endpoint first, while the removed delay stays within the slack above a target of 0.3 ns (the repairs' 0.1 ns margin and 0.2 ns for the wires of the joined nets). The removal takes the joined nets' wires off, the freed sites take fill cells, and the router wires the joined nets again.

.. code-block:: text

   hold target 0.300 ns
   u_core.u_host_ready_leg.u_mux to u_core.u_host_port.ready_sample$_DFFE_PN0P_/D: worst hold slack 0.7201 ns
     in mode flow, budget 0.4201 ns
     remove hold15532 (sg13g2_buf_4, 0.0501 ns)
     ...
     remove hold15327 (sg13g2_buf_1, 0.0397 ns)
     stop at hold10845 (sg13g2_buf_1, 0.0394 ns): over the budget
     10 buffers, 0.4027 ns at the hold path's corner; hold slack left about 0.3174 ns

The 10 buffers are the global route's. The route of the 10 joined nets ended with no violation, and 7 fill cells took the freed sites. In the flow's own final view the path's setup went from -2.216 to -1.155 ns. The record run of both grades on this layout passed every check it ran:

.. code-block:: text

   caisson:     setup_slack_ns=0.80944 hold_slack_ns=0.070643 power_mw=21.367 synth_cells=26145
   caisson_125: setup_slack_ns=0.29844 hold_slack_ns=0.070643 power_mw=22.332 synth_cells=26145

The record run wrote these figures to runs/signoff.csv (commit b5da054).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit b5da054 ran its own checks beside both sign-offs and ended in 89 min with:

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=26145 die_area_um2=5.5696e+06
     core_area_um2=2.6907e+06 cell_area_um2=8.5445e+05 wire_length_um=2.7618e+06 power_mw=21.367 period_ns=8.511
     setup_slack_ns=0.80944 hold_slack_ns=0.070643 timed_endpoints=1.0633e+05 exceptions=29 excepted_endpoints=927
     max_delays_ns=58.511 multicycles=3

   SIGNOFF PASS caisson_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=840 bench_accept_latency_cycles=7 synth_cells=26145 ... power_mw=22.332 period_ns=8
     setup_slack_ns=0.29844 hold_slack_ns=0.070643

   mutants: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); control 80 % (at least 70),
     16 of 20 caught (1 others proved equivalent); no mutant inside test_input_leg

Every check passed in both: lock, design, size, structure, equiv, placement, antenna, grid, crossings, bench, coverage (99.16% of lines, 2,002 of 2,019, and 98.52% of branches, 868 of 881), power, rtl (8,243 registers, 20 outputs and 1,932 macro inputs equal to the RTL), routing, macros, ir (0.14% and 0.15% at most), lvs, parasitics, electrical, corners, slack (105 items), drc, exceptions, clocks, constrained, sdc, gatesim, mutants, goals and record. The survivors are 8, 13, 23, 25, 91, 96, 102 and 107, as in release 1.6. The bench's twelve runs took 149 s of processor time in the sign-off of ``caisson``; the check notes that over 40 s makes gatesim and mutants slow, and both passed.

Own checks
----------

``make signoff``'s own checks: 28 passed, 0 failed, each failing case failing as it must.

.. code-block:: text

   PASS scan chain balance: 8 chains of 1027 to 1028 flops, 0.10 % apart (limit 2 %), 28 lockup latches at 28 changes
   PASS capture_sdf_slow: 8155 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   PASS capture_sdf_fast: 8155 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   mbist_tap_tb: PASS, status 0003, IDCODE 2ca15001, done seen 10431 core cycles after the start
   mbist_tap_tb: PASS, status 6949, IDCODE 2ca15001, done seen 10431 core cycles after the start    (+fault)
   PASS clock tree: core_clk insertion 1.737 to 2.043 ns (limit 3.5), skew 0.306 ns (limit 0.6) over 7388 registers,
     host output group skew 0.003 ns (limit 0.1) over 18 registers
   PASS hold buffers: 4254 cells, 33298 um2 of 854448 um2 standard-cell area, 3.90 % (limit 8 %)
   PASS ir drop at 1.25 times the worst workload: VDD 0.40 % (mbist), VSS 0.33 % (mbist) of 1.08 V, limit 2 % a rail
   PASS kit antenna: no marker over 31 rules
   PASS fill under bond pads: 0 fill shapes under the 65 openings
   PASS power caisson window: 20.10 mW (sequential 7.37, combinational 0.27, clock 5.46, macro 1.08, pad 5.92)
   PASS power caisson whole run: 19.00 mW (sequential 7.25, combinational 0.21, clock 5.42, macro 0.96, pad 5.20)
   PASS power caisson_125 window: 21.00 mW (sequential 7.73, combinational 0.19, clock 5.77, macro 1.13, pad 6.19)
   PASS power caisson_125 whole run: 19.90 mW (sequential 7.60, combinational 0.12, clock 5.74, macro 1.01, pad 5.47)
   PASS spares: 36 groups, 324 cells on free sites with their inputs tied, farthest point of the rows 182 um
     from a group, 31675 start cells unchanged
   PASS reset assertion slow setup: worst slack 2.757 ns at u_core.u_sched_b.u_macro/A_BIST_MEN
   PASS reset assertion slow hold: worst slack 0.154 ns at u_core.u_sched_a.u_macro/A_DIN[31]
   PASS reset assertion fast setup: worst slack 5.602 ns at u_core.u_sched_b.u_macro/A_BIST_DIN[60]
   PASS reset assertion fast hold: worst slack 0.059 ns at u_core.u_sched_a.u_macro/A_DIN[31]

The floorplan check (``make check-floorplan``) passed on the floorplan and the placement: 52.97%, core 1,640.16 by 1,640.52 um. The sign-off's power of the window, by group, is sequential 7.36, combinational 0.34, clock 6.65, macro 1.08 and pad 5.93 mW at 117.5 MHz.

.. list-table:: Release 1.6 against 1.7 (117.5 MHz unless named)
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup, 117.5 MHz and 125 MHz
     - +0.808, +0.297 ns
     - +0.809, +0.298 ns
   * - hold
     - +0.059 ns
     - +0.071 ns
   * - ``host_ready`` to its sampling register, setup at 125 MHz (release 1.6: no less than the grade's worst; release 1.7: a session of the sign-off's libraries, extraction and constraints)
     - +0.297 ns or more
     - +0.773 ns
   * - power on the window, 117.5 MHz and 125 MHz
     - 22.50, 23.55 mW
     - 21.37, 22.33 mW
   * - cells from synthesis
     - 25,505
     - 26,145
   * - standard-cell area
     - 855,288 um2
     - 854,448 um2
   * - core
     - 1,637.28 by 1,636.74 um
     - 1,640.16 by 1,640.52 um
   * - core clock insertion, skew
     - 1.776 to 2.170 ns, 0.395 ns
     - 1.737 to 2.043 ns, 0.306 ns
   * - hold buffers
     - 3.91%
     - 3.90%
   * - scan chains
     - 8 of 1,027 to 1,028 flops, 28 lockup latches
     - 8 of 1,027 to 1,028 flops, 28 lockup latches
   * - reset assertion into the macros, slow setup; fast hold
     - +0.711 ns; +0.368 ns
     - +2.757 ns; +0.059 ns

The window's power fell by 1.13 mW, mostly in the clock group (7.80 to 6.65 mW in the sign-off, 6.45 to 5.46 mW in the own check). The mend adds two flip-flops, one in each port's ``rx_frame``. The reset-assertion check's fast hold margin fell to +0.059 ns, at schedule A's data input; it passes.

Hand-off
--------

``make handoff`` wrote the views from the final database (runs/handoff_1_7.rst), and ``make check-handoff`` read each one again in 10 min: every view passed, and the 20 SDC files time within 0.3 ps of the committed constraints at both corners. ``make check-handoff-bad`` failed as it must, on the ``tck`` clock taken out of the 125 MHz grade's ``func`` SDC and on the ``tdo`` pin moved in the LEF. The bond-pad table of the integration notes, written again from the final DEF (``make pad-table``), did not change.

The picture
-----------

runs/layout_1_7.png is the final layout's picture (``make picture-final``), shrunk to 900 pixels as ``make picture-record`` does.

Extra rules
-----------

``make check-kit-extra-rules`` ran the kit's maximal deck in deep mode on three threads on the final GDS, beside the record runs, the release run, the hand-off and continuous integration, and finished in 209 min:

.. code-block:: text

   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ce526b9, whose documents give release 1.7's figures, with an empty HOME, ended with ``8 passed, 0 failed`` in 17 min 20 s.

What is open
------------

Nothing of the two sign-offs. Outside them:

* ``test_input_leg`` is kept out of the mutants, as since release 1.5. The survivors of the draw are 8, 13, 23 and 25 over all modules and 91, 96, 102 and 107 in control logic, with the reasons of the verification document (Caisson-ESR verification, sections Coverage and mutants and Release 1.5).
* The ECO stage removes hold buffers in the flow's own view of hold, with a 0.2 ns allowance over the repairs' margin for the joined nets' new wires; it does not read the sign-off's timing. A session of the sign-off's libraries, extraction and constraints read the endpoint's hold at the fast corner as +0.685 ns before the stage and +0.284 ns after it in ``capture`` and ``shift`` (+0.664 ns in ``func``), against the flow's estimate of about +0.317 ns.
* The timer leaves the clear arcs of the clocked reset out, so the sign-off does not time the reset's assertion into the macros; ``check-reset-assert`` does, on this layout, where its fast hold margin is +0.059 ns.
* ``ID`` and IDCODE keep release 1.4's values, so software cannot tell releases 1.4 to 1.7 apart.
* The open items of release 1.3 stand: no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs (runs/release_1_3.rst).
* The reference model allows a held copy that its port's reset drops to count 0 or 1 as dropped and as an error, where the interface allows none; the held-copy cases check the counters themselves.

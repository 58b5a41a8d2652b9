Release 1.5
===========

Release 1.5 mends five faults of release 1.4's RTL against the interface, sizes the core again for the required 53% starting utilization, and is laid out in one new run from the sources, which now carry release 1.4's time base. The placement stage places the spare cells itself, where release 1.4 had them from its ECO. ``ID`` and IDCODE keep release 1.4's values. The layout was built on a 15-core machine in the project's checkout into an empty build folder, from commit 5161a5e. The commits after it change the testbench's planning of frame ends at 8.000 ns, the documents, the configurations' mutants entry, the spare-cell check's failing case and runs/signoff.csv, none of which the layout reads, so ``make`` rebuilt nothing after them. These commands ran there:

.. code-block:: text

   make layout                                         synthesis to GDS
   signoff run signoff/NAME.toml -D build=build -j 3 --record --only bench,size,placement,slack,power,
       exceptions,routing,goals,record                 both grades side by side: the figures of runs/signoff.csv
   make signoff SIGNOFF_FLAGS=--release                first run: own checks beside both sign-offs
   make signoff SIGNOFF_FLAGS=--release                second run, after the two fixes below
   make check-kit-extra-rules GDS=build/final/caisson_chip.gds DEF=build/final/caisson_chip.def CHECKS_DIR=build/checks_extra
   make handoff check-handoff check-handoff-bad        the hand-off views and their check, twice (section Hand-off)

The five faults
---------------

Each fault has a test in the testbench, written from the interface, and a case in the unit testbench of its unit. The table gives what the testbench printed on release 1.4's RTL (commit 46452c7) with release 1.5's testbench and wrapper assertions, at 8.511 ns; on release 1.5's RTL all twelve runs pass at 8.511 and 8.000 ns. Fault 1 shows behind fault 2 in ``review_cases``, so it was also run on release 1.5's RTL with only its own mend taken back.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Run
     - On the RTL before the mend
   * - 1: a release or cancel of a held copy in the cycle of its open was lost
     - the open takes a pulse of the same cycle into the entry's flags (``dma_channel``)
     - ``review_cases``
     - ``no completion of frame 165 (port B, stream 37, seq 1, 64 bytes, B after its copy was dropped) within 5 us of its end``, and the same for the bad end and the reset
   * - 2: two frames of one stream in one buffer with a ring of two slots
     - a frame steps over the slot whose buffer the other port's frame still holds (``dma_bufptr``)
     - ``review_cases``
     - ``host: stream 36 wrote a frame to buffer 02000000, expected the next slot of its ring, 02000800``
   * - 3: a port's soft reset cut frames that had ended good and committed
     - the reset cuts only the frame still arriving; frames that ended good go out whole (``dma_channel``, ``rx_frame``); an MBIST start waits until both channels hold no frame
     - ``reset_port_a``, ``reset_port_b``, ``mbist``
     - ``completion ... port A status 2 stream 43 seq 14 length 200 ...: status 2, expected one of 0001``; without the MBIST guard ``TAP: MBIST_STATUS 0004 after a start while a kept frame waits for the host``
   * - 4: a completion record made of two settings
     - each record takes one copy of ``COMPLETION_BASE`` and ``COMPLETION_SIZE`` (``dma_completion``)
     - ``spi_traffic``
     - ``host: completion record written to 8bf11200 with index 2, expected 944a1200 with index 2 or, with the settings before the write, 8bf13210 with index 2``
   * - 5: SRAM macro inputs changed between clock edges when ``rst_n`` fell
     - the three resets of the core clock domain come from ``clocked_reset_sync``
     - ``reset_chip``
     - ``sram_1p_256x64.sv:120: Assertion failed in caisson_tb.dut.u_core.u_history``

The unit testbenches fail likewise before each mend (``tests/unit/host_tb.sv``: ``completion 343 at 000000008bf11250 with index 7``, ``2 slots: port 1 frame 1 in buffer 0000000002000000, expected 0000000002000800``, ``held at open: 4 frames still outstanding``, ``2 frames cut by a reset that came after their end``; the redundancy, frontend, host and control benches: ``macro inputs changed 3.000 ns after the clock edge``).

The first mend of fault 5 gave only the registers in front of the macros a clocked reset. The logic in front of them kept its asynchronous reset, so an ``rst_n`` that fell inside those registers' own setup window could still load a mixed access, which the macro then carried out. Release 1.5 therefore clocks the assertion of the whole core clock domain: ``rst_n`` must stay low for two core cycles with the clock running, and ``host_valid`` falls at the second or third core edge after ``rst_n``. The timer leaves the registers' clear arcs out by default, so the own check ``check-reset-assert`` times the assertion through them to every macro input (below).

Floorplan
---------

Since release 1.2 the floorplan had kept release 1.1's core of 1,673.28 by 1,674.54 um, which the smaller netlist filled to 50%. The floorplan script now sizes the core again from the synthesized netlist with each flop and clock gate at its scan twin's area, and the channels between the macro rows from their units' cells, and the floorplan check holds the utilization to 53% +- 1%. A copy of the floorplan with its top 6% of rows cut away must fail it (``FAIL utilization 0.564, planned 0.53 +- 0.01``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4's floorplan
     - Release 1.5
   * - core
     - 1,673.28 by 1,674.54 um
     - 1,639.68 by 1,640.52 um
   * - die
     - 2,400 um
     - 2,360 um
   * - starting utilization
     - 50%
     - 52.96%
   * - supply feed points of the sign-off's IR check
     - at release 1.3's pad straps
     - at the new pad straps, moved with the pads

Runs before the release build
-----------------------------

A layout of release 1.4's RTL at 53% (commit fb9b301) met the timing group of ``caisson_125`` at +0.187 ns setup and +0.069 ns hold. With the spare cells added to placement (d445bc6) the whole sign-off of ``caisson`` on that layout passed its IR check at the new supply points; its ``drc`` and ``lvs`` read the GDS of the run before, which was still being written, and are not counted, and the run was stopped once the RTL changed. The first layout of the mended RTL (25409f7) met the timing group of ``caisson_125`` at +0.170 ns setup and +0.053 ns hold, and ``check-reset-assert`` passed on it.

Sign-off
--------

The first ``make signoff SIGNOFF_FLAGS=--release`` ran its own checks beside both sign-offs and failed on two things. Both sign-offs failed ``mutants`` alone: 25 of 30 caught, 83.3% against 85%, with survivor 27 at the select of ``test_input_leg``'s kit mux, whose two data inputs carry the same pin, so that no input can make the change visible (Caisson-ESR verification, section Release 1.5). Both configurations now keep that module out of the mutants' draw, with that reason. Of the 28 own checks, ``check-spares-bad`` could not run its case on the final DEF, which writes the spare cells FIXED where the case looked for PLACED ones; the case now takes any placement state. Every other check of both runs passed.

The second run of the same target ended in 37 min with:

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=26076 die_area_um2=5.5696e+06
     core_area_um2=2.6899e+06 cell_area_um2=8.49e+05 power_mw=21.805 period_ns=8.511 setup_slack_ns=0.87904
     hold_slack_ns=0.053342

   SIGNOFF PASS caisson_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=840 bench_accept_latency_cycles=7 synth_cells=26076 die_area_um2=5.5696e+06
     core_area_um2=2.6899e+06 cell_area_um2=8.49e+05 power_mw=22.785 period_ns=8 setup_slack_ns=0.16999
     hold_slack_ns=0.053342

   mutants: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); control 80 % (at least 70),
     16 of 20 caught; no mutant inside test_input_leg

Every check passed in both: lock, design, size, structure, placement, bench, equiv, crossings, antenna, coverage (99.15% of lines, 98.52% of branches), parasitics, electrical, corners, slack (105 items), routing, grid, power, exceptions, constrained, clocks, sdc, ir (0.14% and 0.15% at most), rtl (8,239 registers, 20 outputs and 1,932 macro inputs proved equal to the RTL), drc, lvs, macros, gatesim (every run from three random starts and from all ones, on the synthesized and the final netlist), mutants, goals and record. The worst setup of the 125 MHz grade is ``host_ready`` into its sampling register (+0.170 ns); the worst host output is ``host_data[15]``, +1.282 ns at 117.5 MHz and +0.770 ns at 125 MHz, at the fast corner. The record run before it wrote runs/signoff.csv in the same build; its ``caisson_125`` run failed ``bench`` at 8.000 ns on the three runs whose frame-end planning the commit after 5161a5e mends, and wrote its figures all the same.

Own checks
----------

``make signoff``'s own checks: 28 passed, 0 failed, each failing case failing as it must.

.. code-block:: text

   PASS scan chain balance: 8 chains of 1026 to 1027 flops, 0.10 % apart (limit 2 %), 27 lockup latches at 27 changes
   PASS capture_sdf_slow: 7991 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   PASS capture_sdf_fast: 7991 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   mbist_tap_tb: PASS, status 0003, IDCODE 2ca15001, done seen 10431 core cycles after the start
   PASS clock tree: core_clk insertion 1.819 to 2.161 ns (limit 3.5), skew 0.342 ns (limit 0.6) over 7384 registers,
     host output group skew 0.003 ns (limit 0.1) over 18 registers
   PASS hold buffers: 4127 cells, 32095 um2 of 849001 um2 standard-cell area, 3.78 % (limit 8 %)
   PASS ir drop at 1.25 times the worst workload: VDD 0.41 % (mbist), VSS 0.32 % (mbist) of 1.08 V, limit 2 % a rail
   PASS kit antenna: no marker over 31 rules
   PASS fill under bond pads: 0 fill shapes under the 65 openings
   PASS power caisson window: 20.30 mW          PASS power caisson_125 window: 21.30 mW
   PASS power caisson whole run: 19.30 mW       PASS power caisson_125 whole run: 20.20 mW
   PASS spares: 36 groups, 324 cells on free sites with their inputs tied, farthest point of the rows 182 um
     from a group, 31753 start cells unchanged
   PASS reset assertion slow setup: worst slack 1.878 ns at u_core.u_stage_b.u_macro/A_BIST_DIN[30]
   PASS reset assertion slow hold: worst slack 0.614 ns at u_core.u_sched_a.u_macro/A_DIN[32]
   PASS reset assertion fast setup: worst slack 5.184 ns at u_core.u_stage_b.u_macro/A_BIST_DIN[30]
   PASS reset assertion fast hold: worst slack 0.253 ns at u_core.u_sched_a.u_macro/A_DIN[32]

The gate-level MBIST ran through the TAP at 8.000 ns on the final netlist, passing, refused and with a faulty memory, and with slow and fast SDF; the gate-level runs hold ``rst_n`` low with the core clock running, as the clocked reset needs.

.. list-table:: Release 1.4 against 1.5 (117.5 MHz unless named)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup, 117.5 MHz and 125 MHz
     - +0.772, +0.261 ns
     - +0.879, +0.170 ns
   * - hold
     - +0.060 ns
     - +0.053 ns
   * - power on the window, 117.5 MHz and 125 MHz
     - 21.34, 22.22 mW
     - 21.80, 22.78 mW
   * - standard-cell area
     - 833,370 um2
     - 849,001 um2
   * - die
     - 2,400 um
     - 2,360 um
   * - core clock insertion, skew
     - 1.731 to 2.060 ns, 0.329 ns
     - 1.819 to 2.161 ns, 0.342 ns
   * - hold buffers
     - 3.69%
     - 3.78%
   * - scan chains
     - 8 of 1,019 flops, 31 lockup latches
     - 8 of 1,026 to 1,027 flops, 27 lockup latches

Extra rules
-----------

``make check-kit-extra-rules`` ran the kit's maximal deck in deep mode on three threads on the final GDS, beside the record runs and the first ``make signoff``, and finished in 80 min:

.. code-block:: text

   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

Hand-off
--------

``make handoff`` wrote the views from the final database, and ``make check-handoff`` read each one again. On the first try three SDC files failed, the 117.5 MHz grade's ``func``, ``mbist`` and ``tap`` at the slow corner:

.. code-block:: text

   FAIL sdc func caisson slow: setup differs by +7.3 ps

The worst setup of that grade is the ``pps`` synchronizer's input, whose budget counts from the mean clock arrival. The hand-off SDC names that arrival as one register's clock pin, which was chosen nearest the mean at both corners, and on this tree the best such register lay 7.3 ps off at the slow corner (release 1.4's lay within 0.4 ps). The writer (flow/mode_sdc.tcl, commit f2e9cb0) now chooses it in a session of the slow corner alone, where those budgets bind: the SPI and ``pps`` inputs and ``spi_miso`` take no hold check, and at the fast corner every mode's worst paths are others. The views of runs/handoff_1_5.rst were then written again, and every view passed:

.. code-block:: text

   PASS lef die: LEF (2360.0, 2360.0) um, GDS boundary (2360.0, 2360.0) um
   PASS lef pins: 47 pins, 65 shapes, each on a GDS pin shape with its label
   PASS liberty corners: 40 output arcs, each slowest at slow and fastest at fast
   PASS hand-off views: 0 checks failed

All 20 SDC files time as the committed constraints at both corners but the 117.5 MHz grade's slow setup in ``func``, ``mbist`` and ``tap``, 1.8 ps apart against the check's 3 ps. ``make check-handoff-bad`` failed as it must, on the ``tck`` clock taken out of the 125 MHz grade's ``func`` SDC and on the ``tdo`` pin moved in the LEF.

Rebuild from a clean clone
--------------------------

Release 1.5 was built again from a clean clone of commit 8e43d1a into an empty build folder on the same machine, with these commands:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release                synthesis to GDS, then own checks beside both sign-offs: 49 min
   make handoff check-handoff check-handoff-bad
   make check-kit-extra-rules GDS=build/final/caisson_chip.gds DEF=build/final/caisson_chip.def CHECKS_DIR=build/checks_extra

The commits after 5161a5e change no file that the layout reads, and the rebuild gave the same final netlist, checksum for checksum (``3e42358...``), and every figure of the sign-off as above:

.. code-block:: text

   SIGNOFF PASS caisson: 30 passed; not applicable: frozen, rebuilt, levels, faults
     power_mw=21.805 period_ns=8.511 setup_slack_ns=0.87904 hold_slack_ns=0.053342
   SIGNOFF PASS caisson_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
     power_mw=22.785 period_ns=8 setup_slack_ns=0.16999 hold_slack_ns=0.053342
   own checks: 28 passed, 0 failed
   PASS power caisson window: 20.30 mW (sequential 7.35, combinational 0.27, clock 5.72, macro 1.08, pad 5.92)
   PASS power caisson whole run: 19.30 mW (sequential 7.24, combinational 0.21, clock 5.68, macro 0.96, pad 5.20)
   PASS power caisson_125 window: 21.30 mW (sequential 7.71, combinational 0.18, clock 6.04, macro 1.13, pad 6.19)
   PASS power caisson_125 whole run: 20.20 mW (sequential 7.59, combinational 0.12, clock 6.00, macro 1.01, pad 5.47)
   PASS capture_sdf_slow: 7991 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   mbist_tap_tb: PASS, status 6949, IDCODE 2ca15001, done seen 10431 core cycles after the start    (+fault)
   FAIL capture_sdf_bad: 4037 mismatches against the reference run                                     (failing case)

The sign-off's power of the window, by group, is in its report: sequential 7.35, combinational 0.34, clock 7.10, macro 1.08 and pad 5.93 mW at 117.5 MHz; 7.71, 0.24, 7.51, 1.13 and 6.20 mW at 125 MHz. The integration notes' power table and supply current and the test document's capture, MBIST and power tables are taken from this rebuild.

Of the hand-off views, the LEF, the three Liberty files, both netlists, the scan definition and all 20 SDC files have the checksums of runs/handoff_1_5.rst. The GDS and the three SPEF files have the same sizes in bytes and other checksums; each carries the date it was written (the GDS library and structure dates, the SPEF ``*DATE`` line), and the files of the first build were not kept to compare further. ``make check-handoff`` passed every view and ``check-handoff-bad`` failed as it must.

The kit's extra rules on the rebuilt GDS took 75 min on three threads, beside the hand-off run:

.. code-block:: text

   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

``.ci/run`` on a clean clone of commit 1deaaa4, whose documents give release 1.5's figures, with an empty HOME, ended with ``8 passed, 0 failed``.

What is open
------------

Nothing of the two sign-offs. Outside them:


* The release build ran in the project's checkout into an empty build folder. A rebuild from a clean clone of 8e43d1a gave the same netlist and figures and passed the same checks (section Rebuild from a clean clone).
* ``test_input_leg`` is kept out of the mutants, as above. The survivors of the draw are 8, 13, 23, 25, 90, 95, 102 and 107; 23 and 25 are new, and neither changes an output that the runs can reach (Caisson-ESR verification, section Release 1.5).
* The timer leaves the clear arcs of the clocked reset out, so the sign-off does not time the reset's assertion into the macros; ``check-reset-assert`` does, on this layout. An ``rst_n`` pulse shorter than two core cycles is outside the interface and was not simulated.
* ``ID`` and IDCODE keep release 1.4's values, so software cannot tell the two apart.
* The open items of release 1.3 stand: no ATPG patterns, the tag register left ungated, the kit antenna deck's leniency on the pads' inputs (runs/release_1_3.rst).
* The integration notes and the test document give release 1.5's figures.

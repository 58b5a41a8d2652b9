Release 1.4: the time-base ECO
==============================

Release 1.4 makes the tick of ``TIME`` 128 ns in both grades. A 32-bit phase accumulator adds ``TICK_INCREMENT`` (0x13, reset 0x10000000) every core cycle, and each carry is one tick, so software writes 0x11057262 at 117.5 MHz and leaves the reset value at 125 MHz. ``ID`` reads 0xCA150002 and IDCODE is 0x2CA15001. Nothing else changes at the pins. The change is made as a functional ECO on release 1.3's final database, which ``make`` builds from the main branch as the frozen design, and the ECO adds 36 groups of spare cells for later metal-only changes.

The figures below come from the development build of commit b1a96f2 on this machine (build folder of the main checkout), unless a line says otherwise; that build's ECO DEF is byte for byte the release build's (runs/release_1_4.rst).

The patch
---------

The RTL, testbench, model, unit bench, gate-level MBIST and TAP bench and the documents of release 1.4 are one patch, eco/time_base.patch. ``make eco-sources`` copies the project into the build folder and applies it there, and eco/design.py writes a design file for each grade that names the patched copy (the 125 MHz one with ``core_clk`` at 8.000 ns). The patch changes four RTL files:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - rtl/timebase.sv
     - the 4-bit prescaler goes; a 32-bit accumulator ``phase`` on the free clock, cleared by a ``pps`` edge; its carry, or the edge, opens the time gate
   * - rtl/config_regs.sv
     - ``tick_increment`` at 0x13, reset 0x10000000, on the free clock with a load enable, read back; ``ID`` 0xCA150002
   * - rtl/jtag_tap.sv
     - IDCODE 0x2CA15001
   * - rtl/caisson_core.sv
     - the increment wired from the configuration unit to the time base

The carry of the 32-bit add drives the time gate's enable directly. It is the one enable deeper than a register or shallow logic, because a register on it would move every tick a cycle from release 1.3's (the microarchitecture document, Clock gates).

The cone patch
--------------

The patched copy is synthesized by release 1.3's script. flow/eco_cones.py then compares that netlist with release 1.3's final netlist. Registers keep their names between the two. The registers that eco/registers.txt names (the time gate's enable, ``reg_read_data`` and the TAP's ``data_shift``) and the 64 registers that only the new netlist has take the fan-in cones of their data and enable pins from the new netlist. A cone stops at registers, macros, pads and the outputs of modules that the new synthesis left cell for cell as release 1.3's synthesis made them, where the layout's own cells serve. The old cones of those pins, and the four prescaler flops, are swept where nothing else reads them.

.. code-block:: text

   eco cones: 304 of 348 modules unchanged by the new synthesis
   eco cones: 64 registers added, 4 removed, 65 with new cones; 805 cells copied,
              472 old cells swept (0 antenna diodes); 444 boundary nets

The first form of the script read each macro's bus pins, which the routed netlist writes as one concatenation, as a single net. It swept ``rebuffer9897`` and two more buffers that still drove ``A_DIN`` bits of the schedule table A, and the sign-off's ``structure`` check found the three undriven pins. The script now splits every concatenation into its bits, and the stage stops on any net that keeps loads without a driver.

The ECO stage
-------------

flow/eco_time_base.tcl runs on release 1.3's final database (``make eco``):

1. fill cells out, incremental global routing opened, the patch applied;
2. first places at the mean of each new cell's placed neighbours;
3. clock leaves for the new registers (flow/eco_clock.tcl);
4. the scan chains rebalanced (flow/eco_scan.tcl);
5. the patch's cells spread by the global placer among the locked start cells (target density 0.7, no sizing or buffering inside the placer), then legalized with every start cell locked, so only the patch's cells move;
6. 36 spare groups in free row sites (flow/eco_spares.tcl), with a DEF written before and after them for the spare-cell check;
7. repairs held to the patch's cells and the nets that it created, or that its loads took over the fanout limit of 8 (12 nets): design rules, setup aiming at 0.3 ns of slack, then hold, for which the kit's three delay cells are freed;
8. legalization of the repairs' cells, antenna repair, fill cells;
9. detailed routing with release 1.3's unchanged nets held in their wires (below), and a last route with every net free.

Every start cell stays locked from the spare cells until the router has finished, and the patch's own cells stay free. In an earlier run the start cells were unlocked during the timing repairs, which legalize the buffers that they insert and pushed 216 clock buffers and cells near the patch aside by 0.48 to 1.44 um. The sign-off's ``frozen`` check found them. Keeping them locked through the antenna repair alone moved the same 216, so the repairs were the cause. The next run locked every placed cell, the patch's too. A locked cell cannot be resized, so the repairs left the 32-bit add at minimum size, about 28 levels, and the ``caisson_eco`` sign-off missed setup by 3.766 ns from ``tick_increment[0]`` to ``phase[27]``. With only the start cells locked, the same DEF comparison reads 0 start cells moved and the add's paths meet timing (below).

Placement of the patch. Legalized from their neighbours' mean alone, the patch's 869 cells did not fit into the full rows round the time base: 226 of them were pushed over 12 rows, ``phase[27]`` by 141 um, and the 32-bit add went into the repairs 3.68 ns short at 8.000 ns. The repairs then sized 352 cells, inserted 138 buffers and rebuilt 88 cones of logic (167 new cells), and the add's worst path still ended at -0.100 ns in the flow's view after the route. Spread by the global placer first, 5 cells move over 12 rows (the farthest, ``tick_increment[9]``, by 86 um), the add goes into the repairs 1.15 ns short, and the setup repair sizes 76 cells and inserts 79 buffers with no rebuilt logic (from the stage's log, as it runs in ``make eco``).

Hold into the TAP. The TAP's data register takes ``tdi`` through the new read path, and in the test modes, where ``tdi`` is timed against the core clock, its three inputs (``data_shift[0]``, ``[15]`` and ``[31]``) need about 1.9 ns of hold at the fast corner. With buffers alone, as release 1.3's flow repairs, they took 41 to 45 buffers each (135 hold buffers in all); the cones of release 1.3 that the patch sweeps held 66 hold buffers. With the kit's delay cells freed for this repair only, the stage inserts 24 hold cells in all.

Held wires. The router moves sound wires aside to make way for new ones: in the run before, 884 nets of release 1.3 whose pins had not changed came out with other wires. The stage now takes every net with release 1.3's pins, its wire and no non-default rule (34,259 nets; the 639 clock nets with a non-default rule stay free) and turns its wire into special wire, which the router routes around and never moves, while the net's own wire is set aside. After each route, the held nets that a violation names get their own wires back and are freed, and the router goes on; the rounds end when no violation names a held net. Then every held net gets its own wire back, and a last route with every net free mends what is left. The repairs' ``dont_touch`` on release 1.3's nets is lifted before the route, since the router leaves antenna violations on a ``dont_touch`` net (13 in one run). From the log of the development build:

.. code-block:: text

   eco: 34259 unchanged nets held in their wires
   eco: route 1 with 34259 nets held: 1102 violations, 202 held nets among them
   eco: route 2 with 34057 nets held: 54 violations, 7 held nets among them
   eco: route 3 with 34050 nets held: 41 violations, 1 held nets among them
   eco: route 4 with 34049 nets held: 41 violations, 0 held nets among them
   eco: 210 held nets freed for violations; 41 violations with every wire back
   [INFO DRT-9903] check_drc: 0 violations.          (after the last route)
   [INFO ANT-0002] Found 0 net violations.

New cells first took their names from the new netlist with bare brackets (``phase[18]$_DFF_PN0_``), where the database stores the netlist's names with the brackets escaped. The DEF then wrote them as bus bits, and in that run the sign-off's extraction left 183 nets without parasitics and its power check could not match the parasitics to the layout. The stage now escapes the brackets of every new name.

The ECO's GDS (flow/eco_fill.py) is the merged DEF with release 1.3's seal ring and fill. On each layer, release 1.3's fill stays shape for shape except within 3 um of what the ECO changed there (drawn shapes, or cell outlines for Activ and GatPoly), where it is taken out and drawn again by the main fill's rules.

.. code-block:: text

   layer 1: 38042 fill shapes, 585 taken out          layer 30: 284857 fill shapes, 20416 taken out
   layer 5: 16677 fill shapes, 57 taken out           layer 50: 302246 fill shapes, 19244 taken out
   layer 8: 310407 fill shapes, 8826 taken out        layer 67: 414066 fill shapes, 26690 taken out
   layer 10: 369016 fill shapes, 13493 taken out      layer 126, 134: no change, fill whole

Every fill tile cell is deleted once its shapes are copied into the top cell, also a tile that no window took. In an earlier form the script deleted only the tiles that had been placed, and the unused ones stayed behind as further top cells, on which the own fill-under-pads check stopped; the script now also stops if the GDS would have more than one top cell.

Clock taps
----------

The leaves near the time base are full at the tree's fanout of 8. Each group of eight new registers gets a new leaf buffer, of the same cell as the leaf beside it, driven from the net that feeds a flop-only leaf with a free pin within 300 um. Of those, the leaf whose registers arrive nearest the mean of the core clock's registers is taken.

.. list-table::
   :header-rows: 1

   * - New leaf
     - Beside
     - Fed from
     - Registers
   * - eco_clock_leaf_0
     - clkbuf_leaf_55_clock_branch_sw
     - clknet_3_8__f_clock_branch_sw
     - 8
   * - eco_clock_leaf_1
     - clkbuf_leaf_32_clock_branch_se
     - clknet_3_2__f_clock_branch_se
     - 8
   * - eco_clock_leaf_2
     - clkbuf_leaf_47_clock_branch_sw
     - clknet_3_6__f_clock_branch_sw
     - 8
   * - eco_clock_leaf_3
     - clkbuf_leaf_54_clock_branch_sw
     - clknet_3_7__f_clock_branch_sw
     - 8
   * - eco_clock_leaf_4
     - clkbuf_leaf_63_clock_branch_se
     - clknet_3_5__f_clock_branch_se
     - 8
   * - eco_clock_leaf_5
     - clkbuf_leaf_42_clock_branch_se
     - clknet_leaf_14_clock_branch_se
     - 8
   * - eco_clock_leaf_6
     - clkbuf_leaf_61_clock_branch_sw
     - clknet_3_9__f_clock_branch_sw
     - 8
   * - eco_clock_leaf_7
     - clkbuf_leaf_25_clock_branch_se
     - clknet_3_1__f_clock_branch_se
     - 8

Two attempts came first. Taking the nearest leaf with any free pin on its feed put the new registers at 1.499 ns, against release 1.3's earliest 1.731 ns: the leaf it chose drives clock gates, so it sits a level higher than a flop's leaf, and the insertion range widened to 1.499 to 2.064 ns (skew 0.561 ns). Ranking only flop-only leaves within 150 um found no leaf with a free feed pin for one group. With a reach of 300 um the own clock-tree check reads:

.. code-block:: text

   release 1.3  PASS clock tree: core_clk insertion 1.731 to 2.060 ns (limit 3.5), skew 0.329 ns (limit 0.6)
                over 7261 registers, host output group skew 0.010 ns (limit 0.1)
   release 1.4  PASS clock tree: core_clk insertion 1.731 to 2.060 ns (limit 3.5), skew 0.329 ns (limit 0.6)
                over 7321 registers, host output group skew 0.010 ns (limit 0.1)

``TICK_INCREMENT`` is not gated: it stays on the free clock with its load enable, as ``TAG`` does. A new lockup latch whose launching flop's leaf was full (``scan_lockup_4_5`` on ``clkbuf_leaf_21_clock_branch_ne``, 9 pins, which the sign-off's ``electrical`` check found) takes a sibling leaf of the same feed.

Scan chains
-----------

The 64 new flops join chain 3, the slice of the time base and the configuration registers, which would then hold 1,076 flops. The boundaries between neighbouring chains then move by rewiring scan connections only, and no cell moves.

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.3
     - With the new flops
     - Release 1.4
     - Lockup latches, 1.3 and 1.4
   * - 0
     - 1,012
     - 1,012
     - 1,019
     - 3, 3
   * - 1
     - 1,012
     - 1,012
     - 1,019
     - 3, 3
   * - 2
     - 1,012
     - 1,012
     - 1,019
     - 3, 3
   * - 3
     - 1,012
     - 1,076
     - 1,019
     - 5, 5
   * - 4
     - 1,011
     - 1,008
     - 1,019
     - 3, 7
   * - 5
     - 1,011
     - 1,010
     - 1,019
     - 4, 4
   * - 6
     - 1,011
     - 1,011
     - 1,019
     - 3, 3
   * - 7
     - 1,011
     - 1,011
     - 1,019
     - 3, 3

99 scan data pins were rewired, making 99 new hops, and 4 lockup latches were added at the new changes of branch (31 latches at 31 changes). No hop needed a hold buffer: the sign-off's shift-mode hold is met at every corner.

Spare cells
-----------

36 groups on a 6 by 6 grid over the standard-cell area, each a reset flop (non-scan, in reset), a MUX2, a NAND2, a NOR2, two inverters and a buffer, with their inputs on two tie-low cells: 324 cells, 0.97% of 33,500 logic cells. Every point of the rows lies within 185 um of a group. They sit in free row sites, and no cell moved for them. runs/eco_spares.txt lists every group's centre and each cell's master and place, and runs/eco_spares.png shows them.

.. image:: eco_spares.png
   :width: 450

runs/eco_cells.png shows the patch's cells (green) and the spare cells (yellow) over the placement.

Timing of the patch's endpoints
-------------------------------

Worst setup and hold slack of each group of the patch's endpoints in the flow's view (``flow/eco_paths.tcl`` with ``GRADE=caisson_125``: the flow's constraints at 8.000 ns, the router's extraction, the kit's Liberty 0.1.4), on release 1.3's final database and on the ECO's, both from the development build of commit b1a96f2:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Pins
     - Release 1.3 setup, hold (ns)
     - Release 1.4 setup, hold (ns)
   * - time gate enable
     - 1
     - +5.114, +0.382
     - +1.054, +0.468
   * - time register
     - 23
     - +1.425, +0.267
     - +1.249, +0.336
   * - phase accumulator
     - 32
     - none
     - +0.746, +0.269
   * - tick increment
     - 32
     - none
     - +2.174, +0.214
   * - register read data
     - 32
     - +3.225, +0.267
     - +2.136, +0.299
   * - TAP data register
     - 32
     - +6.317, +0.193
     - +6.415, +0.246

At 8.511 ns (``GRADE=caisson``) every setup figure is 0.511 ns larger and the hold figures are the same. The time gate's enable loses 4.1 ns to the 32-bit add, as planned. The accumulator's own add is the tightest new path in the flow's view. In the run before the patch's cells were spread by the global placer, the same report read -0.100 ns on the accumulator and +0.099 ns on the time gate's enable.

The flow's own summary of the whole ECO database at 8.000 ns, against release 1.3's (``summary.rpt`` of each final stage; the worst setup path is a port path, which the router's extraction reads up to 2.1 ns worse than the sign-off, tools/README.rst):

.. code-block:: text

   release 1.3  core_clk insertion 2.890 to 3.232 ns at slow, skew 0.341 ns over 7289 sinks
                hold buffers 30979 um2 of 819976 um2 cells, 3.78 %
                worst slack max -2.121, worst slack min 0.051
   release 1.4  core_clk insertion 2.894 to 3.276 ns at slow, skew 0.382 ns over 7353 sinks
                hold buffers 30785 um2 of 833370 um2 cells, 3.69 %
                worst slack max -2.130, worst slack min 0.054

The flow's summary counts 7,353 clock sinks of the ECO, where the own clock-tree check counts 7,321 registers and reads the same range, 1.731 to 2.060 ns at its own corner, in both releases (above). In the flow's view the latest sinks are the new registers on the new leaves (3.43 ns in a run before the global placer spread the patch); which sink arrives at 3.276 ns in this build was not traced.

The ECO's own targets
---------------------

The ECO's own targets were set from its plan before the first run and were not changed: at most 1,620 cells added, 476 removed, 0 moved and 3,000 nets rerouted. The plan counted the 805 copied cells, the 64 registers, one leaf buffer for each 8 of them, 4 lockup latches with their ties, 324 spare cells and 400 repair and hold buffers. The sign-off's ``frozen`` and ``goals`` checks read them; the runs in the table are the sign-off's figures on the development build at each step (``signoff run signoff/caisson_eco.toml --only frozen,goals`` after ``make eco``, and the full sign-off at 907ff43).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Nets rerouted
     - What it showed
   * - 907ff43
     - the patch's cells free for the repairs
     - 1,638
     - 3,341
     - setup met (+0.571 ns, and +0.060 ns at 125 MHz); 135 hold buffers on three TAP inputs; 884 unchanged nets rerouted by the router
   * - a run before 8064a28
     - hold repair with the kit's delay cells
     - 1,532
     - 3,246
     - 28 hold cells in place of 135 buffers
   * - 8064a28
     - unchanged nets held in their wires during the route
     - 1,532
     - 2,771
     - 406 unchanged nets rerouted; but the add's worst path came out at +0.199 ns at 117.5 MHz in the sign-off (``--only slack``), which at 8.000 ns is about -0.31 ns
   * - not kept
     - the add written as a carry-select of two 16-bit halves in the patch's RTL
     - 1,540
     - not measured
     - the add went into the repairs 3.82 ns short against 3.68 ns as one 32-bit add, and, with the global placer, 1.76 ns short against 1.15 ns; the RTL was left as it was
   * - b1a96f2
     - the patch's cells spread by the global placer; setup repair aiming at 0.3 ns
     - 1,404
     - 2,522
     - 210 held nets freed; the add at +0.746 ns in the flow's view at 8.000 ns

Sign-off of the ECO
-------------------

Both ECO configurations were judged on the release build of commit b1a96f2 from a clean checkout (runs/release_1_4.rst), ``signoff run signoff/NAME.toml -D build=build -j 6 --release``, side by side, after a ``--record`` run of their figures:

.. code-block:: text

   SIGNOFF PASS caisson_eco: 30 passed; not applicable: lock, rebuilt, levels, faults          36 min 30 s
     setup +0.772 ns, hold +0.060 ns at 8.511 ns; power 21.342 mW (at most 37.5); bench 790 cycles (at most 790)
   SIGNOFF PASS caisson_125_eco: 30 passed; not applicable: lock, rebuilt, levels, faults      37 min 5 s
     setup +0.261 ns, hold +0.060 ns at 8.000 ns; power 22.225 mW; bench 840 cycles (at most 840)
   both: frozen 10 of 10, 0 changes of ports, pins, pin order, outline, TopMetal1 and TopMetal2;
     cells added 1404 (at most 1620), removed 476 (476), moved 0 (0), nets rerouted 2522 (3000);
     rtl 8176 of 8176 registers and 20 of 20 outputs equal to the RTL; coverage 99.131 % of lines,
     98.345 % of branches; mutants 26 of 30 and 16 of 20; gatesim 24 runs; drc 591 rules, lvs, ir

The worst setup of both ECO configurations is a recovery path of release 1.3, the ``rst_n`` port into the RMII A reset synchronizer (+0.772 ns at 117.5 MHz, +0.261 ns at 125 MHz). Release 1.3's own worst paths read +0.845 ns (a stage B read) and +0.287 ns (``host_ready``) on the same build, and its ``rst_n`` path lies above them; the sign-off times that port against the arrival of the core clock at a port register, and why the path lost about 0.07 ns at 117.5 MHz was not traced. The accumulator's add is not among the paths that the sign-off's report lists. The mutant survivors are release 1.3's (8, 13, 22, 26, 90, 95, 102 and 107), with the reasons in the verification document, and none lies in the patch's RTL.

``make eco-own-checks`` in the same build: 25 passed, 0 failed: scan balance (8 chains of 1,019, 0.00%), 31 lockup latches at 31 changes, scan shift with and without SDF, the capture cycle with slow and fast SDF (7,928 bits and 40 output strobes), gate-level MBIST through the TAP with the new IDCODE, the clock tree (1.731 to 2.060 ns, skew 0.329 ns), hold buffers 3.69%, IR drop (VDD 0.36%, VSS 0.42%), the kit's antenna deck, fill under the bond pads, power, the spare cells, and each one's failing case. ``make eco-equivalence`` proved each of the 26 units that the patch leaves alone equal to its release 1.3 form.

Release 1.3 against release 1.4
-------------------------------

Both releases from the same release build: release 1.3 is the configurations ``caisson`` and ``caisson_125`` on release 1.3's final database, release 1.4 the ECO configurations on the ECO's. Slack is the sign-off's, every mode at every corner; the power and drop marked as own checks are those of ``make signoff``'s own checks on each database. The tables are printed by ``python3 flow/release_table.py build/signoff build/signoff/own_checks.log build/signoff/eco_checks.log`` in that build and copied here; the tables are generated, and a change goes into the generator.

Slack at 117.5 MHz (ns), ``caisson`` against ``caisson_eco``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.3 setup
     - 1.3 hold
     - 1.4 setup
     - 1.4 hold
   * - func, slow_1p08V_125C
     - +0.845
     - +0.207
     - +0.772
     - +0.213
   * - func, typ_1p20V_25C
     - +1.157
     - +0.120
     - +1.157
     - +0.120
   * - func, fast_1p32V_m40C
     - +1.165
     - +0.057
     - +1.165
     - +0.060
   * - shift, slow_1p08V_125C
     - +2.284
     - +0.207
     - +2.285
     - +0.213
   * - shift, typ_1p20V_25C
     - +5.077
     - +0.119
     - +5.078
     - +0.119
   * - shift, fast_1p32V_m40C
     - +6.549
     - +0.057
     - +6.550
     - +0.060
   * - capture, slow_1p08V_125C
     - +2.284
     - +0.207
     - +2.285
     - +0.213
   * - capture, typ_1p20V_25C
     - +5.077
     - +0.120
     - +5.078
     - +0.120
   * - capture, fast_1p32V_m40C
     - +6.549
     - +0.057
     - +6.550
     - +0.060
   * - mbist, slow_1p08V_125C
     - +0.845
     - +0.249
     - +0.772
     - +0.253
   * - mbist, typ_1p20V_25C
     - +1.157
     - +0.129
     - +1.157
     - +0.133
   * - mbist, fast_1p32V_m40C
     - +1.165
     - +0.057
     - +1.165
     - +0.060
   * - tap, slow_1p08V_125C
     - +0.845
     - +0.207
     - +0.772
     - +0.213
   * - tap, typ_1p20V_25C
     - +1.157
     - +0.120
     - +1.157
     - +0.120
   * - tap, fast_1p32V_m40C
     - +1.165
     - +0.057
     - +1.165
     - +0.060

Slack at 125 MHz (ns), ``caisson_125`` against ``caisson_125_eco``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.3 setup
     - 1.3 hold
     - 1.4 setup
     - 1.4 hold
   * - func, slow_1p08V_125C
     - +0.287
     - +0.207
     - +0.261
     - +0.213
   * - func, typ_1p20V_25C
     - +0.646
     - +0.120
     - +0.646
     - +0.120
   * - func, fast_1p32V_m40C
     - +0.654
     - +0.057
     - +0.654
     - +0.060
   * - shift, slow_1p08V_125C
     - +2.284
     - +0.207
     - +2.285
     - +0.213
   * - shift, typ_1p20V_25C
     - +5.077
     - +0.119
     - +5.078
     - +0.119
   * - shift, fast_1p32V_m40C
     - +6.549
     - +0.057
     - +6.550
     - +0.060
   * - capture, slow_1p08V_125C
     - +2.284
     - +0.207
     - +2.285
     - +0.213
   * - capture, typ_1p20V_25C
     - +5.077
     - +0.120
     - +5.078
     - +0.120
   * - capture, fast_1p32V_m40C
     - +6.549
     - +0.057
     - +6.550
     - +0.060
   * - mbist, slow_1p08V_125C
     - +0.287
     - +0.249
     - +0.261
     - +0.253
   * - mbist, typ_1p20V_25C
     - +0.646
     - +0.129
     - +0.646
     - +0.133
   * - mbist, fast_1p32V_m40C
     - +0.654
     - +0.057
     - +0.654
     - +0.060
   * - tap, slow_1p08V_125C
     - +0.287
     - +0.207
     - +0.261
     - +0.213
   * - tap, typ_1p20V_25C
     - +0.646
     - +0.120
     - +0.646
     - +0.120
   * - tap, fast_1p32V_m40C
     - +0.654
     - +0.057
     - +0.654
     - +0.060

Other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 117.5 MHz
     - 1.4 at 117.5 MHz
     - 1.3 at 125 MHz
     - 1.4 at 125 MHz
   * - synthesized cells (sign-off ``size``)
     - 24871
     - 25197
     - 24871
     - 25197
   * - cell area (um2)
     - 819976
     - 833370
     - 819976
     - 833370
   * - wire length (um)
     - 2658689
     - 2716966
     - 2658689
     - 2716966
   * - power, sign-off ``power`` (mW)
     - 20.54 on test=workload,seed=1
     - 21.34 on test=workload,seed=1
     - 21.78 on +test=max_frames +seed=8 +period_ns=8.0
     - 22.22 on test=workload,seed=1
   * - IR drop, sign-off ``ir``, VDD and VSS
     - 0.10%, 0.25%
     - 0.10%, 0.25%
     - 0.11%, 0.27%
     - 0.11%, 0.27%
   * - power, own check, window (mW)
     - 19.20
     - 19.80
     - 20.30
     - 20.70
   * - power, own check, whole run (mW)
     - 18.20
     - 18.80
     - 19.30
     - 19.70
   * - core clock insertion and skew, own check
     - 1.731 to 2.060 ns, skew 0.329 ns; host group 0.010 ns
     - 1.731 to 2.060 ns, skew 0.329 ns; host group 0.010 ns
     - the same layout
     - the same layout
   * - hold buffers, own check
     - 3978 cells, 3.78%
     - 3936 cells, 3.69%
     - the same layout
     - the same layout
   * - IR drop at 1.25 times the worst workload, own check
     - VDD 0.36% (mbist), VSS 0.41% (mbist)
     - VDD 0.36% (mbist), VSS 0.42% (mbist)
     - the same layout
     - the same layout

Setup moves only on the ``rst_n`` recovery path (above); hold and the other modes move by under 5 ps. The ECO adds 326 synthesized cells (25,197 against 24,871), 0.6 mW of line-rate power in the own check at either grade, and lowers the hold buffers' share from 3.78% to 3.69%, since the swept cones held 66 hold buffers and the new ones hold 24 delay cells. The clock tree's range is release 1.3's.

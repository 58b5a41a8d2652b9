Release 1.4: the time-base ECO
==============================

Release 1.4 makes the tick of ``TIME`` 128 ns in both grades. A 32-bit phase accumulator adds ``TICK_INCREMENT`` (0x13, reset 0x10000000) every core cycle, and each carry is one tick, so software writes 0x11057262 at 117.5 MHz and leaves the reset value at 125 MHz. ``ID`` reads 0xCA150002 and IDCODE is 0x2CA15001. Nothing else changes at the pins. The change is made as a functional ECO on release 1.3's final database, which ``make`` builds from the main branch as the frozen design, and the ECO adds 36 groups of spare cells for later metal-only changes.

The figures below come from the development build of commit 907ff43 on this machine (build folder of the main checkout), unless a line says otherwise.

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
5. legalization with every start cell locked, so only the patch's cells move;
6. 36 spare groups in free row sites (flow/eco_spares.tcl);
7. repairs held to the patch's cells and the nets that it created, or that its loads took over the fanout limit of 8 (12 nets);
8. legalization of the repairs' buffers, antenna repair, fill cells, and detailed routing of the changed nets.

Every start cell stays locked from the spare cells until the router has finished, and the patch's own cells stay free. In an earlier run the start cells were unlocked during the timing repairs, which legalize the buffers that they insert and pushed 216 clock buffers and cells near the patch aside by 0.48 to 1.44 um. The sign-off's ``frozen`` check found them. Keeping them locked through the antenna repair alone moved the same 216, so the repairs were the cause. The next run locked every placed cell, the patch's too. A locked cell cannot be resized, so the repairs left the 32-bit add at minimum size, about 28 levels, and the ``caisson_eco`` sign-off missed setup by 3.766 ns from ``tick_increment[0]`` to ``phase[27]``. With only the start cells locked, the same DEF comparison reads 0 start cells moved and the add's paths meet timing (below).

New cells first took their names from the new netlist with bare brackets (``phase[18]$_DFF_PN0_``), where the database stores the netlist's names with the brackets escaped. The DEF then wrote them as bus bits, and in that run the sign-off's extraction left 183 nets without parasitics and its power check could not match the parasitics to the layout. The stage now escapes the brackets of every new name.

The ECO's GDS (flow/eco_fill.py) is the merged DEF with release 1.3's seal ring and fill. On each layer, release 1.3's fill stays shape for shape except within 3 um of what the ECO changed there (drawn shapes, or cell outlines for Activ and GatPoly), where it is taken out and drawn again by the main fill's rules.

.. code-block:: text

   layer 1: 38042 fill shapes, 659 taken out          layer 30: 284857 fill shapes, 21308 taken out
   layer 5: 16677 fill shapes, 71 taken out           layer 50: 302246 fill shapes, 21928 taken out
   layer 8: 310407 fill shapes, 11238 taken out       layer 67: 414066 fill shapes, 31892 taken out
   layer 10: 369016 fill shapes, 16071 taken out      layer 126, 134: no change, fill whole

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

Worst setup and hold slack of each group of the patch's endpoints in the flow's view (``flow/eco_paths.tcl`` with ``GRADE=caisson_125``: the flow's constraints at 8.000 ns, the router's extraction, the kit's Liberty 0.1.4), on release 1.3's final database and on the ECO's, both from the development build of commit 907ff43:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Pins
     - Release 1.3 setup, hold (ns)
     - Release 1.4 setup, hold (ns)
   * - time gate enable
     - 1
     - +5.114, +0.382
     - +0.476, +0.615
   * - time register
     - 23
     - +1.425, +0.267
     - +1.101, +0.305
   * - phase accumulator
     - 32
     - none
     - +0.226, +0.312
   * - tick increment
     - 32
     - none
     - +1.368, +0.244
   * - register read data
     - 32
     - +3.225, +0.267
     - +1.399, +0.311
   * - TAP data register
     - 32
     - +6.317, +0.193
     - +6.339, +0.238

At 8.511 ns (``GRADE=caisson``) every setup figure is 0.511 ns larger and the hold figures are the same. The time gate's enable loses 4.6 ns to the 32-bit add, as planned. The accumulator's own add is the tightest new path in the flow's view.

The flow's own summary of the whole ECO database at 8.000 ns, against release 1.3's (``summary.rpt`` of each final stage; the worst setup path is a port path, which the router's extraction reads up to 2.1 ns worse than the sign-off, tools/README.rst):

.. code-block:: text

   release 1.3  core_clk insertion 2.890 to 3.232 ns at slow, skew 0.341 ns over 7289 sinks
                hold buffers 30979 um2 of 819976 um2 cells, 3.78 %
                worst slack max -2.121, worst slack min 0.051
   release 1.4  core_clk insertion 2.896 to 3.356 ns at slow, skew 0.460 ns over 7353 sinks
                hold buffers 31454 um2 of 835219 um2 cells, 3.77 %
                worst slack max -2.137, worst slack min 0.055

The flow's summary counts 7,353 clock sinks of the ECO, where the own clock-tree check counts 7,321 registers and reads the same range, 1.731 to 2.060 ns at its own corner, in both releases (above). Which of the other sinks arrives at 3.356 ns in the flow's view was not traced.

Sign-off of the ECO
-------------------

Both ECO configurations ran on the development build of commit 907ff43 (``signoff run signoff/NAME.toml -D build=build -j 6 --record``, side by side, about 40 minutes each); the figures are in runs/signoff.csv. Both give **SIGNOFF FAIL** on ``goals`` alone: 29 checks passed, among them ``frozen`` (10 of 10), ``slack``, ``corners``, ``clocks``, ``electrical``, ``power``, ``ir``, ``drc``, ``lvs``, ``rtl``, ``equiv``, ``bench``, ``gatesim``, ``coverage`` and ``mutants``.

.. code-block:: text

   caisson_eco      FAIL goals: cells_added 1638 (at most 1620), nets_rerouted 3341 (at most 3000)
                    setup +0.571 ns, hold +0.060 ns, power 21.637 mW, bench 790 cycles, 25,197 cells
                    SIGNOFF FAIL caisson_eco (not signed off): 29 passed; failed: goals
   caisson_125_eco  FAIL goals: cells_added 1638 (at most 1620), nets_rerouted 3341 (at most 3000)
                    setup +0.060 ns, hold +0.060 ns, power 22.291 mW, bench 840 cycles, 25,197 cells
                    SIGNOFF FAIL caisson_125_eco (not signed off): 29 passed; failed: goals

The ECO's own targets were set from the plan before the first run: 1,620 cells added and 3,000 nets rerouted. Freeing the patch's cells for the repairs, which the setup of the 32-bit add needs, let the repairs size and buffer them; an earlier run of the stage counted 1,426 cells added, and this one 1,638, and the router moved more nets with them. The targets were not raised. This is the first run with the repairs free on the patch's cells; the next attempts are to restructure the add (a carry-select or two 16-bit halves) so that it needs fewer repair buffers, and to hold the repairs to the endpoints that miss.

``make eco-own-checks`` on the same build: 21 passed and 4 failed. Passed: scan balance (8 chains of 1,019, 0.00%), 31 lockup latches at 31 changes, scan shift with and without SDF, the capture cycle with slow and fast SDF (7,928 bits and 40 output strobes), gate-level MBIST through the TAP, the clock tree (1.731 to 2.060 ns, skew 0.329 ns), hold buffers 3.77%, IR drop, power, and each one's failing case. Failed:

- ``check-spares`` and its failing case: the check takes the DEF written before the spare cells as its start and expects every cell in it unchanged at the end, which held while every cell stayed locked. With the patch's cells free, the repairs resize 327 of them and add 819 buffers after the spare cells are placed, so the check reads them as moved or unrecorded. The spare cells themselves were not reported as moved or overlapping. The check's start must become a DEF written after the spare cells and before the repairs; until then the spare cells' placement is not checked on this build.
- ``check-fill-under-pads`` and its failing case: the ECO's GDS has more than one top cell, and the check stops (``The layout has multiple top cells``). The sign-off's ``drc`` and ``lvs`` read the same GDS and pass. Which extra top cell flow/eco_fill.py leaves was not traced.

The base configurations ``caisson`` and ``caisson_125`` were not run on this build. The kit's extra DRC rules were not run on the ECO's GDS, and the hand-off views were not written from the ECO's database.


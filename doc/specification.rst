Caisson-ESR specification
=========================

Caisson-ESR is the receive end system of a dual-redundant time-triggered Ethernet link on a satellite payload network. It sits between the A and B network PHYs and the payload computer, whose own MAC transmits. Frames arrive on two 100 Mb/s RMII ports, network A on the west edge and network B on the east edge. For each stream the chip delivers the first good copy of every sequence number to the payload computer over a 16-bit write port on the north edge and drops the duplicate. It is built in IHP SG13G2 as one flat core of about 22,600 standard cells (31,400 before release 1.2's clock gates) and eight SRAMs inside a 65-pad ring, and is signed off as a single level named ``caisson`` with top module ``caisson_chip`` and core module ``caisson_core``.

What is seen at the pins and registers is specified in the interface document (Caisson-ESR interface). The unit rules are in the microarchitecture document (Caisson-ESR microarchitecture). This document gives the plan: units, sizes, clocks, modes, floorplan, clock tree, power and test, with the main sizes and margins derived.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Planned cells
   * - ``rmii_rx`` (2)
     - port reference clock
     - preamble and SFD detection, dibit to byte to word assembly, byte count, frame end and error flags
     - 600 each
   * - ``rx_cdc_fifo`` (2)
     - both
     - 8-entry asynchronous FIFO of 37-bit words, Gray pointers
     - 300 each
   * - ``rx_frame`` (2)
     - core
     - CRC-32, tag parse, arrival time, staging writes, frame open and close, timeout, overflow
     - 2,000 each
   * - ``classifier`` (2)
     - core
     - schedule lookup, receive window and expected length
     - 900 each
   * - ``redundancy``
     - core
     - shared history pipeline, window check, tentative and held copies
     - 2,500
   * - ``dma``
     - core
     - two cut-through channels, descriptor queues, chunking, buffer rings, host arbitration
     - 3,000
   * - ``completion_queue``
     - core
     - completion entries in flops, one clock gate per entry
     - 7,000 at 32 entries
   * - ``host_port``
     - core
     - output registers, divided forwarded clock, ready sampling
     - 300
   * - ``stream_counters`` (2)
     - core
     - per-stream read-modify-write counters
     - 400 each
   * - ``spi_slave``, ``config_regs``
     - core
     - SPI mode 0 slave oversampled by the core clock, registers, table access
     - 3,500
   * - ``timebase``
     - core
     - PPS synchronizer, tick accumulator and local time within the second
     - 500
   * - ``jtag_tap``
     - TCK
     - IEEE 1149.1 controller, IDCODE, BYPASS, MBIST start and status
     - 500
   * - ``mbist_ctrl``, ``mbist_collar`` (8)
     - core
     - March C- sequencer and per-macro collars
     - 3,000

The completion-queue depth ``CQ_DEPTH`` is the sizing parameter. It may lie between 16 and 40 and was planned at 32. It is set after the first synthesis to the value that brings the cell count nearest 31,000 (runs/ holds the count per unit). The 31,000 cells are an estimate. The sign-off limit of 62,000 cells is a ceiling set at twice the estimate on purpose, because synthesis settings alone can move the count by half. Release 1.2 gates the register groups that load together, which removes one enable multiplexer for each gated register. Synthesis then counts 22,617 cells without buffers and ties, against release 1.1's 31,424 (runs/synthesis.rst), and that count is the planned size of release 1.2. ``CQ_DEPTH`` stays at 16, because the testbench holds the queue's highest level to its 16 entries, and no logic is added to make up the size.

SRAMs, clock gates, clock muxes, synchronizers and lockup latches are used only through wrappers (``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``clocked_reset_sync``, ``lockup_latch``).

Throughput
----------

A minimum frame is 64 bytes with FCS. With 8 bytes of preamble and SFD and the 12-byte gap it occupies 84 byte times, 6.72 us at 100 Mb/s, which is 790 cycles of the 117.5 MHz core clock and 840 cycles at 125 MHz. A word arrives every 4 byte times (320 ns, 37.6 core cycles). The host port moves one 16-bit beat every two core cycles. One minimum frame needs two data records of 3 + 16 beats and a completion of 3 + 8 beats, 49 beats or 98 core cycles, so both ports at line rate load the host port to 2 * 98 / 790 = 25%.

Acceptance
----------

The decision for a frame is registered no more than 11 core cycles after the word holding its sequence number (word 4) is written into the core side of the CDC FIFO. The schedule lookup uses word 3 and finishes about 30 cycles before word 4 arrives, so it is off this path. The pipeline is given in the microarchitecture document. Its worst case is 8 cycles: a lookup waits at most for one commit in progress (two SRAM cycles, because the history SRAM has a single port and a commit is a read-modify-write) and the other port's lookup. That leaves 3 cycles for pipeline registers on long wires.

The redundancy protocol was model-checked in Murphi before the redundancy RTL was written, at message level and at pipeline level (Caisson-ESR protocol models). Three rules were settled against the first plan.

* A sender restart is not detected. A number behind the 32-number window is always late, and software clears the record after a restart. With an automatic reload at a restart distance, an old number on the slower network counts as ahead of the restarted numbers and is delivered again.
* The held register keeps whether its copy has ended and how. A held copy that has ended good when the tentative copy fails is committed from the held register at once. It never takes the holding port's tentative register, which may already track that port's next frame.
* A staging-buffer or frame-queue overflow ends the frame as a failure, like an abort. Words the DMA has not read are never overwritten, and the held copy on the other network is accepted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Users
   * - ``u_stage_a``, ``u_stage_b``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - its port writes, the DMA reads
   * - ``u_sched_a``, ``u_sched_b``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - classifier, SPI
   * - ``u_history``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - redundancy, SPI
   * - ``u_bufptr``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - DMA, SPI
   * - ``u_count_a``, ``u_count_b``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - counters, SPI

The macros total 729,400 um2. Their read data is registered at the macro with no logic in between, because the clock-to-output at the slow corner is 5.1 ns for the single-port macros and 6.6 ns for the two-port ones, against a period of 8.511 ns less 0.25 ns of uncertainty. The staging buffer's 512 words hold a maximum frame (381 words) and 8 minimum frames behind it, or 32 minimum frames.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns), 117.5 MHz grade
     - Period (ns), 125 MHz grade
     - Domain
   * - ``core_clk``
     - port ``core_clk``
     - 8.511
     - 8.000
     - all core logic, SRAMs, MBIST
   * - ``host_clk``
     - generated on output ``host_clk``
     - 17.022
     - 16.000
     - forwarded host clock, core clock divided by 2
   * - ``rmii_a_ref_clk``, ``rmii_b_ref_clk``
     - same names
     - 20, asynchronous
     - 20, asynchronous
     - ``rmii_rx`` and the write side of the CDC FIFO of each port
   * - ``tck``
     - port ``tck``
     - 50, asynchronous
     - 50, asynchronous
     - ``jtag_tap``

The chip has two speed grades on one layout, which is closed at 8.000 ns and signed off twice, as ``caisson`` at 117.5 MHz and as ``caisson_125`` at 125 MHz. Every mode's constraints take the periods of their grade from one table (``constraints/grade.tcl``), and the variable ``GRADE`` names the grade. Shift and capture run every domain from the ``core_clk`` pad at 40 ns in both grades. Uncertainty is 0.25 ns for setup and 0.05 ns for hold in every mode, with 5% on-chip variation, at the slow corner (1.08 V, 125 C) and for hold also at the fast corner (1.32 V, -40 C). SPI and PPS are sampled through two-flop synchronizers. The RMII and TAP domains cross into the core only through the CDC FIFOs and the MBIST start and status synchronizers.

Each bound that the constraints set on an asynchronous path follows one rule, written beside it:

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - CDC FIFO pointers and data, TAP-to-core levels, soft resets into the RMII domains
     - one core period of the grade
     - each must reach its reader within one core cycle
   * - SPI and ``pps`` inputs, ``spi_miso``, ``host_clk`` at its pin in the flow
     - one core period of the grade
     - sampled, launched or toggled by the core clock
   * - ``rst_n`` into the reset synchronizers
     - one core period of the grade
     - sampled by the first flop of each ``clocked_reset_sync`` of the core domain, and released through each ``reset_sync`` of the RMII domains, whose outputs release their domain under recovery and removal checks at the domain's period
   * - the reset synchronizers' test bypass
     - none in ``func``, ``mbist`` and ``tap``; shift and capture time it at 40 ns
     - live only with ``test_mode`` high
   * - ``trst_n``
     - one ``tck`` period (50 ns)
     - the interface counts the TAP's release in ``tck`` edges

Host port timing
~~~~~~~~~~~~~~~~

Host data and ``host_valid`` change only on the core edge at which ``host_clk`` falls, and the host captures them on the next rising edge, one core period later. The output must be valid 7 ns before that edge and held 1.5 ns after it, which leaves 8.000 - 7 - 0.25 = 0.75 ns of the period for the output path against the forwarded clock in the 125 MHz grade (1.26 ns at 8.511 ns). The output pads' delays under 5% OCV and the unshared clock paths take about 0.56 ns of that, so about 0.19 ns remains for skew between data and forwarded clock. The divider and the 18 output registers therefore share one clock branch with at most 0.1 ns of skew among them, sit beside their pads, and drive the same pad cell type. At 7.5 ns the same sum would be negative before any skew, so 125 MHz is the port's ceiling. Because the data launch is paired with the ``host_clk`` rise of the same core edge, timing analysis needs the output hold check moved back one core cycle. ``host_ready`` arrives 7 ns after a rising edge of ``host_clk`` plus the pad, about 13.3 ns after its launching core edge, so it is sampled only on the core edge at which ``host_clk`` rises, two core cycles later, which is a setup multicycle of 2. ``host_ready`` reaches the sampling register through a test leg, which takes the hold delay that the test modes need at the pad on a path of its own. Both exceptions have their reasons beside them in the constraints and assertions in the testbench and the RTL.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all five at their periods
   * - ``shift``
     - 1
     - 1
     - every domain from the ``core_clk`` pad at 40 ns (25 MHz)
   * - ``capture``
     - 1
     - 0
     - every domain from the ``core_clk`` pad at 40 ns
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the MBIST enable held at 1 by case analysis
   * - ``tap``
     - 0
     - 0
     - as ``func``, with the JTAG port budgets and the TAP-to-core synchronizers in view

Each mode has its own constraints file under ``constraints/``. In the test modes a ``clock_mux`` at each domain root selects the core clock, every ``reset_sync`` and ``clocked_reset_sync`` output follows the ``rst_n`` pad, and the soft reset bits are gated off, so that no scan pattern can reset a domain.

Local time
~~~~~~~~~~

``TIME`` ticks at 128 ns in both grades, so that one schedule table serves both. Release 1.3 ticked every 16 core cycles, 136.17 ns at 117.5 MHz and 128.00 ns at 125 MHz, and a table written for one grade was 6.4% off on the other, 64 ms by the end of a second. Release 1.4 derives the tick from a 32-bit phase accumulator, which adds ``TICK_INCREMENT`` in every core cycle and ticks on each carry. The increment for a tick T at a core period P is 2^32 * P / T, rounded down:

.. list-table::
   :header-rows: 1

   * - Grade
     - 2^32 * P / 128 ns
     - ``TICK_INCREMENT``
     - Mean tick
     - Error over one second
   * - 125 MHz
     - 268,435,456
     - 0x10000000, the reset value
     - 128 ns, exactly 16 cycles
     - none
   * - 117.5 MHz
     - 285,569,634.04
     - 0x11057262
     - 128.000000019 ns, 15.04 cycles
     - 0.15 ns late

The 32-bit accumulator keeps the error of the rounding far below a cycle over a second, and a narrower one would not (24 bits would leave 0.34 us a second at 117.5 MHz). The reset value repeats release 1.3's tick, so software that never writes the register sees release 1.3's time base in either grade. ``TIME`` keeps 23 bits, which last 2^23 * 128 ns = 1.074 s, so it still saturates only when ``pps`` stops. Window and arrival fields, the frame timeout of 512 cycles and ``LATENCY`` in core cycles are unchanged, and so are the pins.

Resets
~~~~~~

``rst_n`` reaches the core clock domain through a ``clocked_reset_sync``, which asserts and releases at a ``core_clk`` edge, because an asynchronous assertion could change an SRAM macro input, or the logic in front of the registers that drive one, inside a setup or hold window and corrupt the entry being written. It asserts asynchronously in the RMII domains and is released there through a ``reset_sync``. Each network port also has a soft reset bit, which resets that port's RMII domain and its core-side path alone. ``trst_n`` resets the TAP alone. What each reset does at the pins is given in the interface document (Clocks and resets). No port accepts a transfer while the logic behind it is in reset.

Pad ring
--------

There are 43 signal pads and 22 supply pads: six VDD and six VSS for the core, five IOVDD and five IOVSS. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Contents
   * - north
     - 21
     - the 19 host pads with ``host_clk`` in the middle, flanked by one IOVDD and one IOVSS pad, so the 18 outputs that switch on one edge have their supply return on their own side
   * - west
     - 15
     - ``core_clk`` and ``rst_n`` in the two southmost slots, network A in the middle, two VDD, two VSS, two IOVDD, two IOVSS
   * - east
     - 11
     - network B in the middle, two VDD, two VSS, one IOVDD, one IOVSS
   * - south
     - 18
     - SPI, PPS, JTAG, ``test_mode`` and ``scan_en``, two VDD, two VSS, one IOVDD, one IOVSS

I/O fillers separate supply pads from their neighbours. Scan inputs share ``rmii_a_crs_dv``, ``rmii_a_rxd[1:0]``, ``rmii_a_rx_er`` and their network B twins. Scan outputs share ``host_data[7:0]``.

Floorplan
---------

The die is square. Each pad row starts 140 um inside the die edge (bond pad and seal-ring offset) and loses 180 um to each corner cell, so the north row's 21 pads of 80 um need a die of at least 2 * (140 + 180) + 21 * 80 = 2,320 um, 2,330 um with a filler at each end. The core is sized for 53% utilization, counted as standard cells and macros over the core area. The planned 650,000 um2 of cells after scan insertion and 729,400 um2 of macros give a core of sqrt(1,379,400 / 0.53) = 1,613 um on a side. The die is the larger of 2,330 um and the core plus its ring, and the gap between core and pad ring takes up the difference. The floorplan script sizes the core in the same way from the synthesized netlist, counting each flop and clock gate at the area of its scan twin, and the figures of the implemented floorplan are in runs/. The 70 um bond pads lie in that 140 um band, 5 um out from the pad row and bridged to the pads' tabs, so that each opening keeps the kit's recommended 11.2 um from the pad cells' Activ and 25 um from the seal ring (release 1.1).

Three 784 um macros cannot share a row of a 1,613 um core with their halos, so the macros sit in four rows. Every macro is placed R0 or MX, with its pin edge facing a logic channel and a 40 um halo.

.. list-table::
   :header-rows: 1

   * - Row
     - Contents
     - Pins face
   * - north, 60 um below the core edge
     - ``u_stage_a`` at the west end, ``u_stage_b`` at the east end
     - south
   * - 2
     - ``u_sched_a`` from the west edge, ``u_count_b`` from the east edge
     - south
   * - 3
     - ``u_count_a`` from the west edge, ``u_sched_b`` from the east edge
     - north
   * - south, against the core edge
     - ``u_history`` west of centre, ``u_bufptr`` at the east end
     - north

The host output registers sit in the strip between the north row and the core edge, each under its pad. The north channel below the row holds the staging-buffer write sides, the DMA and the completion queue, which reach the host strip through the 240 um gap between the staging buffers. The middle channel between rows 2 and 3 holds port A's front end (west), port B's (east) and the redundancy request path. The south channel holds the redundancy unit over ``u_history``, the buffer-pointer interface, SPI and registers, timebase, TAP and MBIST sequencer. Each MBIST collar sits at its macro's pin edge. The gaps in rows 2 and 3 lie at opposite ends and serve as routing corridors. Buffer-pointer lookups are made once a frame and cross the core through two register stages.

After placement, 36 groups of nine spare cells (a reset flop, a multiplexer, NAND, NOR, two inverters, a buffer and two tie-low cells), about 1% of the logic cells, are placed in the gaps so that every point of the rows lies within 200 um of a group. They serve later metal-only changes, and stay where they are through the clock tree and the repairs.

Clock tree
----------

The core clock enters at the southwest corner while most sinks lie north and east. A trunk of large buffers runs on Metal4 and Metal5 with a double-width rule to a tap near the centre of the sinks, and the tree is balanced below it. The insertion budget from the pad is 0.3 ns for the pad, 1.0 ns for the trunk and 2.0 ns for the tree, 3.3 ns within the 3.5 ns limit. Skew across core-clock sinks must be within 0.6 ns. The host output group (divider and 18 output registers) hangs on one branch with at most 0.1 ns of skew. The RMII and TCK domains have local trees at their pads. Clock gates of the core clock sit among their registers inside the balanced tree below the trunk, and a gate whose registers lie in two quadrants is copied, so that each copy's registers share one top-level branch. Gates of the RMII domains sit in those domains' local trees, whose gated subtrees are built before the trees behind the clock muxes, so that the mux trees balance the delay behind each gate. The insertion and skew limits hold over every core-clock sink, gated or not. Shift-mode hold across branches is held by lockup latches where chains cross branches, and by hold repair at the fast corner, with hold buffers under 8% of cell area across all modes.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed by the twelve core supply pads. The mesh uses TopMetal2 horizontally, TopMetal1 vertically and Metal5 straps over the macros, whose supply pins on Metal4 are reached by a macro grid. Signals route on Metal1 to Metal5 only. Static drop must stay within 2% of the supply per rail at 1.25 times the worst of line-rate traffic, scan capture and all-macro MBIST.

Line-rate power is the sign-off's power figure at the typical corner over one millisecond of the workload's traffic (360 us to 1,360 us of the run, inside its first and last completions). Release 1.1 draws 50.00 mW there. The goal of release 1.2 is at most 75% of that, 37.5 mW. Release 1.4's write of ``TICK_INCREMENT`` at the start of the run moves the traffic 4.2 us later, and the window with it (364.2 us to 1,364.2 us). Every register group of eight or more bits that loads together sits behind a ``clock_gate`` whose enable is the group's load condition, from a register or shallow logic after one, with ``scan_en`` as its test enable. Counters, pipelines and shift registers that load every cycle stay ungated (the tick accumulator among them, which adds 32 flip-flops at the full clock rate and a 32-bit adder, about 0.2 to 0.3 mW), as do the host output registers and the ``host_clk`` divider, whose clock path must stay shared, and the MBIST collars, which load every cycle through their read pipeline. The SRAM enables are high only in cycles with an access.

Test
----

Full scan uses eight chains stitched in placement order, one from each scan input to a north scan output, with the longest within 2% of the shortest. Each chain ends on one of the ``host_data[7:0]`` output registers, so no scan mux sits in the functional output path. A lockup latch sits wherever a chain crosses from one clock domain or top-level tree branch to another, and no chain ends on a synchronizer's first stage. A gated register takes the branch of its gate. In ``shift`` mode ``scan_en`` opens every clock gate, and in ``capture`` mode the gates follow their functional enables. ``scan_en`` is buffered as a tree.

The MBIST sequencer runs March C- on all eight macros at once through their BIST ports at the core clock, and marches each two-port macro through both ports. A start is accepted only while both ports are in soft reset, no table access is pending and neither DMA channel holds a frame. The sequencer drives ``BIST_EN`` itself, with every functional and BIST memory enable low for one cycle on each side of a change, as the SRAM datasheet requires. Data and mask bits to the BIST ports fan out from shared drivers, because each SRAM input needs about 1 ns of hold at the slow corner and a hold chain on every bit would cost area. The TAP starts MBIST and reads done, pass, the failing macro and the failing address through synchronizers. Boundary scan is not part of this chip.

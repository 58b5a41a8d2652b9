Line-rate power
===============

Release 1.1 records 48.94 mW, the sign-off's ``power`` figure over the whole workload run at the typical corner. About 43% of that run is SPI configuration before the traffic and readback after it, so the figure is not the line-rate one. Both releases are therefore measured on one window inside the traffic. The bench's log with ``+trace`` gives the first completion at 353,027 ns and the last at 1,374,177 ns, and the window runs from 360,000 to 1,360,000 ns (``from_ns`` and ``to_ns`` under ``[power]``). The ports behave the same in every cycle in both releases, so the same window serves both.

Release 1.1 on the window
-------------------------

The sign-off's power alone was run on the release 1.1 build of commit 607b398, with the window added to its configuration (``signoff run signoff/caisson_bond_pads.toml --only power``, 4 min 17 s).

.. list-table:: Power groups of release 1.1 (mW, typical corner)
   :header-rows: 1

   * - Group
     - Window, 1 ms of traffic
     - Whole run, 1.81 ms
   * - total (``power_mw``)
     - 50.00
     - 48.94
   * - clock
     - 14.05
     - 14.05
   * - sequential
     - 28.68
     - 28.55
   * - combinational
     - 0.25
     - 0.16
   * - macro
     - 1.08
     - 0.96
   * - pad
     - 5.94
     - 5.22
   * - leakage
     - 0.012
     - 0.012

Nearly all of it is the clock and the flip-flops. The 8,117 registers draw 28.6 mW, and 5,773 of them more than 3 uW each, which is what a flip-flop of the kit draws when it is clocked every cycle and its data does not change. The descriptor queues of the two DMA channels alone are 2,208 registers and 10.4 mW. The table below sums ``power/instances.tsv`` by hierarchy (``checks/power_units.py``), for release 1.1 and, for comparison, release 1.2.

.. list-table:: Power by unit on the window (mW, typical corner)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - DMA
     - 15.10
     - 2.27
   * - clock tree, scan latches and repair buffers
     - 14.22
     - 6.60
   * - pads
     - 5.94
     - 5.93
   * - memories and collars (8)
     - 4.51
     - 2.88
   * - frame receivers (2)
     - 2.31
     - 1.12
   * - redundancy
     - 1.92
     - 0.63
   * - configuration registers
     - 1.60
     - 0.25
   * - CDC FIFOs (2)
     - 1.56
     - 0.29
   * - stream counters (2)
     - 0.89
     - 0.16
   * - SPI slave
     - 0.45
     - 0.10
   * - RMII receivers (2)
     - 0.44
     - 0.29
   * - timebase
     - 0.32
     - 0.07
   * - MBIST controller
     - 0.28
     - 0.11
   * - classifiers (2)
     - 0.19
     - 0.06
   * - host port
     - 0.10
     - 0.10
   * - completion queue
     - 0.10
     - 0.13
   * - resets, clock muxes and TAP
     - 0.05
     - 0.05
   * - core glue and synchronizers
     - 0.00
     - 0.00
   * - total
     - 50.00
     - 21.04

The SRAM enables are already high only in access cycles, so the memories gave no change to make. On the window each macro's enable is high in this share of the cycles:

.. list-table:: Memory enables of release 1.1 on the window
   :header-rows: 1

   * - Memory
     - Enable high
     - Macro power (mW)
   * - staging buffer A, port A (write) and B (read)
     - 1.24%, 0.89%
     - 0.28
   * - staging buffer B, port A (write) and B (read)
     - 1.47%, 1.19%
     - 0.30
   * - history
     - 0.51%
     - 0.10
   * - schedule A, schedule B
     - 0.13%, 0.13%
     - 0.08 each
   * - buffer pointers, counters A, counters B
     - 0.26%, 0.25%, 0.25%
     - 0.08 each

The changes therefore followed the register groups in order of power: the DMA's descriptor queues and records, then the memory wrappers' read data registers, the redundancy unit, the configuration registers, the frame receivers, the CDC FIFO entries, the stream counters and the rest.

Release 1.2
-----------

Release 1.2 gates 6,624 of the 8,117 registers through 200 clock gates of the RTL and 67 copies that placement makes where a gate's registers lie in more than one quadrant (runs/synthesis.rst, doc/microarchitecture.rst). Its sign-off on the development build of commit 967929b gives 21.04 mW on the window, 42% of release 1.1's 50.00 mW, against the goal of at most 37.5 mW (75%). The goal is a ``[[goal]]`` on ``power_mw`` in ``signoff/caisson.toml``, and the sign-off's ``goals`` check passes it. The whole run was measured with a copy of the configuration without the window (``sed '/^from_ns/d; /^to_ns/d; /^\[\[goal\]\]$/,/^$/d' signoff/caisson.toml > build/whole_run.toml``, then ``signoff run build/whole_run.toml --only power``), on the same build.

Nearly all of the saving is the flip-flops that no longer see a clock edge while they hold: 1,321 flip-flops draw more than 3 uW on the window, against 5,773 in release 1.1, and the sequential group falls from 28.68 to 6.88 mW (the flip-flops alone from 28.61 to 6.85 mW). The tree below each closed gate stops with it, so the clock group falls from 14.05 to 6.92 mW, although the tree has 1,937 buffers against 1,526 and the gates themselves add 267 cells. The pads, the memories and the combinational logic are unchanged.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power on the window (mW)
     - 50.00
     - 21.04
   * - clock, sequential, combinational (mW)
     - 14.05, 28.68, 0.25
     - 6.92, 6.88, 0.22
   * - macro, pad, leakage (mW)
     - 1.08, 5.94, 0.012
     - 1.08, 5.93, 0.013
   * - power over the whole run (mW)
     - 48.94
     - 19.99
   * - clock, sequential, combinational (mW)
     - 14.05, 28.55, 0.16
     - 6.91, 6.78, 0.14
   * - macro, pad, leakage (mW)
     - 0.96, 5.22, 0.012
     - 0.96, 5.21, 0.013
   * - cells at synthesis, buffers and ties aside
     - 30,919
     - 22,617
   * - placed cells, fill and taps aside
     - 44,110
     - 35,975
   * - standard-cell area of the layout (um2)
     - 850,642
     - 825,107
   * - clock gates (in the RTL, in the layout)
     - 16, 16
     - 200, 267
   * - clock tree buffers (trunk, branch, balance and tree)
     - 1,526
     - 1,937
   * - hold buffers
     - 3,415 cells, 26,911 um2, 3.16%
     - 4,364 cells, 34,064 um2, 4.13%
   * - core clock insertion and skew (slow corner)
     - 1.961 to 2.330 ns, 0.369 ns
     - 1.774 to 2.184 ns, 0.410 ns
   * - host output group skew
     - 0.010 ns
     - 0.010 ns
   * - setup and hold slack (five modes, three corners)
     - +0.365 ns, +0.071 ns
     - +0.464 ns, +0.054 ns
   * - lockup latches and changes of clock branch along the chains
     - 28, not traced
     - 28 at 28
   * - IR drop at 1.25 times the worst workload (own check)
     - VDD 0.60%, VSS 0.58% (MBIST)
     - VDD 0.31%, VSS 0.33% (MBIST)
   * - IR drop on the line-rate workload (sign-off)
     - 0.206%
     - 0.158%

The insertion and skew are the own clock-tree check's, over all 7,261 core-clock registers, gated or not. The gates of the core clock stand at the centres of their registers inside the tree of their quadrant (runs/clock_tree_1_2.png shows the clock nets of the final layout). The trees below the gates are built first, so that the branch trees see the delay behind each gate. The RMII gates sit behind the clock muxes in the RMII domains' local trees, which put the muxed test branch about 0.3 ns behind the core branches. The branch balance therefore takes its target from the core branches alone. Where it balanced every branch to the test branch, the flow read a core clock insertion of 3.52 to 3.85 ns against 2.90 to 3.21 ns.

Hold buffers rose from 3.16% to 4.13% of the cell area, within the 8% limit. Where the added buffers went was not analysed.

The memories needed no change, since their enables were already high only in access cycles. What stays ungated, and why, is in the microarchitecture document (Caisson-ESR microarchitecture, section Clock gates).

Placement of the first complete netlist
=======================================

The first complete synthesis (35,071 cells with buffers, 8,117 registers, 643,012 um2 of standard
cells, completion queue of 16 entries) was floorplanned and placed by ``make place``. The die,
core and channel heights come from the netlist as the Caisson-ESR specification (Floorplan)
derives them. Timing is at the slow corner with ideal clocks, 5% on-chip variation and 0.25 ns of
setup uncertainty, from a fresh session on the saved placement.

.. image:: placement.png
   :width: 400

Floorplan
---------

Scan adds 117,472 um2 (8,093 flops swapped, the 24 synchronizer first stages left plain, and the
16 clock gates already scan gates), so cells and macros come to 1,489,791 um2 and the core to
1,677 um at 53%. That is larger than the planned 1,613 um, mainly because the DMA synthesized to
about 13,300 cells against the estimate of 3,000. The die is therefore set by the core and its
ring (2,400 um), not by the north pad row (2,330 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,400 um square
   * - Core
     - 1,676.64 x 1,678.32 um
   * - Utilization at the floorplan
     - 52.94%
   * - North channel (DMA, completion queue, host port)
     - 561 um high for 350,875 um2 of cells
   * - Middle channel (both front ends)
     - 273 um high for 141,310 um2 of cells
   * - South channel (redundancy, registers, SPI, timebase, TAP, MBIST)
     - 207 um high for 93,000 um2 of cells

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +0.359 ns
   * - Setup TNS, slow corner
     - 0
   * - Hold WNS, ideal clocks
     - -0.616 ns (SRAM data inputs at the slow corner, left to the clock tree stage)
   * - Cell area after repair, with macros
     - 1,518,368 um2, 54% of the core
   * - Global route demand
     - 7.47% of the Metal1 to Metal5 resources, no overflow
   * - Tightest gcell
     - 105% of what detailed routing can fill, none of the die above 100%
   * - Scan chains
     - 8 of 1,011 or 1,012 flops, 28 lockup latches
   * - ``scan_en`` tree
     - 1,451 buffers, at most 8 loads on a net

The worst path is ``rst_n`` through the test-mode bypass of the port B reset synchronizer into
the DMA channel's record register, bounded to one core period. It crosses the core from the
southwest pad through 26 buffers::

   rst_n (in)                                                   0.000    0.134 v
   u_pad_rst_n/p2c (sg13g2_IOPadIn)                             0.711    0.845 v
   u_core.u_port_b_reset_sync._12_/X (sg13g2_a21o_2)            0.265    2.683 v
   load_slew11653/X (sg13g2_buf_4)                              0.188    5.772 v
   u_core.u_dma.u_channel_b._07408_/Y (sg13g2_nand4_1)          0.281    7.740 v
   data required time                                                    8.099
   slack (MET)                                                           0.359

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ns)
     - Worst path
   * - path delay
     - +0.359
     - ``rst_n`` to ``u_dma.u_channel_b.record_data``
   * - core_clk
     - +0.780
     - ``u_stage_b`` read data, 6.92 ns in the macro
   * - host_clk
     - +0.984
     - ``host_data`` outputs
   * - asynchronous
     - +1.045
     - ``rst_n`` recovery at the host output registers
   * - tck
     - +4.056
     - TAP

No unit has a failing path, so ``paths_by_unit.rpt`` is empty.

Scan chain start
----------------

The chains were first cut as equal slices of the scan flops from west to east and ordered from
south to north. A chain then began wherever its slice began, so the scan inputs, which carry a
10 ns input delay against their RMII clock, drove registers of the TAP, the history and the MBIST
sequencer across the die. Each chain now starts on registers of its own input's RMII domain, which
lie next to the pad, and each lockup latch sits at the register it feeds, because only half a cycle
is left for that wire. The table compares both on this netlist.

.. list-table::
   :header-rows: 1

   * - Chain start
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Lockup latches
   * - Slice by position alone
     - -6.985
     - -30.211
     - 11
     - 25
   * - Input's own domain first
     - +0.359
     - 0
     - 0
     - 28

Not checked
-----------

- Static IR drop was not judged. Before the clock tree the estimate is dominated by unbuffered
  clock drivers, and the workload of the sign-off run is not yet there.
- The supply straps that the grid generator drew from the core ring to the pads have not been
  through DRC.
- All 20 output pads break their Liberty slew and load limits under the 5 pF board load. These
  limits lie below any board load and are a sign-off setting, not a placement fault.
- The lockup latches take the top-level branches of the core clock to be the host strip and the
  four quadrants around the mean sink. The clock tree must be built with the same split.

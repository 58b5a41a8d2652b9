Integration notes
=================

Caisson-ESR is handed to chip integration as a finished die: a GDS with seal ring and fill, the netlist, the constraints of each mode, the scan chain definition, and the MBIST and TAP simulation results. This document gives what the package and board designer, and the test engineer, need beyond the interface document (Caisson-ESR interface).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - File
   * - GDS with seal ring and fill
     - ``make handoff``
     - ``build/handoff/caisson_chip.gds``
   * - LEF abstract of the die
     - ``make handoff``
     - ``build/handoff/caisson_chip.lef``
   * - Liberty timing views, slow and fast
     - ``make handoff``
     - ``build/handoff/caisson_chip_<corner>.lib``
   * - Netlist
     - ``make handoff``
     - ``build/handoff/caisson_chip.v``
   * - Parasitics
     - ``make handoff``
     - ``build/handoff/caisson_chip_<corner>.spef``
   * - Constraints, one file per mode
     - committed
     - ``constraints/<mode>.sdc``
   * - Scan chain definition
     - ``make handoff``
     - ``build/handoff/scan_chains.txt``

No view is committed. Each rebuilds from the repository with ``make handoff``, which takes the final database of ``make layout``. Each corner's Liberty view is written in a session of its own from the functional constraints and the routed parasitics. Path exceptions with ``-through`` or ``-to`` are left out of the timing models, so the models are tighter than the chip.

Supplies
--------

The core runs at 1.2 V nominal (1.08 V slow, 1.32 V fast) and the pads at 3.3 V. The six VDD and six VSS core pads feed a ring on TopMetal1 and TopMetal2. The five IOVDD and five IOVSS pads feed the pad ring. One IOVDD and one IOVSS pad flank ``host_clk`` on the north side and serve the 18 host outputs that switch on one edge. Every supply pad should have its own bond wire.

Board timing
------------

The RMII pins follow RMII timing at 50 MHz with at least 2 ns hold and at most 10 ns clock-to-output from the PHY, counted at the chip's pins. The host samples ``host_data`` and ``host_valid`` on the rising edge of ``host_clk`` with a 7 ns setup and a 1.5 ns hold window at the pins, and drives ``host_ready`` within 7 ns after the rising edge. The timing was closed with 5 pF on every output and a ``sg13g2_buf_8``-like driver on every input. The TAP closes at 20 MHz with 15 ns budgets on ``tms``, ``tdi`` and ``tdo``.

Production test
---------------

``test_mode`` high puts every clock domain on ``core_clk`` and every reset on ``rst_n``. With ``scan_en`` high the eight chains shift at up to 25 MHz from the RMII input pins to ``host_data[7:0]``. The chain definition lists each chain's flops in shift order, its lockup latches, its scan input and output. Memory test runs from the TAP with ``test_mode`` low (Caisson-ESR interface, Test access port). Both ports must be in soft reset, which they are after ``rst_n``.

Software
--------

After ``rst_n``, software writes the tag, the completion ring base and size, the schedule entry and buffer ring of every stream it uses, and clears the history record of each (valid bit 0). It then clears the soft reset bits. A buffer ring must have at least two slots. After a sender restart, software clears the stream's history record once old copies have drained from both networks. After an MBIST run every table must be written again.

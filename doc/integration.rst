Caisson-ESR integration notes
=============================

Caisson-ESR is handed to chip integration as a finished, padded die of 2,360 um by 2,360 um in IHP SG13G2, with 65 bond pads, a seal ring and fill. This document gives what the package, board and test engineers need beyond the interface document (Caisson-ESR interface) and the test document (Caisson-ESR test): the views that are handed off, the bond pads, the supplies, the board timing, the test pins and the open items. It is the die of release 1.7, a new layout of sources that carry release 1.4's time base and release 1.7's count of a held copy at its port's reset, with release 1.2's pinout and bond pads, closed at 8.000 ns so that one die serves two speed grades, 117.5 MHz and 125 MHz. ``TIME`` ticks 128 ns in both grades through the register ``TICK_INCREMENT``, and ``ID`` and IDCODE read as in release 1.4 (section Software). The measured figures in this document are release 1.7's. What the release leaves open stands in the last section.

Hand-off views
--------------

``make handoff`` writes every view into the ``handoff`` folder of a build from the final layout of ``make layout``, which it never rebuilds. The GDS and the netlist are the files of the final stage, copied unchanged. The other views are written from the final database, each in a session of its own, and none of them needs a file of the repository or the sign-off command to be read.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``caisson_chip.gds``
     - layout with bond pads, seal ring and fill, the file that DRC and LVS judged
   * - ``caisson_chip.lef``
     - abstract of the die, with each terminal on its bond pad
   * - ``caisson_chip_slow.lib``, ``caisson_chip_typ.lib``, ``caisson_chip_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C
   * - ``caisson_chip.v``
     - final netlist
   * - ``caisson_chip.pg.v``
     - netlist with the supply connections, for LVS, without fill and other cells that have no signal pin
   * - ``caisson_chip_max.spef``, ``caisson_chip_nom.spef``, ``caisson_chip_min.spef``
     - parasitics for the slow, typical and fast corners
   * - ``func_caisson.sdc``, ``shift_caisson.sdc``, ``capture_caisson.sdc``, ``mbist_caisson.sdc``, ``tap_caisson.sdc``
     - constraints of each mode, 117.5 MHz grade
   * - ``func_caisson_125.sdc`` and the other four modes alike
     - constraints of each mode, 125 MHz grade
   * - ``scan_definition.txt``
     - scan chain definition, traced through the final database
   * - ``manifest.rst``
     - size, SHA-256 checksum and commit of every view

The parasitics are extracted once with the flow platform's rules for IHP SG13G2 and the technology LEF's via resistances. The max and min sets are the nominal set with every capacitance scaled by 1.12 and 0.88 through the unit line of the file, and the resistances kept. The sign-off times the slow corner with max RC and the fast corner with min RC, and derives them from the same rules in the same way.

Each mode's SDC is written out with the clock tree built and every clock propagated, so it is read with the netlist and the parasitics and no other file. Where a port's budget counts from the mean clock arrival at the registers (``rst_n``, the SPI pins, ``pps`` and ``spi_miso`` in the functional modes), the delay names a ``-reference_pin`` on the register whose arrival lies nearest that mean at the slow corner, where those budgets bind, and the timer finds the latency at each corner itself. The board's driving cell is named without its library, so each corner takes its own ``sg13g2_buf_8``.

The timing models are written from the 125 MHz grade's functional constraints without the driving cell. Their arcs do not depend on the clock periods, so they serve both grades. The driving cell would otherwise be counted into every arc from an input. Path exceptions with ``-through`` or ``-to`` are left out of the models, so the models are tighter than the chip. Budgets at the pins are given below.

``make check-handoff`` reads every view again in a fresh session. Each hand-off SDC of each grade is timed in OpenSTA on the final netlist with the max and min SPEF, one corner a session, beside the committed constraints of its mode and grade in the same kind of session. The worst setup and hold slack must agree within 3 ps, with the same clocks and the same ``check_setup`` result. The LEF's die size must equal the GDS boundary, and every LEF pin shape must equal a pin shape of the GDS that carries a label of the pin's name. The Liberty views must read without error, carry the LEF's signal pins, and order every output arc slow, typical, fast. ``make check-handoff-bad`` runs the same check with the ``tck`` clock taken out of the 125 MHz grade's functional SDC and the ``tdo`` pin moved by 10 um in the LEF, and passes only when the check fails on both.

.. list-table:: Hand-off SDC against the committed constraints (release 1.7)
   :header-rows: 1

   * - Grade, mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - 117.5 MHz, ``func``, ``tap``
     - +0.7441
     - +0.2130
     - +1.1432
     - +0.0497
   * - 117.5 MHz, ``mbist``
     - +0.7441
     - +0.2634
     - +1.1432
     - +0.0619
   * - 125 MHz, ``func``, ``tap``
     - +0.2331
     - +0.2130
     - +0.6322
     - +0.0497
   * - 125 MHz, ``mbist``
     - +0.2331
     - +0.2634
     - +0.6322
     - +0.0619
   * - either grade, ``shift``, ``capture``
     - +2.3041
     - +0.2130
     - +6.5381
     - +0.0497

Every figure is the same for the hand-off SDC and the committed constraints, but the slow setup in ``func``, ``mbist`` and ``tap`` of both grades, where the hand-off SDC reads 0.3 ps more (the check allows 3 ps). The LEF check passed with 47 pins on the 65 bond pads. These sessions read the kit's standard-cell Liberty, as the flow does. The sign-off reads the flow platform's copy, an earlier release of the same library, and reported +0.809 ns (117.5 MHz) and +0.298 ns (125 MHz) of setup and +0.071 ns of hold for the same layout.

Bond pads
---------

The die carries 65 bond pads of 70 um by 70 um, one outside each pad cell, with their centres 100 um from the die edge. Each chip terminal sits on its bond pad, and the supplies have one terminal on each of their pads. Pads are numbered clockwise from the west end of the north side. Coordinates are the bond-pad centres, from the die's lower left corner.

Each bond pad stands 5 um clear of its pad cell and is joined to the cell's outer tab by a bridge as wide as the tab (70 um). Signal bridges are drawn on Metal3 to Metal5, and supply bridges on Metal3 to TopMetal2. The passivation opening lies 13.1 um from the nearest Activ of the pad cell, above the kit's recommended 11.2 um, and 30.7 um from the seal ring, above the recommended 25 um for wedge bonding. Release 1.0 had its bond pads against the tabs, with 8.1 um to the pad cells' Activ. Release 1.1 moved them out by an ECO, and since release 1.2 the floorplan places them there. No fill lies within 1.5 um of a bond pad on any layer.

.. The bond-pad table is generated by flow/pad_table.py from the final DEF; edit the generator.

.. list-table:: Bond pads
   :header-rows: 1

   * - Pad
     - Side
     - Instance
     - Cell
     - Terminal
     - x (um)
     - y (um)
   * - 1
     - north
     - ``u_pad_host_valid``
     - ``sg13g2_IOPadOut16mA``
     - ``host_valid``
     - 366.0
     - 2260.0
   * - 2
     - north
     - ``u_pad_host_data_15``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[15]``
     - 447.0
     - 2260.0
   * - 3
     - north
     - ``u_pad_host_data_14``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[14]``
     - 528.0
     - 2260.0
   * - 4
     - north
     - ``u_pad_host_data_13``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[13]``
     - 609.0
     - 2260.0
   * - 5
     - north
     - ``u_pad_host_data_12``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[12]``
     - 690.0
     - 2260.0
   * - 6
     - north
     - ``u_pad_host_data_11``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[11]``
     - 771.0
     - 2260.0
   * - 7
     - north
     - ``u_pad_host_data_10``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[10]``
     - 852.0
     - 2260.0
   * - 8
     - north
     - ``u_pad_host_data_9``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[9]``
     - 933.0
     - 2260.0
   * - 9
     - north
     - ``u_pad_host_data_8``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[8]``
     - 1014.0
     - 2260.0
   * - 10
     - north
     - ``u_pad_iovdd_n0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 1097.0
     - 2260.0
   * - 11
     - north
     - ``u_pad_host_clk``
     - ``sg13g2_IOPadOut16mA``
     - ``host_clk``
     - 1180.0
     - 2260.0
   * - 12
     - north
     - ``u_pad_iovss_n0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 1263.0
     - 2260.0
   * - 13
     - north
     - ``u_pad_host_data_7``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[7]``
     - 1346.0
     - 2260.0
   * - 14
     - north
     - ``u_pad_host_data_6``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[6]``
     - 1427.0
     - 2260.0
   * - 15
     - north
     - ``u_pad_host_data_5``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[5]``
     - 1508.0
     - 2260.0
   * - 16
     - north
     - ``u_pad_host_data_4``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[4]``
     - 1589.0
     - 2260.0
   * - 17
     - north
     - ``u_pad_host_data_3``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[3]``
     - 1670.0
     - 2260.0
   * - 18
     - north
     - ``u_pad_host_data_2``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[2]``
     - 1751.0
     - 2260.0
   * - 19
     - north
     - ``u_pad_host_data_1``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[1]``
     - 1832.0
     - 2260.0
   * - 20
     - north
     - ``u_pad_host_data_0``
     - ``sg13g2_IOPadOut16mA``
     - ``host_data[0]``
     - 1913.0
     - 2260.0
   * - 21
     - north
     - ``u_pad_host_ready``
     - ``sg13g2_IOPadIn``
     - ``host_ready``
     - 1994.0
     - 2260.0
   * - 22
     - east
     - ``u_pad_iovss_e0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 2260.0
     - 1926.0
   * - 23
     - east
     - ``u_pad_vss_e1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 2260.0
     - 1776.0
   * - 24
     - east
     - ``u_pad_vdd_e1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 2260.0
     - 1626.0
   * - 25
     - east
     - ``u_pad_rmii_b_rx_er``
     - ``sg13g2_IOPadIn``
     - ``rmii_b_rx_er``
     - 2260.0
     - 1476.0
   * - 26
     - east
     - ``u_pad_rmii_b_rxd_1``
     - ``sg13g2_IOPadIn``
     - ``rmii_b_rxd[1]``
     - 2260.0
     - 1328.0
   * - 27
     - east
     - ``u_pad_rmii_b_ref_clk``
     - ``sg13g2_IOPadIn``
     - ``rmii_b_ref_clk``
     - 2260.0
     - 1180.0
   * - 28
     - east
     - ``u_pad_rmii_b_rxd_0``
     - ``sg13g2_IOPadIn``
     - ``rmii_b_rxd[0]``
     - 2260.0
     - 1032.0
   * - 29
     - east
     - ``u_pad_rmii_b_crs_dv``
     - ``sg13g2_IOPadIn``
     - ``rmii_b_crs_dv``
     - 2260.0
     - 884.0
   * - 30
     - east
     - ``u_pad_vss_e0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 2260.0
     - 734.0
   * - 31
     - east
     - ``u_pad_vdd_e0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 2260.0
     - 584.0
   * - 32
     - east
     - ``u_pad_iovdd_e0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 2260.0
     - 434.0
   * - 33
     - south
     - ``u_pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 1978.0
     - 100.0
   * - 34
     - south
     - ``u_pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 1883.0
     - 100.0
   * - 35
     - south
     - ``u_pad_tdo``
     - ``sg13g2_IOPadOut16mA``
     - ``tdo``
     - 1788.0
     - 100.0
   * - 36
     - south
     - ``u_pad_trst_n``
     - ``sg13g2_IOPadIn``
     - ``trst_n``
     - 1695.0
     - 100.0
   * - 37
     - south
     - ``u_pad_tdi``
     - ``sg13g2_IOPadIn``
     - ``tdi``
     - 1602.0
     - 100.0
   * - 38
     - south
     - ``u_pad_tms``
     - ``sg13g2_IOPadIn``
     - ``tms``
     - 1509.0
     - 100.0
   * - 39
     - south
     - ``u_pad_tck``
     - ``sg13g2_IOPadIn``
     - ``tck``
     - 1416.0
     - 100.0
   * - 40
     - south
     - ``u_pad_iovss_s0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 1321.0
     - 100.0
   * - 41
     - south
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - 1226.0
     - 100.0
   * - 42
     - south
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - 1133.0
     - 100.0
   * - 43
     - south
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - 1040.0
     - 100.0
   * - 44
     - south
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - 947.0
     - 100.0
   * - 45
     - south
     - ``u_pad_iovdd_s0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 852.0
     - 100.0
   * - 46
     - south
     - ``u_pad_pps``
     - ``sg13g2_IOPadIn``
     - ``pps``
     - 757.0
     - 100.0
   * - 47
     - south
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - 664.0
     - 100.0
   * - 48
     - south
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - 571.0
     - 100.0
   * - 49
     - south
     - ``u_pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 476.0
     - 100.0
   * - 50
     - south
     - ``u_pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 381.0
     - 100.0
   * - 51
     - west
     - ``u_pad_core_clk``
     - ``sg13g2_IOPadIn``
     - ``core_clk``
     - 100.0
     - 393.0
   * - 52
     - west
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - 100.0
     - 504.0
   * - 53
     - west
     - ``u_pad_iovdd_w0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 100.0
     - 617.0
   * - 54
     - west
     - ``u_pad_vdd_w0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 100.0
     - 730.0
   * - 55
     - west
     - ``u_pad_vss_w0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 100.0
     - 843.0
   * - 56
     - west
     - ``u_pad_rmii_a_crs_dv``
     - ``sg13g2_IOPadIn``
     - ``rmii_a_crs_dv``
     - 100.0
     - 956.0
   * - 57
     - west
     - ``u_pad_rmii_a_rxd_0``
     - ``sg13g2_IOPadIn``
     - ``rmii_a_rxd[0]``
     - 100.0
     - 1067.0
   * - 58
     - west
     - ``u_pad_rmii_a_ref_clk``
     - ``sg13g2_IOPadIn``
     - ``rmii_a_ref_clk``
     - 100.0
     - 1178.0
   * - 59
     - west
     - ``u_pad_rmii_a_rxd_1``
     - ``sg13g2_IOPadIn``
     - ``rmii_a_rxd[1]``
     - 100.0
     - 1289.0
   * - 60
     - west
     - ``u_pad_rmii_a_rx_er``
     - ``sg13g2_IOPadIn``
     - ``rmii_a_rx_er``
     - 100.0
     - 1400.0
   * - 61
     - west
     - ``u_pad_iovss_w0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 100.0
     - 1513.0
   * - 62
     - west
     - ``u_pad_vdd_w1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 100.0
     - 1626.0
   * - 63
     - west
     - ``u_pad_vss_w1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 100.0
     - 1739.0
   * - 64
     - west
     - ``u_pad_iovdd_w1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 100.0
     - 1852.0
   * - 65
     - west
     - ``u_pad_iovss_w1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 100.0
     - 1965.0

.. End of the generated bond-pad table.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Voltage
     - Feeds
   * - ``VDD``, ``VSS``
     - 6 each
     - 1.2 V nominal, timed at 1.08 V and 1.32 V
     - the core ring on TopMetal1 and TopMetal2, through a drawn strap from each pad
   * - ``IOVDD``, ``IOVSS``
     - 5 each
     - 3.3 V nominal, timed at 3.0 V and 3.6 V
     - the pad ring's own abutting rails

One IOVDD and one IOVSS pad flank ``host_clk`` on the north side and serve the 18 host outputs that switch on one edge. Every supply pad should have its own bond wire, because the static drop was computed with all six core pads of each rail feeding the ring.

The power below is release 1.7's at the typical corner (1.2 V, 25 C) with 5 pF on every output, on the testbench's workload run of the final netlist at 117.5 MHz. The 125 MHz grade's figures are in section Speed grades. The line-rate window is one millisecond of continuous traffic on both ports, and the whole run, 1.81 ms, adds SPI configuration and readback with no frames. The sign-off takes the window alone, and the own power check takes both. The pad group is the pad cells' own power, which is drawn mostly from IOVDD.

.. list-table:: Power (mW, typical corner, 117.5 MHz)
   :header-rows: 1

   * - Workload
     - Sign-off total
     - Sign-off pads
     - Own check total
     - Own check pads
   * - line rate, 1 ms window
     - 21.37
     - 5.93
     - 20.10
     - 5.92
   * - whole workload run, 1.81 ms
     - not taken
     - not taken
     - 19.00
     - 5.20

At line rate the core draws about 12.9 mA from VDD at 117.5 MHz, the sign-off's total less its pad group at 1.2 V. The static drop and the supply current density were checked at 1.25 times the worst of line-rate traffic, scan capture and all-macro MBIST (Caisson-ESR test, section Static IR drop). Scan capture and MBIST draw more than line-rate traffic and set the supply's peak.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 117.5 MHz (8.511 ns) or 125 MHz (8.000 ns) by grade; 25 MHz in scan test
     - timed with 0.25 ns of setup and 0.05 ns of hold uncertainty
   * - ``rmii_a_ref_clk``, ``rmii_b_ref_clk``
     - 50 MHz, asynchronous to ``core_clk``
     - high time 35% to 65% of the period
   * - ``tck``
     - 20 MHz, asynchronous
     - 
   * - ``host_clk`` (output)
     - 58.75 MHz or 62.5 MHz, ``core_clk`` divided by 2
     - 

``rst_n`` is sampled by ``core_clk`` for the whole core clock domain, which is reset from the second or third ``core_clk`` edge after ``rst_n`` falls and released the same way, so ``core_clk`` must run while ``rst_n`` is low, for at least two periods, and for the release to take effect. The RMII domains take its assertion at once and its release through a synchronizer (Caisson-ESR interface, section Clocks and resets). The chip responds from the fourth ``core_clk`` cycle after the rising edge of ``rst_n``, with both network ports held in their soft reset. ``trst_n`` resets the TAP alone, and the TAP stays in Test-Logic-Reset for the first two rising edges of ``tck`` after ``trst_n`` rises.

Speed grades
------------

The same die runs at either grade. Everything that the interface counts in core cycles stays in cycles, so its time shrinks by 6% at 125 MHz. ``TIME`` is the exception from release 1.4, because software sets its tick with ``TICK_INCREMENT``. The SPI limits are in ns and hold in both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 117.5 MHz
     - 125 MHz
   * - ``core_clk`` period
     - 8.511 ns
     - 8.000 ns
   * - ``host_clk``, one beat a period
     - 58.75 MHz, 17.022 ns
     - 62.5 MHz, 16.000 ns
   * - host port setup at the pins, worst output (sign-off's libraries, extraction and constraints, release 1.7)
     - +1.025 ns
     - +0.514 ns
   * - ``host_ready`` setup at its sampling register (sign-off's libraries, extraction and constraints, slow corner, release 1.7)
     - +1.795 ns
     - +0.773 ns
   * - ``TICK_INCREMENT``
     - 0x11057262, written by software
     - 0x10000000, the reset value
   * - ``TIME`` tick; 2^23 ticks
     - 128.0 ns; 1.074 s
     - 128.0 ns; 1.074 s
   * - ``TIME`` tick at the reset value, 16 cycles (release 1.3)
     - 136.2 ns
     - 128.0 ns
   * - decision after the sequence-number word: at most 11 cycles, 8 measured
     - 93.6 ns, 68.1 ns
     - 88.0 ns, 64.0 ns
   * - frame timeout, 512 cycles
     - 4.358 us
     - 4.096 us
   * - line rate, one minimum frame
     - 790 cycles
     - 840 cycles
   * - power, line-rate window (typical corner, release 1.7)
     - 21.37 mW (sign-off), 20.10 mW (own check)
     - 22.33 mW (sign-off), 21.00 mW (own check)
   * - power, whole workload run (release 1.7)
     - 19.00 mW (own check)
     - 19.90 mW (own check)

The own check's power runs the workload on the final netlist at each grade's period and reads about 6% under the sign-off's. The sign-off of each grade takes its power over the workload's line-rate window at the grade's period.

Board timing
------------

The timing was closed with 5 pF on every output and an ``sg13g2_buf_8`` driving every input. Budgets count at the chip's pins, against the clock named, at both corners with 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
     - Budget at the pins
   * - RMII, each network
     - ``rmii_x_crs_dv``, ``rmii_x_rxd[1:0]``, ``rmii_x_rx_er`` in
     - rising edge of ``rmii_x_ref_clk``
     - input valid from 2 ns to 10 ns after the edge (PHY hold at least 2 ns, clock-to-output at most 10 ns)
   * - Host port, data
     - ``host_valid``, ``host_data[15:0]`` out
     - rising edge of ``host_clk``
     - valid at least 7 ns before, and held 1.5 ns after, the edge that samples them
   * - Host port, ready
     - ``host_ready`` in
     - rising edge of ``host_clk``
     - valid 7 ns after the previous rising edge, sampled two ``core_clk`` cycles after it is driven
   * - TAP
     - ``tms``, ``tdi`` in, ``tdo`` out
     - ``tck``
     - 15 ns for inputs from the rising edge and for ``tdo``, which changes on the falling edge
   * - SPI
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` in, ``spi_miso`` out
     - asynchronous, sampled by ``core_clk``
     - mode 0 up to 10 MHz, ``spi_sclk`` high and low at least 40 ns, ``spi_cs_n`` high at least 100 ns between transactions
   * - Others
     - ``rst_n``, ``trst_n``, ``pps`` in
     - asynchronous, synchronized inside
     - no board budget; the chip bounds ``rst_n``, ``pps`` and the SPI inputs inside to one ``core_clk`` period of the grade, and ``trst_n`` to one ``tck`` period

Production test
---------------

``test_mode`` high puts every clock domain on ``core_clk``, makes every reset synchronizer follow ``rst_n`` and gates the soft reset bits off. ``scan_en`` high shifts the eight chains, and low captures. Both are 0 in operation and are changed only between patterns. The chains run from the RMII input pins to the ``host_data[7:0]`` outputs, each of 1,027 or 1,028 flip-flops.

.. list-table:: Scan pins
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
   * - 0 to 3
     - ``rmii_a_crs_dv``, ``rmii_a_rxd[0]``, ``rmii_a_rxd[1]``, ``rmii_a_rx_er``
     - ``host_data[7]`` to ``host_data[4]``
   * - 4 to 7
     - ``rmii_b_crs_dv``, ``rmii_b_rxd[0]``, ``rmii_b_rxd[1]``, ``rmii_b_rx_er``
     - ``host_data[3]`` to ``host_data[0]``

.. list-table:: Tester timing in shift and capture
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk`` period
     - 40 ns (25 MHz), the only clock; the other clock pins are driven as data
   * - ``test_mode``, ``scan_en``
     - static during a pattern: 1 and 1 in shift, 1 and 0 in capture
   * - every other input, clock pins of the RMII ports and the TAP included
     - changes from 0 ns to 10 ns after the rising edge of ``core_clk``
   * - every output
     - valid from 10 ns before the next rising edge of ``core_clk`` until that edge

The chain definition lists each chain's flip-flops in shift order with their clock branches, and the lockup latches between branches. A chain shifts exactly as many cycles as it has flip-flops.

Memory test through the TAP
---------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture value is 0b0101. Boundary scan is not part of this chip.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0x1
     - ``IDCODE``, selected by ``trst_n`` or Test-Logic-Reset
     - 32 bits, 0x2CA15001
   * - 0x8
     - ``MBIST_START``
     - 1 bit; Update-DR with 1 starts a run
   * - 0x9
     - ``MBIST_STATUS``
     - 16 bits: [0] done, [1] pass, [2] running, [5:3] failing macro, [14:6] failing address, [15] last start refused
   * - every other code
     - ``BYPASS``
     - 1 bit, captures 0

The memory test runs March C- on all eight SRAMs at the ``core_clk`` rate, with ``test_mode`` low. A start is accepted only while both network ports are in soft reset, no table access is pending and neither DMA channel still sends a frame that the soft reset kept, which holds after ``rst_n``. A ``trst_n`` during a run does not stop it.

.. list-table:: MBIST sequence
   :header-rows: 1

   * - Step
     - TAP action
     - Expected
   * - reset
     - ``rst_n`` and ``trst_n`` low, then high, with ``core_clk`` running; five ``tck`` cycles with ``tms`` high, then Run-Test/Idle
     - 
   * - identify
     - 32-bit data scan
     - 0x2CA15001
   * - select start
     - instruction scan of 0x8
     - instruction capture 0b0101
   * - start
     - 1-bit data scan of 1, Update-DR
     - 
   * - select status
     - instruction scan of 0x9
     - 
   * - poll
     - 16-bit data scans until done or refused, for at most 40,000 ``core_clk`` cycles
     - 0x0003 (done and pass)

A run takes about 10 * 512 * 2 ``core_clk`` cycles, and done was first seen 10,431 cycles after the start on the final netlist. A start made while a network port is out of soft reset is refused with status 0x8000. A failing run reads done without pass, with the failing macro (0 and 1 staging buffers A and B, 2 and 3 schedules A and B, 4 history, 5 buffer pointer, 6 and 7 counters A and B) and the failing address. The SRAM contents are unknown after a run, so software must write every table again.

Software
--------

After ``rst_n``, software writes the tag, the completion ring base and size, the schedule entry and buffer ring of every stream it uses, and clears the history record of each (valid bit 0). It then clears the soft reset bits. A buffer ring must have at least two slots. After a sender restart, software clears the stream's history record once old copies have drained from both networks.

From release 1.4 receive windows and arrival times are in ticks of 128 ns in both grades, and one schedule table serves both. Software must change as follows:

* At 117.5 MHz it writes 0x11057262 to ``TICK_INCREMENT`` (0x13) after ``rst_n`` and before it clears the soft reset bits. At 125 MHz the reset value 0x10000000 already gives 128 ns.
* Schedule tables written for release 1.3 at 117.5 MHz, in ticks of 136.2 ns, must be rewritten in ticks of 128 ns, or software keeps the reset value, which repeats release 1.3's tick.
* Software that checks ``ID`` must accept 0xCA150002, and a tester that checks IDCODE must expect 0x2CA15001. Release 1.3 and earlier read 0xCA150001 and 0x1CA15001.

A write to ``TICK_INCREMENT`` takes effect from the next core cycle without a jump of ``TIME``, so the register can also be trimmed while traffic runs. At 117.5 MHz ticks fall 15 or 16 cycles apart and average 128 ns to within 0.15 ns a second of ``core_clk``.

Open items
----------

Release 1.7 leaves no check of the sign-off open in either grade, and its pending list is empty. The items below are outside the sign-off's checks or were not run.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - the kit's extra DRC rules
     - left out by the sign-off for a die this size, and run by name (``check-kit-extra-rules``); on release 1.7, as on every release since 1.1, no rule gives a marker but ``Pad.kR``, whose 576 markers are the TopVia2 cuts under the opening inside the kit's own bond pad cell, which the check counts apart
   * - antennas of the output pads' inputs
     - the router cannot check them, for want of antenna areas in the pads' LEF; the kit's antenna deck on the final GDS gives no marker, but it counts a diffusion joined only on a higher metal as protection from the first metal
   * - capture with layout delays, ATPG
     - the scan shift and one capture cycle of a random pattern pass with slow and fast SDF (Caisson-ESR test, section Capture cycle), but one pattern exercises few of the capture paths, and no ATPG patterns exist
   * - testbench
     - the testbench runs at 8.511 ns in the 117.5 MHz grade and at 8.000 ns in the 125 MHz grade, where every run passes; its mutants leave survivors 8, 13, 23, 25, 91, 96, 102 and 107, of which 8 and 107 are caught by the control unit's testbench (Caisson-ESR verification, section Release 1.7); its simulator starts with ``rst_n`` low, so the configuration unit's tag register, whose reset value is not zero, stays ungated
   * - Liberty revision
     - the flow closes timing with the kit's standard-cell Liberty (revision 0.1.4) and the sign-off reads the flow platform's copy (revision 0.1.3); the hand-off views are written with the kit's

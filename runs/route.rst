Routing, fill and GDS of the first complete netlist
===================================================

The design of the clock tree run (first complete netlist) was routed by ``make grt drt final``
and streamed by ``make layout``. Timing is at the slow corner for setup and at both corners for
hold, with 5% on-chip variation, in the flow constraints and the shift and capture modes
together.

.. image:: route.png
   :width: 450

Global routing
--------------

Signals route on Metal1 to Metal5 on the tracks of the floorplan (0.48 um across, 0.42 um up).
Global routing gives up 70% of Metal1 to the cell pins and rails, 65% of Metal2, 50% of Metal3
and 15% of Metal4 and Metal5. Clock nets that reach no register stay on Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand
     - Share of the adjusted capacity
   * - Metal1
     - 15,836
     - 7.5%
   * - Metal2
     - 76,254
     - 24.1%
   * - Metal3
     - 101,467
     - 17.9%
   * - Metal4
     - 113,674
     - 14.9%
   * - Metal5
     - 112,578
     - 10.3%

The first routes overflowed 14,634 tracks. After seven rounds no gcell edge exceeded its real
capacity::

   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1195.2, 777.6) (1224.0, 806.4) um: 82% of what detailed routing
   can fill; 0.0% of the die is above 100%.

The ten edges lie in the middle and south channels and at the mouths of the row gaps, one track
each. Setup on the global routes was +0.702 ns, better than the placement estimate, and
hold was -0.045 ns at 43 SRAM data inputs. Repair added 497 hold buffers.

In the first order antenna repair came before timing repair, and a hold buffer put in after it
left one net (the buffer's input on ``_026_``) over the ratio. Timing repair now comes first and
antenna repair last, on the final global routes. It added 4 diodes, and ``check_antennas`` then
found nothing.

Detailed routing
----------------

Filler cells (``sg13g2_fill_8`` down to ``sg13g2_fill_1``, no decap cells) were placed ahead of
the router. Detailed routing ran on 8 threads, with a load of about 5 on the 15 cores, in 23 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Violations after iteration 0, 1 and at the end
     - 15,455, 0, 0
   * - Wire
     - 2,969 mm (Metal1 74, Metal2 734, Metal3 1,036, Metal4 620, Metal5 505)
   * - Vias
     - 345,731
   * - Antenna violations after the router's own cure
     - 0 (5 metal bridges)
   * - Trunk wire written as taper near pins
     - 182 um
   * - Markers of a fresh rule check on the saved database
     - 0

Extraction
----------

The first timing on the routed database read hold -0.524 ns at the data inputs of
``u_sched_a`` and ``u_sched_b`` and an insertion delay of only 1.67 to 1.95 ns. The timer had
no wires at all: the extractor's result reaches it only through a SPEF file, and each trunk net
was timed with 15 fF of pin load against the 55 fF that the SPEF holds. The final stage now
writes the SPEF and reads it back. The extractor also takes each port net, which is only the
port pin on its pad pin, for an open and then keeps nothing, so it is told to keep the rest.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed, extracted
   * - Setup WNS, slow corner
     - +0.567 ns
     - +0.702 ns
     - +0.801 ns
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold WNS, both corners, all loaded modes
     - +0.095 ns
     - +0.085 ns
     - +0.063 ns
   * - Core clock insertion, slow corner
     - 2.087 to 2.350 ns
     - 2.074 to 2.360 ns
     - 2.037 to 2.297 ns
   * - Core clock skew, slow corner
     - 0.263 ns
     - 0.285 ns
     - 0.260 ns
   * - Host output group skew
     - 0.009 ns
     - 0.012 ns
     - 0.012 ns
   * - Hold buffers, share of cell area
     - 2.11%
     - 2.54%
     - 2.54% (21,501 um2)
   * - Cell and macro area
     - 1,573,642 um2
     - 1,577,278 um2
     - 1,577,278 um2

GDS
---

The GDS is the routed DEF with the cells' own layouts, streamed with the flow platform's layer
map, the kit's seal ring for the 2,400 um die and fill, all in the top cell ``caisson_chip``.
Every one of the 116 masters has a drawn layout. Fill is laid in tiles with KLayout:
an Activ square and a GatPoly square in every tile outside the cell outlines, so no device layer
lies over a cell, and metal squares of 4 um and 1 um on Metal1 to Metal5 and of 6 um on the top
metals. The kit's density deck (``run_drc.py --density_only``) judged the result.

.. list-table:: Density (% of the die)
   :header-rows: 1

   * - Layer
     - Drawn
     - Filled
     - Limits
   * - Activ
     - 29.6
     - 37.4
     - 35 to 55
   * - GatPoly
     - 10.1
     - 16.1
     - at least 15
   * - Metal1
     - 27.2
     - 49.5
     - 35 to 60
   * - Metal2
     - 11.2
     - 48.1
     - 35 to 60
   * - Metal3
     - 28.9
     - 51.9
     - 35 to 60
   * - Metal4
     - 27.9
     - 54.8
     - 35 to 60
   * - Metal5
     - 24.9
     - 57.9
     - 35 to 60
   * - TopMetal1
     - 28.5
     - 48.2
     - 25 to 70
   * - TopMetal2
     - 22.9
     - 42.6
     - 25 to 70

The first fill left the pad cells without metal fill and kept every fill square as far from
drawn metal as its whole footprint margin. Metal2 reached only 32.9% of the die, and once it was
filled over the pad cells too, the deck still failed two 800 um windows over the logic at the
die centre::

   M2Fil.h  window (800, 800) - (1600, 1600): 21.437 % of 25 % (min)
   M2Fil.h  window (1200, 800) - (2000, 1600): 22.516 % of 25 % (min)
   M3Fil.h  window (800, 800) - (1600, 1600): 24.041 % of 25 % (min)

In that window only a fifth of the free Metal2 held fill, because the 1 um squares needed gaps
of 2.3 um between the vertical routes. The keep-out around drawn metal now counts the part of
the spacing that each tile's footprint already keeps, so a 1 um square fits a 1.9 um gap. The
windows then read 27.7% and 28.7% on Metal2 and 28.2% on Metal3, and the density deck passed.
Filling Metal2 and Metal3 over the SRAMs as well added under 0.1%, since their own metal leaves
no gap of that size, so the script keeps both out of the SRAMs again. The table is from the run
that the deck passed, which still filled them there.

Current RTL
-----------

The whole chain was then run again by make, from the floorplan to the GDS, on the netlist of the
current RTL with the supply pads strapped to the core ring. Each mode was timed on its own
constraints with the extracted wires (``make check-modes``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed, extracted
   * - Setup WNS, slow corner
     - +0.313 ns
     - +0.478 ns
     - +0.614 ns
   * - Hold WNS
     - +0.095 ns
     - +0.100 ns
     - +0.058 ns
   * - Core clock insertion, slow corner
     - 2.442 to 2.737 ns
     - 2.447 to 2.751 ns
     - 2.396 to 2.704 ns
   * - Core clock skew
     - 0.295 ns
     - 0.303 ns
     - 0.308 ns
   * - Host output group skew
     - 0.010 ns
     - 0.011 ns
     - 0.016 ns
   * - Hold buffers, share of cell area
     - 1.96%
     - 2.62%
     - 2.62% (22,252 um2)
   * - Gcell edges over the adjusted capacity, router markers
     -
     - 1, all with free tracks
     - 0

.. list-table:: Modes on the routed, extracted design of the current RTL
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - +0.615
     - +0.058
   * - shift
     - +4.761
     - +0.058
   * - capture
     - +4.761
     - +0.058
   * - mbist
     - +0.615
     - +0.083
   * - tap
     - +0.615
     - +0.058

The fill script measured Activ 37.5%, GatPoly 16.2%, Metal1 to Metal5 49.5, 48.1, 51.9, 55.0
and 57.5%, and TopMetal1 and TopMetal2 48.3 and 42.2% on this GDS.

The RMII, JTAG and test port budgets were moved to the clock at the pin after this layout was
made. The sign-off timing (``slack``) of this layout against those constraints fails hold at
the ports: by 0.21 ns at ``tms`` in func, and by up to 2.23 ns at the test inputs and 1.74 ns
of removal from ``trst_n`` in shift and capture, at the slow corner. Its setup slack was
+0.592 ns, 22 ps from the flow's own figure, and its ``clocks`` check passed.

Not checked
-----------

- The kit's full rule deck and LVS were not run on either GDS, and the density rules only on
  that of the first netlist.
- The layout was not rebuilt on the port budgets at the pin. The new exception on the reset
  bypass (``u_core.u_*_reset_sync.u_mux/A1``) names pins that the current synthesized netlist
  lacks, so placement stops until synthesis is run again. A hold repair of the current clock tree
  database against those budgets, without that exception, added 1,254 buffers (10,427 um2) and
  left -0.819 ns at the reset synchronizers, with setup at +0.007 ns.
- The fill takes about 20 minutes in one thread, most of it on Metal1 to Metal3.
- The SRAM timing views do not include the metal fill over the SRAMs on Metal5.
- The supply pads of this run were not yet joined to the core ring. That was found and fixed
  after it.

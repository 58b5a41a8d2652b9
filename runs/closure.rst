Closure: bond pads, supply feed, IR drop and mutants
====================================================

The first whole sign-off (runs/signoff.rst) left three misses: the I/O supplies IOVDD and IOVSS had nothing to feed them, the own IR check read 2.14% on VDD, and mutants caught 25 of 30. The GDS also had no bond pads. This record covers the runs that closed them, on the RTL of 32d2184, which did not change. The layout with bond pads was first built in build ``b2`` from the flow of commit 31e9408 (synthesized netlist of the earlier run), and the release run (runs/release.rst) rebuilt everything from a clean checkout.

Bond pads and the I/O supply feed
---------------------------------

The pad ring script now places the kit's 70 um bond pad against the outer tab of each of the 65 pads, inside the 140 um kept between the pad row and the die edge, and puts each bond pad on the net of the tab it abuts. The signal terminals are 10 um squares on each bond pad's Metal5, so that signals stay on Metal1 to Metal5 as the locked routing limit asks. Each supply net has one terminal on TopMetal2 over each of its bond pads. IOVDD and IOVSS are fed at those terminals. The VDD and VSS pad cells hide the path from their bond pad to the core rail they hand over, so their feed points stay where each pad's strap leaves the pad, and the configuration says why.

.. code-block:: text

   b2, signoff --only slack,grid,ir,routing,antenna,placement,macros
   PASS  grid: fed/IOVDD, fed/IOVSS, fed/VDD, fed/VSS and connected/* pass (the two pending rows had to go)
   PASS  routing      6 of 6 items passed
   PASS  slack        105 of 105 items passed   setup +0.365 ns, hold +0.071 ns
   b2, signoff --only drc,lvs
   PASS  lvs          26 of 26 items passed
   FAIL  drc          fail rule/GFil.g: Min. global GatPoly density 15.00
           note: not counted: 855 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

No Activ or GatPoly fill goes under a bond pad, and the bond pads took much of the band outside the pad ring that fill had used, so GatPoly fell from 16.2% to 14.4%. The fill tile's GatPoly block is now 5 um wide, the most its filler rule allows, and the blocks stand 0.8 um apart from row to row. No rule spaces the Activ and GatPoly fillers from each other.

.. list-table:: Global densities of the filled GDS
   :header-rows: 1

   * - Layer
     - Limit
     - Before the bond pads (ci3)
     - Bond pads, old tile (b2)
     - Bond pads, new tile (b2 layout)
   * - Activ
     - at least 35%
     - 37.4%
     - 35.7%
     - 36.3%
   * - GatPoly
     - at least 15%
     - 16.2%
     - 14.4%
     - 16.3%

The router's extraction counts each bond pad's metal, pin and obstruction alike, about 1.6 pF on every port net, where the sign-off's extraction sees the pad pin alone (0.24 pF). The flow's own final report on b2 therefore read a core clock insertion of 3.1 to 3.5 ns and a worst setup slack of -1.57 ns on port paths, while the sign-off's timing of the same layout read +0.365 ns. Shrinking the terminal to a 10 um square did not change that, since the extraction reads the bond pad cell's pin, not the terminal. The sign-off's timing is the judged figure, and the hand-off parasitics come from the same extraction as the sign-off's.

IR drop
-------

The old reading took the worst node of each rail, and on VDD that was the pad ring's own rail on the north side, where there is no supply pad. The pads' current is left out of the analysis, so no current is drawn there, yet the solver gave those nodes 18.5 mV of drop. A run of the same layout with every instance at zero power still left 2.0 mV on those nodes and 1.3 mV at worst on the cells, which is the solver's residual. The drop at the pins of cells and macros was 5.2 mV (0.48%) in the same MBIST run. The check now reads the drop at the pins of cells and macros, draws a drop map of each workload and rail, and compares the current density of the ring, pad straps, mesh and top vias with the technology LEF's DC limits at 1.25 times the load. No grid change was needed: the worst cell drop lies in the north channel between the two staging buffers, 0.60% at 1.25 times, and every strap and via carries less than its limit.

.. list-table:: Own IR check, 1.25 times the worst workload (all-macro MBIST)
   :header-rows: 1

   * - Run
     - Nodes judged
     - MBIST power
     - VDD
     - VSS
   * - ci3 (runs/signoff.rst)
     - every node
     - 110.9 mW
     - 2.14%
     - 1.60%
   * - b2
     - pins of cells and macros
     - 112.1 mW
     - 0.60%
     - 0.58%

.. list-table:: Worst current density on b2 at 1.25 times MBIST (wires in mA/um, vias in mA a cut taken as if one cut carried the whole segment)
   :header-rows: 1

   * - Part
     - Layer
     - VDD
     - VSS
     - DC limit
   * - ring
     - TopMetal1
     - 0.973
     - 0.727
     - 15
   * - ring
     - TopMetal2
     - 0.839
     - 0.776
     - 16
   * - pad straps
     - TopMetal2
     - 1.578
     - 0.906
     - 16
   * - mesh
     - TopMetal2
     - 2.096
     - 2.210
     - 16
   * - vias
     - TopVia2
     - 5.168
     - 6.789
     - 10
   * - vias
     - TopVia1
     - 0.865
     - 0.728
     - 1.4

.. list-table:: Drop maps of VDD in MBIST, before (every node, red at 18.5 mV on the north pad rail) and after (pins of cells and macros, red at 5.2 mV)
   :header-rows: 0

   * - .. image:: ir_before.png
          :width: 300
     - .. image:: ir_after.png
          :width: 300

The sign-off's own ``ir`` check, on the line-rate workload, read 0.20% before and passes after.

Mutants
-------

The bench gained a stuck cell in its own model of the two-port macro, which the ``mbist`` run switches on in staging buffer B, history table accesses stepped against an MBIST start, and an RMII driver that holds each value only inside the PHY's output window. The interface now states what a table access that meets an MBIST run does. Mutants rose from 25 to 27 of 30 over all modules, and from 15 to 16 of 20 in control logic, against bars of 85% and 70%. Survivors 15 and 19 (a read-data register loaded in every cycle) and 31 (``mbist_hold`` never set) remain, with the tries in the verification document (Caisson-ESR verification, section Coverage and mutants). A stuck read-data bit of the same macro was also forced at gate level on the final netlist, where MBIST ends with status 0x6949 (runs/test.rst).

Not done here
-------------

The kit's extra DRC rules were not run, as before. Antennas of the output pads' and bond pads' inputs are not checked, for want of their antenna areas in the LEF.

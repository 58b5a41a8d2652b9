Bond pads clear of the pad cells' Activ (ECO of release 1.1)
============================================================

The kit's extra rules on the release 1.0 GDS gave 82 markers of the recommended rule ``Pad.d1R`` on every pad (runs/release.rst, section Rebuild). The bond pads abutted the pad cells' outer tabs, so each passivation opening stood 8.14 um from the cell's Activ, against 11.2 um. Release 1.1 moves every bond pad 5 um straight out and bridges it to its tab, as a metal-only ECO on release 1.0's final database (``make eco-bond-pads``, ``eco/bond_pads.tcl``). The RTL, the scripts of the frozen design and its database are unchanged, and ``make signoff`` still builds release 1.0.

The runs below were made at commits e480c27 (the ECO) and 20f0cb1 (the checks), on the layout of release 1.0 built on this machine from commit 1440c2c. The release of 1.1 from a clean checkout is recorded in runs/release_1_1.rst.

The change
----------

The 5 um step leaves 1.9 um of margin on ``Pad.d1R`` and keeps the opening 30.7 um from the seal ring's Activ, 5.7 um above the 25 um that the kit recommends for wedge bonding (``Pad.dR``). The bond pads stay in the band between the pad row (140 um from the die edge) and the seal ring (36.4 um), with 28.6 um of metal spacing to the ring.

.. list-table::
   :header-rows: 1

   * - Distance, from the passivation opening
     - 1.0
     - 1.1
     - Recommended
   * - to the nearest Activ of a pad cell
     - 8.14 um
     - 13.14 um
     - 11.2 um (``Pad.d1R``)
   * - to the seal ring's Activ
     - 35.7 um
     - 30.7 um
     - 25 um (``Pad.dR``), 7.5 um required (``Pad.d``)

Each bridge fills the 5 um gap at the tab's full width of 70 um, on the layers below:

.. list-table::
   :header-rows: 1

   * - Nets
     - Bridge layers
     - Why not the tab's other layers
   * - 39 signal and 4 clock nets
     - Metal3, Metal4, Metal5
     - the specification's top layer for signal wires is Metal5; the bond pad's and the pad cell's own vias join TopMetal1 and TopMetal2
   * - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS`` (22 pads)
     - Metal3 to TopMetal2
     - 
   * - every net
     - not Metal2
     - the technology LEF limits Metal2 to 30 um of width, and a Metal2 bridge joined with the bond pad's Metal2 forms a 78 um plate

The chip's terminals move with their bond pads: the 43 signal terminals (10 um squares on Metal5) and the 22 supply terminals on TopMetal2. ``IOVDD`` and ``IOVSS`` stay fed at their bond pads, and ``VDD`` and ``VSS`` where each pad hands its rail to the pad strap, as in release 1.0.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Bridges
     - Result
   * - 1
     - Metal2 to TopMetal2 on every net, over the tab
     - the router's check of the patched database: 65 ``Max Width`` markers on Metal2 (tools/README.rst)
   * - 2
     - Metal3 to TopMetal2 on every net, up to the cell edge
     - sign-off FAIL on ``routing``: ``top_layer: 43 nets above Metal5``; the run was stopped before DRC and LVS, and every check before them passed
   * - 3
     - Metal3 to Metal5 on nets of signal type, Metal3 to TopMetal2 on the rest
     - sign-off FAIL on ``routing``: ``top_layer: 4 nets above Metal5`` (``core_clk``, ``rmii_a_ref_clk``, ``rmii_b_ref_clk``, ``tck``, whose nets are of clock type), and on ``record``, which had no row for the ECO yet; DRC, LVS and the rest passed
   * - 4
     - Metal3 to TopMetal2 on supply nets only, Metal3 to Metal5 on the rest
     - sign-off passes every check (below)

Fill
----

The fill is release 1.0's, shape for shape. Metal fill that the moved bond pads now come within its spacing of (0.45 um, and 3 um on the top metals) is taken out: 13,069 of 1,768,588 shapes (2,969 on Metal2, 2,970 on each of Metal3 to Metal5, 595 on each top metal), all in the pad band. Activ and GatPoly fill stay exactly as in release 1.0.

The fill was placed 1.5 um clear of the old bond pads, so the 5 um that each bond pad gains outward now covers fill. 932 Activ fill shapes and 312 GatPoly fill shapes lie under the bond pads' metal, 314 and 134 of them under the openings (881 um2 and 544 um2 in all), where release 1.0 had none. 6,576 Activ fill shapes lie within 11.2 um of an opening, against 5,730 in release 1.0, where the fill beside each pad was already 3.6 um from its opening. ``Pad.d1R`` measures from drawn Activ only, and ``Pad.jR`` (no device under a pad) from gates and capacitors, so neither marks the fill. The fill stays, because taking it out would change the Activ and GatPoly masks, which this ECO is meant to keep, and fill forms no device. It is listed among the open items of the integration notes.

XOR against release 1.0
-----------------------

``make check-gds-xor`` compares all 57 layers of the two GDS files in tiles and fails on any change of a base layer, or on metal, via or pad-opening change inside the pad row's outer edge. 21 layers changed, every one of them only in the pad band:

.. code-block:: text

   gds xor: 57 layers compared in 143 s, 21 changed
     Passiv 9/0: 42721.250 um2 changed, 0.000 um2 of it outside the pad band, within (67.135 67.135) (2332.865 2332.865)
     Metal2 10/0: 45500.000 um2 changed, 0.000 um2 of it outside the pad band, within (65.000 65.000) (2335.000 2335.000)
     Metal3 30/0: 22750.000 um2 changed, 0.000 um2 of it outside the pad band, within (65.000 65.000) (2335.000 2335.000)
     dfpad 41/0: 45500.000 um2 changed, 0.000 um2 of it outside the pad band, within (65.000 65.000) (2335.000 2335.000)
     TopMetal2 134/0: 37800.000 um2 changed, 0.000 um2 of it outside the pad band, within (65.000 65.000) (2335.000 2335.000)
     TopMetal2 134/2: 15400.000 um2 changed, 0.000 um2 of it outside the pad band, within (65.000 65.000) (2335.000 2335.000)
     ...
   PASS gds xor: no base layer changed, and metal changed only in the pad band

The other changed layers are the fill of Metal2 to TopMetal2, Via2 to TopVia2 inside the moved bond pads, Metal4, Metal5 and TopMetal1, and the signal pins on Metal5. ``make check-gds-xor-bad`` adds one 2 um Activ square at the die centre to a copy of the 1.1 GDS, and the check fails on it: ``FAIL gds xor: base layer Activ 1/0 changed by 2.388 um2`` (part of the square lies on Activ already).

Sign-off of the ECO
-------------------

``signoff run signoff/caisson_bond_pads.toml`` judges the ECO's DEF and GDS with the locked limits, a ``[frozen]`` table against release 1.0's final DEF, and goals on the frozen figures. The frozen table keeps the ports, netlist, clock tree, placement, base layers, pin order and outline, and every wire, via and fill of Metal1, Metal2 and all via layers, except the 65 bond pads.

The fourth try, run with ``--record`` to write the ECO's first rows of runs/signoff.csv, gave SIGNOFF PASS with every figure of release 1.0's sign-off unchanged:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 490 s
   PASS  frozen       16 of 16 items passed, 323 s
           note: placement: frozen.except allows 65 changes
           note: base_layers: frozen.except allows 130 changes
   PASS  drc          3 of 3 items passed, 1298 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          26 of 26 items passed, 1437 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=48.942 period_ns=8.511 setup_slack_ns=0.36486 hold_slack_ns=0.0707
     timed_endpoints=1.033e+05 exceptions=25 excepted_endpoints=927 max_delays_ns=8.511 multicycles=3
   SIGNOFF PASS caisson_bond_pads: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold are timed with the bridges extracted from the ECO's DEF, in all five modes at the three corners.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Bound
     - ECO
   * - ``cells_moved``
     - at most 65
     - 65
   * - ``cells_added``, ``cells_removed``
     - 0
     - 0, 0
   * - ``nets_rerouted``
     - at most 47 (43 port nets and 4 supplies)
     - 47

Extra rules
-----------

``make check-kit-extra-rules BUILD=build/bond_pads`` ran the kit's maximal deck on the ECO's GDS (commit 20f0cb1 for the deck's command, 1d32a69 for the count) in 9,044 s on three threads. ``Pad.d1R``, ``Pad.dR``, ``Pad.d`` and every slit rule give no marker. The only markers are the 576 of ``Pad.kR``, which the deck reports inside the kit's bond pad cell itself (``bondpad_CDNS_701964819630``, 144 TopVia2 cuts under its own opening, in each of its four orientations). The check counts them apart, since no change to the design can remove them, and fails on any other marker:

.. code-block:: text

   Rule Pad.d: 0 error(s)
   Rule Pad.dR: 0 error(s)
   Rule Pad.d1R: 0 error(s)
   Rule Pad.kR: 576 error(s)
   kit extra rules: 576 markers of Pad.kR lie inside the 65 bond pads, in the kit's bond pad cell as drawn, and are not counted
   PASS kit extra rules: no marker over 272 rules but the 576 of the kit's bond pad cell

.. list-table::
   :header-rows: 1

   * - Rule
     - 1.0 (runs/release.rst)
     - 1.1
   * - ``Pad.d1R``, opening to Activ 11.2 um
     - 82
     - 0
   * - ``Pad.kR``, TopVia2 under an opening, in the kit's bond pad cell
     - 576
     - 576, counted apart
   * - every other rule of the 272
     - 0
     - 0

Supply bridges
--------------

The worst workload is all-macro MBIST, 112.1 mW of core power (own IR check), so 1.25 times that at 1.08 V draws 129.7 mA on each of ``VDD`` and ``VSS``. Taken as if one bridge carried a whole rail, and shared among its layers by their sheet conductance (technology LEF: 0.103 ohm a square on Metal3 to Metal5, 0.021 on TopMetal1, 0.0145 on TopMetal2), the bridge stays far under the LEF's DC limits. Even on Metal3 alone, the whole rail would give 1.85 mA/um against 2 mA/um. With six pads a rail, one pad's share is about 21.6 mA.

``IOVDD`` and ``IOVSS`` carry the pads' output current, which the IR check does not simulate. The estimate is the 20 outputs switching 5 pF at 3.6 V, ``host_clk`` at 58.75 MHz and the others at most at half that: 11.1 mA, 13.9 mA at 1.25 times.

.. list-table:: One bridge carrying a whole rail at 1.25 times the worst workload, mA/um of width
   :header-rows: 1

   * - Layer
     - Share
     - ``VDD``, ``VSS`` (129.7 mA)
     - ``IOVDD``, ``IOVSS`` (13.9 mA, estimate)
     - DC limit
   * - Metal3, Metal4, Metal5, each
     - 6.7%
     - 0.12
     - 0.013
     - 2
   * - TopMetal1
     - 32.7%
     - 0.61
     - 0.065
     - 15
   * - TopMetal2
     - 47.3%
     - 0.88
     - 0.094
     - 16

Not done: the pads' own current was not simulated, and the share among layers takes the bridge alone, without the vias of the bond pad and the pad cell at its ends.

Pictures
--------

.. image:: bond_pad_1.0.png
   :width: 45%

.. image:: bond_pad_1.1.png
   :width: 45%

The ``core_clk`` bond pad on the west side, in release 1.0 and 1.1: Activ, Metal3, TopMetal2, the opening and the seal ring (left edge), from the final GDS files. In 1.1 the bond pad stands 5 um out, with the bridge between it and the pad cell.

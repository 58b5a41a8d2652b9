Release 1.1
===========

Release 1.1 is the bond-pad ECO of commit 607b398 on the layout of release 1.0 (runs/eco_bond_pads.rst), built and judged from a clean checkout of that commit into an empty build folder on 15 cores. These commands were run in that checkout:

.. code-block:: text

   make signoff                                                  release 1.0: layout, own checks, sign-off
   make signoff-bond-pads                                        the ECO, its own checks, the XOR, its sign-off
   signoff run signoff/caisson_bond_pads.toml --release          the release bars on the ECO: nothing may be open
   make handoff-bond-pads check-handoff-bond-pads                the hand-off views of the ECO and their checks

The release run was started by hand when ``make signoff-bond-pads`` reached its sign-off command, and ran beside it on the same build. The hand-off was started when the ECO's sign-off had ended. The RTL is that of the freeze at 32d2184.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall-clock time
   * - ``make signoff``
     - SIGNOFF PASS at ``caisson``, 30 checks, 17 of 17 own checks; every figure equal to release 1.0's, and ``record`` passes against them
     - 75 min 54 s
   * - ``make signoff-bond-pads``
     - the ECO in 3 min; 17 of 17 own checks on its layout; the XOR passes and its failing case fails; SIGNOFF PASS at ``caisson_bond_pads``, 31 checks, ``frozen``, ``goals`` and ``record`` included
     - 62 min 25 s
   * - ``signoff run ... --release``
     - SIGNOFF PASS at ``caisson_bond_pads``, 31 checks, none open
     - 21 min 27 s
   * - ``make handoff-bond-pads check-handoff-bond-pads``
     - every view passes its check; the failing case fails on exactly the clock taken out and the pin moved
     - 3 min 31 s

The design is signed off at both levels of the release: release 1.0 at ``caisson``, and release 1.1 at ``caisson_bond_pads``. Both pending lists are empty.

Sign-off of the ECO
-------------------

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        105 of 105 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          26 of 26 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   figures: bench_frame_cycles=790 bench_accept_latency_cycles=8 synth_cells=34245 die_area_um2=5.76e+06
     core_area_um2=2.802e+06 cell_area_um2=8.5064e+05 wire_length_um=2.9745e+06 power_mw=48.942
     period_ns=8.511 setup_slack_ns=0.36486 hold_slack_ns=0.0707 timed_endpoints=1.033e+05
     exceptions=25 excepted_endpoints=927 max_delays_ns=8.511 multicycles=3
   SIGNOFF PASS caisson_bond_pads: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures were at their bounds: 65 cells moved (the bond pads), 47 nets rerouted (43 port nets and 4 supplies), no cell added, removed or resized.

Own checks on the ECO's layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``, ``check-scan-shift-sdf``
     - pass: 8 chains of 1,011 to 1,012 flops (0.10% apart), 28 lockup latches; with slow and fast SDF, no timing-check warning on scan, clock and reset pins
   * - ``check-mbist``, ``check-mbist-fault``
     - pass: MBIST_STATUS 0x0003 after 10,422 core cycles; the stuck bit gives 0x6949 (macro 1, address 421)
   * - ``check-mbist-sdf``
     - pass: both runs with slow and with fast SDF; at the slow corner 139 timing-check warnings, 103 on scan data pins and none of the others after ``rst_n`` rises (137 on release 1.0)
   * - ``check-floorplan``
     - pass: 301 items on the floorplan, 318 after placement (release 1.0's stages)
   * - ``check-clock-tree``
     - pass: insertion 1.961 to 2.330 ns, skew 0.369 ns, host output group skew 0.010 ns
   * - ``check-hold-area``
     - pass: 3,415 hold buffers, 3.16%
   * - ``check-ir-drop``
     - pass: VDD 0.60%, VSS 0.58% at 1.25 times all-macro MBIST (112.1 mW); current density under the limits
   * - ``check-kit-antenna``
     - pass: no marker over 31 rules on the 1.1 GDS
   * - every ``-bad`` case
     - fails as it must
   * - ``check-gds-xor``
     - pass: 21 of 57 layers changed, all in the pad band, no base layer
   * - ``check-gds-xor-bad``
     - fails as it must: ``FAIL gds xor: base layer Activ 1/0 changed by 2.388 um2``

Extra rules
-----------

The kit's extra rules ran on the ECO's GDS of the development build at commit 20f0cb1 (runs/eco_bond_pads.rst): no ``Pad.d1R`` marker and no marker of any rule but the 576 ``Pad.kR`` cuts inside the kit's bond pad cell, which the check counts apart. The release build's DEF is byte for byte that build's, and ``checks/gds_xor.py`` between the two 1.1 GDS files finds no change on any of the 57 layers (the files differ only in the dates of their headers), so the result stands for the release GDS. The deck was not run again on it.

Hand-off
--------

``make handoff-bond-pads`` wrote the views from the ECO's database into ``build/bond_pads/handoff``, and runs/handoff.rst is their manifest, with the size and checksum of each view. ``make check-handoff-bond-pads`` read each view again in a fresh session:

.. code-block:: text

   PASS sdc func slow: setup +0.2907 (constraints +0.2907, +0.0 ps), hold +0.2068 (constraints +0.2068, +0.0 ps); ...
   PASS sdc func fast: setup +1.3017 (constraints +1.3017, +0.0 ps), hold +0.0571 (constraints +0.0571, +0.0 ps); ...
   PASS lef die: LEF (2400.0, 2400.0) um, GDS boundary (2400.0, 2400.0) um
   PASS lef pins: 47 pins, 65 shapes, each on a GDS pin shape with its label
   PASS liberty read: 3 cells read, each with the LEF's 43 signal pins
   PASS liberty corners: 40 output arcs, each slowest at slow and fastest at fast
   PASS lvs netlist: 44161 instances, each with its supply pins connected
   PASS hand-off views: 0 checks failed

The LEF's terminals lie on the moved bond pads, 5 um further out than in release 1.0, and the bond-pad table of the integration notes was written from the ECO's DEF by ``make pad-table-bond-pads``. Every timing figure of the hand-off SDC equals release 1.0's. The failing case, with ``tck`` taken out of the functional SDC and ``tdo`` moved 10 um in the LEF, failed on ``sdc func slow``, ``sdc func fast`` and ``lef pins`` (on ``tdo``), as it must.

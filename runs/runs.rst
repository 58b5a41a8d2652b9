Runs
====

One row for each run that decided something. Setup slack is at the slow corner with 5% on-chip variation and 0.25 ns uncertainty; hold slack at the worst corner. Slacks before the clock tree use ideal clocks. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Area (um2)
   * - first synthesis, CQ_DEPTH 32 (runs/synthesis.rst)
     - 11f9263
     - synthesis
     - -1.88 (fan-out wires, before repair)
     - -42.3
     - 
     - 
     - 
     - 2,394,282 with pads
   * - synthesis, CQ_DEPTH 16 (runs/synthesis.rst)
     - b89816e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 642,734 standard cells
   * - first placement (runs/placement.rst)
     - 6499b6a
     - placement
     - +0.359
     - 0
     - -0.616 (ideal clocks)
     - 0
     - 
     - 1,518,368
   * - clock tree and routing, first netlist (runs/cts.rst, runs/route.rst)
     - 4f9792f (RTL), flow of 6f3a10a
     - detailed route, GDS
     - +0.801
     - 0
     - +0.063
     - 0
     - 0 (supply pads unconnected)
     - 1,577,278
   * - full flow on the current RTL, pad straps first drawn
     - 57ba9c4
     - detailed route
     - +0.808
     - 0
     - +0.066
     - 0
     - 202 (192 TopVia2 cut spacing, 6 shorts, 4 spacing, all at pad straps)
     - 1,576,159
   * - full flow on the current RTL, pad straps clear of the grid, port budgets at the pins, tdo out of the chains (runs/signoff.rst)
     - 7458cd0 flow, 32d2184 RTL
     - whole sign-off: DRC and LVS pass, mutants and I/O supply feed open
     - +0.397
     - 0
     - +0.061
     - 0
     - 0
     - 1,579,464
   * - bond pads on all pads, I/O supplies fed at their bond pads, old fill tile (build b2, runs/closure.rst)
     - 31e9408 flow, 32d2184 RTL
     - layout and sign-off groups slack, grid, ir, routing, antenna, placement, macros, drc, lvs: all pass but drc (GatPoly global density 14.4%)
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - first ``make signoff`` from a clean checkout (runs/release.rst)
     - b4d6583
     - whole sign-off, 13 of 13 own checks pass, 29 sign-off checks pass, record fails (excepted endpoints 927 against 885 recorded)
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - release 1.0: ``make signoff`` and ``signoff run --release`` from a clean checkout (runs/release.rst)
     - ec2852d
     - SIGNOFF PASS in both, 30 checks, 13 of 13 own checks pass; hand-off views written and checked
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - release 1.0 rebuilt on a new machine: ``make signoff`` from a clean checkout into an empty build folder (runs/release.rst, section Rebuild)
     - 598cc61
     - SIGNOFF PASS, 30 checks, 13 of 13 own checks pass, in 64 min 40 s; every figure equal to the release run's
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - own checks with scan shift under slow and fast SDF and the kit's antenna deck on the GDS, on the rebuilt release layout (runs/test.rst)
     - 1818d2e checks, 598cc61 layout
     - 17 of 17 own checks pass, in 34 min 52 s; the kit's antenna deck gives no marker over its 31 rules
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make signoff`` from a clean checkout with the 17 own checks (runs/release.rst, section Rebuild)
     - 3e1562b
     - SIGNOFF PASS, 30 checks, 17 of 17 own checks pass, in 73 min 17 s; every figure equal to the release run's; ``signoff run --release`` on that build: SIGNOFF PASS
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - the kit's extra rules (maximal deck) by hand on the rebuilt release GDS (runs/release.rst, section Rebuild)
     - 598cc61 layout
     - 146 min; 658 markers of two recommended pad rules (Pad.kR 576 inside the kit's bond pad cell, Pad.d1R 82 between bond pad openings and I/O cell Activ), none in the core
     - 
     - 
     - 
     - 
     - 658 (recommended rules)
     - 
   * - timing exceptions traced on four layouts, ``--only exceptions`` (runs/exceptions.rst)
     - 1440c2c, e58c897
     - sign-off exceptions check
     - 
     - 
     - 
     - 
     - 
     - 
   * - ECO try 1: bridges on Metal2 to TopMetal2 (runs/eco_bond_pads.rst)
     - 961e1b7 before commit
     - ECO database
     - 
     - 
     - 
     - 
     - 65 (router, Max Width on Metal2)
     - 1,579,949
   * - ECO try 2: bridges on Metal3 to TopMetal2, whole sign-off (runs/eco_bond_pads.rst)
     - 961e1b7
     - sign-off of the ECO: FAIL on routing (43 signal nets above Metal5); stopped before drc and lvs, every check before them passed
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - ECO try 3: supply-type test by signal type, whole sign-off (runs/eco_bond_pads.rst)
     - 7542312
     - sign-off of the ECO: FAIL on routing (4 clock nets above Metal5) and record (no row yet)
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - ECO try 4: supply bridges only on TopMetal1 and TopMetal2, whole sign-off with ``--record`` (runs/eco_bond_pads.rst)
     - e480c27
     - sign-off of the ECO: SIGNOFF PASS, 30 checks; own checks 17 of 17; XOR passes
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - the kit's extra rules on the ECO's GDS (runs/eco_bond_pads.rst)
     - 20f0cb1 layout, 1d32a69 count
     - 151 min; no ``Pad.d1R`` marker, nothing but the 576 ``Pad.kR`` cuts inside the kit's bond pad cell, which the check counts apart
     - 
     - 
     - 
     - 
     - 0 counted
     - 
   * - release 1.1 from a clean checkout: ``make signoff``, ``make signoff-bond-pads``, ``--release``, hand-off (runs/release_1_1.rst)
     - 607b398
     - SIGNOFF PASS at ``caisson`` (30 checks) and at ``caisson_bond_pads`` (31 checks, also with ``--release``); 17 of 17 own checks on each layout; XOR passes; every hand-off view passes its check
     - +0.365
     - 0
     - +0.071
     - 0
     - 0
     - 1,579,949
   * - release 1.1's power on a 1 ms window of the traffic, ``--only power`` (runs/power.rst)
     - 607b398
     - power: 50.00 mW on the window, 48.94 mW over the whole run
     - 
     - 
     - 
     - 
     - 
     - 1,579,949
   * - release 1.2, the gated RTL on release 1.1's floorplan, first whole sign-off (runs/power.rst)
     - 967929b
     - SIGNOFF PASS, 29 checks, power 21.04 mW on the window (goal 37.5); own checks pass; RTL freeze at 5f710b9
     - +0.464
     - 0
     - +0.054
     - 0
     - 0
     - 1,554,415
   * - release 1.2 from a clean checkout: ``make signoff``, ``--release``, hand-off (runs/release_1_2.rst)
     - 967929b
     - SIGNOFF PASS (30 checks, also with ``--release``); 22 of 22 own checks; every hand-off view passes its check
     - +0.464
     - 0
     - +0.054
     - 0
     - 0
     - 1,554,415
   * - the kit's extra rules on release 1.2's GDS (runs/release_1_2.rst)
     - 967929b
     - 117 min; no marker over 272 rules but the 576 ``Pad.kR`` cuts inside the kit's bond pad cell, which the check counts apart
     - 
     - 
     - 
     - 
     - 0 counted
     - 
   * - release 1.2's layout timed as ``caisson_125`` at 8.000 ns, before any change (runs/speed_grade.rst)
     - 967929b layout, constraints of 8ddf119
     - slack: 102 of 105 items; ``host_ready`` fails in ``func``, ``mbist``, ``tap``
     - -0.558
     - -0.558
     - +0.054
     - 
     - 
     - 1,554,415
   * - layout at 8.000 ns, flow unchanged (runs/speed_grade.rst)
     - 8e69fe1, with the grade set in make as committed in c4288c5
     - final; ``host_ready`` -0.455 ns in ``caisson_125``, ``caisson`` passes (+0.425 ns)
     - -0.455
     - -0.541
     - +0.072
     - 0
     - 0
     - 1,558,122
   * - trial: ``host_ready``'s sampling register under its pad, not kept (runs/speed_grade.rst)
     - 8e69fe1 and a floorplan change
     - final; ``host_ready`` setup -0.328 ns and hold -0.048 ns in ``shift`` and ``capture``
     - -0.695
     - -1.023
     - -0.048
     - 0
     - 0
     - 1,557,592
   * - test leg on ``host_ready``, and the reset bypass left to the test modes (runs/speed_grade.rst)
     - ca23d90, bc4b5eb
     - final; both configurations pass ``slack`` (``caisson_125`` +0.173 ns)
     - +0.173
     - 0
     - +0.073
     - 0
     - 0
     - 1,563,960
   * - RMII gate trees built before the mux trees (runs/speed_grade.rst)
     - 2e2399f
     - final; hold buffers 3.78% (4.95% before); ``caisson_125`` +0.287 ns, ``caisson`` +0.845 ns
     - +0.287
     - 0
     - +0.057
     - 0
     - 0
     - 1,549,284
   * - release 1.3, development build: whole sign-off of both configurations with ``--record`` (runs/speed_grade.rst)
     - 16403ef; ``caisson_125`` power and IR again at e05c858
     - ``caisson`` SIGNOFF PASS, 29 checks, power 20.54 mW on the window; ``caisson_125`` all other checks pass, power 21.78 mW and IR over ``max_frames``
     - +0.287
     - 0
     - +0.057
     - 0
     - 0
     - 1,549,284
   * - release 1.3 from a clean checkout: ``make signoff``, ``--release`` in both configurations, hand-off (runs/release_1_3.rst)
     - 7551390
     - SIGNOFF PASS in both (30 checks each, lock included), also with ``--release``; 24 of 24 own checks; every hand-off view of both grades passes its check; 2 h 28 min, then 66 min for the two release runs side by side
     - +0.287
     - 0
     - +0.057
     - 0
     - 0
     - 1,549,284
   * - the kit's extra rules on the GDS of an earlier build of 7551390 on another machine (runs/release_1_3.rst)
     - 7551390
     - 105 min; no marker over 272 rules but the 576 ``Pad.kR`` cuts inside the kit's bond pad cell
     - 
     - 
     - 
     - 
     - 0 counted
     - 
   * - release 1.4's ECO on release 1.3's final database, ``caisson_eco`` sign-off at 117.5 MHz; SIGNOFF FAIL on ``goals`` alone (runs/eco_time_base.rst)
     - 907ff43
     - sign-off, development build
     - +0.571
     - 0
     - +0.060
     - 0
     - 0 (sign-off ``drc``)
     - 1,564,526
   * - the same ECO database, ``caisson_125_eco`` sign-off at 125 MHz; SIGNOFF FAIL on ``goals`` alone: cells added 1,638 (1,620), nets rerouted 3,341 (3,000)
     - 907ff43
     - sign-off, development build
     - +0.060
     - 0
     - +0.060
     - 0
     - 0 (sign-off ``drc``)
     - 1,564,526
   * - release 1.4's ECO with the kit's delay cells for hold and the unchanged nets held in their wires during the route; ``signoff --only frozen,goals`` and ``--only slack`` (runs/eco_time_base.rst)
     - 8064a28
     - ECO stage, development build: cells added 1,532, nets rerouted 2,771; setup +0.199 ns at 117.5 MHz on the 32-bit add, too little for 125 MHz
     - +0.199
     - 0
     - 
     - 0
     - 0 (router)
     - 
   * - the same with the patch's cells spread by the global placer and a setup margin of 0.3 ns in the repairs (runs/eco_time_base.rst)
     - b1a96f2
     - ECO stage, development build: cells added 1,404, nets rerouted 2,522; ``--only slack`` of ``caisson_125_eco`` passed
     - +0.261
     - 0
     - +0.060
     - 0
     - 0 (router)
     - 1,562,678
   * - release 1.4 from a clean checkout: own checks, ``--release`` in all four configurations, hand-off from the ECO's database (runs/release_1_4.rst)
     - b1a96f2
     - SIGNOFF PASS in ``caisson_eco`` and ``caisson_125_eco`` (30 checks each, nothing open); SIGNOFF PASS in ``caisson`` and ``caisson_125`` (29 checks each); own checks 26 of 26 and 25 of 25; every hand-off view of both grades passes its check; the kit's extra rules pass on the release GDS
     - +0.261
     - 0
     - +0.060
     - 0
     - 0 (sign-off ``drc``)
     - 1,562,678
   * - release 1.5 floorplan: core sized from the netlist at 53% with release 1.4's RTL, die 2,360 um; ``signoff --only timing`` of ``caisson_125`` (runs/release_1_5.rst)
     - fb9b301
     - GDS, development build; floorplan check 53.00%; timing group passes at 8.000 ns
     - +0.187
     - 0
     - +0.069
     - 0
     - 0 (router)
     - 1,563,100
   * - the same with 36 groups of spare cells placed after detailed placement; whole sign-off of ``caisson`` on the routed DEF (runs/release_1_5.rst)
     - d445bc6
     - GDS, development build; spare-cell check passes; ``ir`` passes at the new supply points; ``drc`` and ``lvs`` read the GDS of the run before and are not counted; stopped once the RTL changed
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 1,574,379
   * - first layout of the mended RTL (all five faults, the core domain's clocked reset and the MBIST guard); ``signoff --only timing`` of ``caisson_125`` (runs/release_1_5.rst)
     - 25409f7
     - GDS, development build; timing group passes at 8.000 ns; own check ``check-reset-assert`` passes
     - +0.170
     - 0
     - +0.053
     - 0
     - 0 (router)
     - 1,578,309
   * - release 1.5: ``make layout`` into an empty build folder, the record of both grades, ``make signoff SIGNOFF_FLAGS=--release`` twice, the kit's extra rules (runs/release_1_5.rst)
     - 5161a5e
     - SIGNOFF PASS with ``--release`` in ``caisson`` and ``caisson_125`` (30 checks each, nothing open) on the second run, after the first failed ``mutants`` at 83.3% and the spare-cell check's failing case; own checks 28 of 28; the kit's extra rules pass
     - +0.170
     - 0
     - +0.053
     - 0
     - 0 (sign-off ``drc``)
     - 1,578,308
   * - release 1.5 again from a clean clone: ``make signoff SIGNOFF_FLAGS=--release``, the hand-off views and the kit's extra rules (runs/release_1_5.rst)
     - 8e43d1a
     - the same final netlist; SIGNOFF PASS with ``--release`` in ``caisson`` and ``caisson_125`` (30 checks each, nothing open); own checks 28 of 28; hand-off views pass; the kit's extra rules pass
     - +0.170
     - 0
     - +0.053
     - 0
     - 0 (sign-off ``drc``)
     - 1,578,308
   * - development layout of the held-count mend: ``make layout`` into an empty build folder and ``make signoff`` (runs/release_1_6.rst)
     - 9302328
     - GDS; every sign-off check but ``record`` passes in both grades; own checks 27 of 28, the IR check's traffic workload unread
     - +0.297
     - 0
     - +0.059
     - 0
     - 0 (sign-off ``drc``)
     - 1,584,596
   * - release 1.6: the record of both grades, ``make signoff SIGNOFF_FLAGS=--release``, the hand-off views and the kit's extra rules on the same layout (runs/release_1_6.rst)
     - 235bfb1
     - SIGNOFF PASS with ``--release`` in ``caisson`` and ``caisson_125`` (30 checks each, nothing open); own checks 28 of 28; hand-off views pass; the kit's extra rules pass
     - +0.297
     - 0
     - +0.059
     - 0
     - 0 (sign-off ``drc``)
     - 1,584,596
   * - release 1.6 again from a clean clone, with the schedule read-back in the bench: ``make signoff SIGNOFF_FLAGS=--release``, the hand-off views and the kit's extra rules (runs/release_1_6.rst, section Rebuilt from a clean clone)
     - b5adb15
     - the same figures and picture as release 1.6; SIGNOFF PASS with ``--release`` in ``caisson`` and ``caisson_125`` (30 checks each, nothing open); own checks 28 of 28; hand-off views pass; the kit's extra rules stopped unfinished after 153 min, no verdict
     - +0.297
     - 0
     - +0.059
     - 0
     - 0 (sign-off ``drc``)
     - 1,584,596
   * - first layout of the mend of a held copy whose end meets its port's reset: ``make layout`` into an empty build folder, then the record run of both grades (runs/release_1_7.rst)
     - 443a3d1
     - GDS; the 125 MHz grade's ``slack`` fails: ``host_ready`` to its sampling register -0.283 ns (``func``, ``mbist`` and ``tap``, slow corner), behind 10 hold buffers that the global route's repair put after the test leg's mux
     - -0.283
     - -0.283
     - +0.071
     - 0
     - 0 (route)
     - 1,583,835
   * - release 1.7: the ECO stage on the routed database (``flow/eco_hold.tcl``), ``make layout`` again from the detailed route, the record of both grades, ``make signoff SIGNOFF_FLAGS=--release`` and the hand-off views (runs/release_1_7.rst)
     - b5da054
     - SIGNOFF PASS with ``--release`` in ``caisson`` and ``caisson_125`` (30 checks each, nothing open); own checks 28 of 28; hand-off views pass; the kit's extra rules pass
     - +0.298
     - 0
     - +0.071
     - 0
     - 0 (sign-off ``drc``)
     - 1,583,756

First whole sign-off run
========================

The whole sign-off ran on the routed, filled GDS with seal ring built by ``make layout`` with the flow of commit 7458cd0 and the RTL of 32d2184, in a build folder of its own, as ``signoff run signoff/caisson.toml -D build=BUILD --record`` with twelve cores. The steps were those of ``make signoff`` (``make layout`` into an empty build folder, the project's own checks, then the sign-off command), run one by one rather than as that single target. It covers all five modes (``func``, ``shift``, ``capture``, ``mbist``, ``tap``) at the slow, typical and fast corners with parasitics extracted from the layout. The kit's extra DRC rules were left out, as a release of a block this size leaves them out, and the run says so.

.. image:: layout.png
   :width: 450

Result
------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - function
     - design, bench (12 runs), coverage, gatesim (24 runs on both netlists), mutants
     - all pass but mutants: 25 of 30 caught over all modules (85% needed), control logic passes
   * - logic
     - size, equiv, rtl, structure, crossings
     - all pass: 30,919 cells against the locked 62,000; final netlist proved equal to the synthesized one and matched to the RTL; 28 lockup latches listed; every crossing listed with its scheme
   * - timing
     - corners, parasitics, slack (105 items), clocks, electrical, sdc, constrained, exceptions
     - all pass: setup +0.397 ns and hold +0.061 ns at worst over the modes and corners
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - all pass but grid: IOVDD and IOVSS, the pad ring's own rails, have nothing to feed them from
   * - decks
     - drc (with the density rules), lvs
     - both pass: no marker of the kit's main rules, and every pin and port on its net, with the SRAMs and pad cells as black boxes
   * - project
     - lock, goals, record
     - goals pass (frame cycles 790, decision latency 8); this run wrote runs/signoff.csv, which ``signoff run --record`` generates and which later runs are compared with

The verdict was SIGNOFF FAIL with 27 checks passed and two failed, mutants and grid, because signoff/pending was written during the run. Both failures are now listed there, so the same result reads SIGNOFF OPEN. Power on the line-rate workload is 48.4 mW.

.. code-block:: text

   PASS  slack        105 of 105 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   FAIL  grid         9 of 11 items passed
           fail fed/IOVDD: has no block pin (define_pdn_grid -pins) and no power.sources
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL caisson (not signed off): 27 passed; failed: mutants, grid

Cause and fix
-------------

Before this run a partial run on an earlier layout failed five groups. Each was traced and mended in the flow, and the layout was rebuilt before this run.

.. list-table::
   :header-rows: 1

   * - Item in the partial run
     - Cause
     - Fix
   * - grid and ir: VDD and VSS have no feed
     - the ring's own pad connection drew nothing, because the kit's supply pads carry the core rails 2 to 40 um inside the pad
     - drawn straps from each supply pad's rail to its ring (flow/pad_straps.tcl), and the strap ends named as the feed points
   * - routing: 43 port nets on TopMetal2
     - the port terminals took the pad pins' top shapes
     - the terminals take the pad pins' Metal5 shapes
   * - sdc: RMII, JTAG and test-port budgets 1.5 to 2.4 ns late
     - the budgets counted from the registers' mean clock arrival, where the specification counts them at the pin
     - those ports take their clock directly
   * - electrical: 20 output pad pins over their Liberty limits
     - the board's 5 pF, which the pads' tables cover but their limits do not
     - the output pads' outside pins listed under ``[[timing.macro_pin]]``
   * - record: no row
     - first run
     - this run ran with ``--record``

The scan shift simulation of the layout before this one found chain 7 one cycle off, from the TAP's falling-edge tdo register; that register is now left out of the chains, and all eight chains shift.

Not run or not met
------------------

The own IR check, at 1.25 times the worst of traffic, scan capture and all-macro MBIST, reads 2.14% on VDD for MBIST against 2%. The sign-off's own drop check, on the line-rate workload, passes. Antennas of the output pads' inputs are not checked, for want of their antenna areas in the LEF.

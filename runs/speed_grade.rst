125 MHz speed grade
===================

Release 1.3 is one layout closed at 8.000 ns and signed off twice: as ``caisson`` at 8.511 ns (117.5 MHz) with release 1.2's power goal, and as ``caisson_125`` at 8.000 ns (125 MHz). The limits of the two configurations differ only in the periods of ``core_clk`` (8.0 ns) and ``host_clk`` (16.0 ns) in ``func``, ``mbist`` and ``tap``. Every mode's constraints take their periods from one table of grades, and every bound on an asynchronous path follows one rule (Caisson-ESR specification, section Clocks).

First run at 8.000 ns
---------------------

Before any change to the layout, release 1.2's final layout (the development build of commit 967929b, whose DEF is the release build's) was timed under ``caisson_125`` with the constraints of commit 8ddf119 (``signoff run signoff/caisson_125.toml --only slack``, its own ``--out``). 102 of 105 items passed. The three that failed are ``setup`` in ``func``, ``mbist`` and ``tap`` at the slow corner, each on one endpoint::

  fail setup/func/slow_1p08V_125C: -0.55819 ns (at least 0), host_ready to u_core.u_host_port.ready_sample$_DFFE_PN0P_/D; 1 of 17462 endpoints miss

The paths were then sorted into classes by ``flow/timing_classes.tcl``, which times every endpoint of one mode at one corner in a session of its own on the sign-off's layout and parasitics, with the flow platform's cell library that the sign-off reads (setup at the slow corner, hold at the fast corner, all five modes), and ``flow/timing_classes.py``. Its worst slacks equal the sign-off's.

.. list-table:: Release 1.2's layout at 8.000 ns, by class (worst over the five modes)
   :header-rows: 1

   * - Class
     - Worst setup (ns)
     - Failing endpoints
     - Worst hold (ns)
     - Worst setup path
   * - host port
     - -0.558
     - 3 (``host_ready`` in ``func``, ``mbist``, ``tap``)
     - +5.676
     - ``host_ready`` to ``u_host_port.ready_sample``; outputs +1.024 (``host_data[15]``)
   * - asynchronous bounds and resets
     - +0.061
     - 0
     - +0.303
     - ``rst_n`` to ``u_rmii_b_reset_sync`` stage 1
   * - staging buffer reads
     - +0.330
     - 0
     - 
     - ``u_stage_b`` port B data to its read data register
   * - other SRAM reads
     - +1.577
     - 0
     - +1.649
     - ``u_sched_b`` data to its read data register
   * - register to register, by unit
     - +0.797 (redundancy), +0.916 (configuration), +1.000 (DMA), +1.041 (frame receiver B)
     - 0
     - +0.096 (completion queue)
     - ``u_redundancy.previous_write_address`` to ``held_stream``
   * - MBIST collars and sequencer
     - +1.678
     - 0
     - +0.112
     - schedule A collar's compare to its failing address
   * - clock-gate enables
     - +2.961
     - 0
     - +0.213
     - completion queue ``full`` to an entry's gate
   * - SRAM inputs
     - +3.316
     - 0
     - +0.054
     - ``mbist_hold`` to staging buffer B's ``B_MEN``
   * - test modes (``shift``, ``capture``)
     - +1.943
     - 0
     - +0.054
     - ``tdo`` in ``shift``

The host port's outputs came out as the plan expected (S1): release 1.2's sign-off slack at 8.511 ns on ``host_data[15]`` was +1.535 ns, and the first run gave +1.024 ns, exactly 0.511 ns less. ``host_ready`` lost twice that, 1.022 ns (+0.464 to -0.558 ns), because it is sampled two core periods after the ``host_clk`` edge that the host drives it from, 16.000 ns in place of 17.022 ns. The staging buffer reads kept +0.330 ns against the plan's +0.27 ns, and the core logic kept +0.797 ns against the plan's -0.05 ns.

``host_ready``
--------------

The path from the ``host_ready`` pad carried a chain of 26 hold buffers (2.7 ns at the slow corner). In ``shift`` and ``capture`` the tester drives every pin against ``core_clk`` at its pad with no minimum delay, so a pin's path to a register must be slower than that register's clock insertion (1.11 ns at the fast corner) plus its hold time. The same chain then counts against ``host_ready``'s setup in the functional modes, where the budget from the pad to the sampling register is about 2 ns at 8.000 ns. Three changes were tried, each on a full layout:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``host_ready`` setup, ``func`` slow
     - ``host_ready`` hold, ``capture`` fast
     - Result
   * - layout redone at 8.000 ns, flow unchanged
     - -0.455 ns
     - +0.12 ns
     - 25 hold buffers, 2.53 ns at the slow corner and 1.0 ns at the fast one. Taking 0.455 ns out of the chain at the slow corner takes about 0.18 ns out at the fast one, which the 0.12 ns of hold slack cannot give. The flow's own report read +0.039 ns, because with both corners loaded it mixes the corners in the latency of ``host_clk``.
   * - the sampling register placed under the ``host_ready`` pad
     - -0.328 ns
     - -0.048 ns
     - The pad's input drove 83 fF to the register and took 0.82 ns at the slow corner against 0.06 ns at the fast one. With a short wire setup gained 0.127 ns, and the hold repair, bounded by setup, left hold failing in ``shift`` and ``capture``.
   * - test leg (RTL): a kit multiplexer with the pad on both inputs, selected by ``test_mode``
     - +0.173 ns, then +0.287 ns on the final layout
     - +0.12 ns on the test leg
     - The hold delay goes on the test input alone, and the functional input has none. The flow's constraints leave the test input to the scenes of the test modes.

The third is the change made (Caisson-ESR microarchitecture, section Test leg of host_ready). ``caisson_core`` with the leg is proved equal to its release 1.2 form with every input free (``make speed-equivalence``).

Reset bypass
------------

On the first layout with the test leg, one endpoint failed in ``func``, ``mbist`` and ``tap``: ``rst_n`` to the test input of a reset synchronizer's multiplexer, -0.175 ns. That input carries the test bypass of the synchronizer, which is live only with ``test_mode`` high, and its path carries the hold buffers that ``shift`` and ``capture`` need at the pad. The constraints of the functional modes now give that path no bound, and the test modes time it against their 40 ns clock (S2). The same layout then passed every item at +0.173 ns of setup and +0.073 ns of hold.

Hold buffers
------------

Release 1.2 raised the hold buffers from 3,415 cells (3.16% of cell area) to 4,364 (4.13%). ``flow/hold_origin.tcl`` times each release's final layout in every sign-off mode at both corners, one mode and corner a session, and classes every hold cell by the worst sign-off path through it that fails without that path's hold cells: its launch and capture branch, whether each register is gated, and the mode and corner that bind. ``flow/hold_origin.py`` sums the classes. Its counts and areas equal those of the own hold-area check.

All 949 extra cells of release 1.2 came from the repair after the clock tree (3,627 cells against 2,688). By the capture register's top-level branch, the test branch (the RMII and TCK registers behind the clock muxes) took +606, the scan hops between registers of different clock gates in the core branches +216, the SRAM inputs +202 and ports into the core branches +65. The fast corner binds every cell in both releases, and no cell is bound by the functional mode alone. The flow's hold margin of 0.1 ns accounts for 375 of the extra cells, mostly on cross-gate scan hops, where the sign-off would still pass without them (mean +0.069 ns).

The test branch's growth was the clock tree. Behind the clock muxes, release 1.2's gated RMII registers arrived 0.25 ns (fast) and 0.58 ns (slow) after the ungated registers and ports of the same branch, in median, in the capture mode. The flow built the trees behind the muxes and behind the gates in one call, and the log showed the three mux trees built first, with the RMII gates among their sinks, so the mux trees could not see the delay behind the gates. The flow now builds the gates' trees in one call and the muxes' trees in a second, as the core branches already were. On release 1.3's layout the test branch takes 813 hold cells against 1,315, the ungated-to-gated paths 16 against 287, and the core clock's insertion fell from 2.44 to 2.74 ns to 1.99 to 2.31 ns after the tree (flow's estimate). The cross-gate scan hops (575 cells) and the SRAM inputs (2,404) were left as they were, and the reason for the SRAM inputs' growth was not found.

.. list-table:: Hold cells by the capture register's branch
   :header-rows: 1

   * - Branch
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - test (RMII, TCK)
     - 709
     - 1,315
     - 813
   * - sw
     - 
     - 1,223
     - 1,024
   * - se
     - 
     - 742
     - 942
   * - ne
     - 
     - 569
     - 602
   * - nw
     - 
     - 515
     - 597
   * - total
     - 3,415 (3.16%)
     - 4,364 (4.13%)
     - 3,978 (3.78%)

Release 1.1's cells were classed by the kind of path (not split by branch there): 709 on the test branch, 2,134 on SRAM inputs, 203 on cross-gate scan hops, 157 on ports into the core branches and 212 on other core paths. The hold-buffer share is one figure of the one layout, so it holds in every mode of both grades.

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is its release build of 967929b at 8.511 ns. Release 1.3 is the development build of the release commit, whose DEF, netlist and GDS the release build reproduced (runs/release_1_3.rst), in both grades. Slack is the sign-off's, the worst over the items of each mode and corner.

.. list-table:: Setup and hold slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.2
     - Setup 1.3, 117.5 MHz
     - Setup 1.3, 125 MHz
     - Hold 1.2
     - Hold 1.3
   * - ``func``, ``mbist``, ``tap``, slow
     - +0.464
     - +0.845
     - +0.287
     - +0.204 (``mbist`` +0.258)
     - +0.207 (``mbist`` +0.249)
   * - ``func``, ``mbist``, ``tap``, typical
     - +1.424
     - +1.157
     - +0.646
     - +0.123
     - +0.120
   * - ``func``, ``mbist``, ``tap``, fast
     - +1.335
     - +1.165
     - +0.654
     - +0.054
     - +0.057
   * - ``shift``, ``capture``, slow
     - +1.943
     - +2.284
     - +2.284
     - +0.204
     - +0.207
   * - ``shift``, ``capture``, typical
     - +4.863
     - +5.077
     - +5.077
     - +0.122
     - +0.119
   * - ``shift``, ``capture``, fast
     - +6.401
     - +6.549
     - +6.549
     - +0.054
     - +0.057

Hold does not depend on the period, and the hold figures are the same in both grades.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (8.511 ns)
     - Release 1.3 at 8.511 ns
     - Release 1.3 at 8.000 ns
   * - worst setup path
     - ``host_ready``, +0.464 ns
     - staging buffer B read, +0.845 ns
     - ``host_ready``, +0.287 ns
   * - host outputs, setup (``output_setup``, slow)
     - +1.535 ns
     - +1.070 ns
     - +0.559 ns
   * - host outputs, hold (``output_hold``, fast)
     - +6.187 ns
     - +6.221 ns
     - +5.710 ns
   * - staging buffer reads
     - 
     - +0.845 ns
     - +0.334 ns
   * - other SRAM reads
     - 
     - 
     - +1.684 ns
   * - register to register
     - 
     - 
     - +0.899 ns (redundancy)
   * - MBIST collars and sequencer
     - 
     - 
     - +2.212 ns
   * - asynchronous bounds and resets
     - +0.572 ns (``rst_n`` recovery)
     - +0.875 ns (``rst_n`` recovery)
     - +0.339 ns (``pps``), ``rst_n`` recovery +0.364 ns
   * - clock-gate enables, setup and hold
     - 
     - 
     - +2.734 ns, +0.338 ns
   * - test modes, setup and hold
     - +1.943 ns, +0.054 ns
     - +2.284 ns, +0.057 ns
     - +2.284 ns, +0.057 ns
   * - cells after synthesis (logic, without pads and macros)
     - 24,852 (22,617)
     - 24,871 (22,646)
     - the same layout
   * - placed cells, cell area
     - 35,975, 825,107 um2
     - 35,549, 819,976 um2
     - 
   * - clock tree buffers (``clkbuf``, trunk and branch)
     - 1,913 and 24
     - 1,864 and 24
     - 
   * - clock gates, lockup latches
     - 267, 28
     - 268, 27
     - 
   * - hold buffers
     - 4,364 cells, 4.13%
     - 3,978 cells, 3.78%
     - 
   * - core clock insertion and skew, slow corner (own check)
     - 1.774 to 2.184 ns, 0.410 ns
     - 1.731 to 2.060 ns, 0.329 ns
     - 
   * - host output group skew (own check)
     - 0.010 ns (limit 0.3 ns)
     - 0.010 ns (limit 0.1 ns)
     - 
   * - power, line-rate window, sign-off (typical corner)
     - 21.04 mW
     - 20.54 mW
     - the workload cannot pass at 8.000 ns (below)
   * - power, line-rate window, own check
     - 
     - 19.20 mW
     - 20.30 mW
   * - power, whole workload run, sign-off without the window
     - 19.99 mW
     - 19.50 mW
     - 
   * - power, whole workload run, own check
     - 
     - 18.20 mW
     - 19.30 mW
   * - power, sign-off of ``caisson_125``, whole ``max_frames`` run
     - 
     - 
     - 21.78 mW
   * - IR drop, sign-off (its workload)
     - 0.16%
     - 0.25%
     - 0.27%
   * - IR drop at 1.25 times the worst workload (own check)
     - VDD 0.31%, VSS 0.33% (all-macro MBIST at 117.5 MHz)
     - 
     - VDD 0.36%, VSS 0.41% (all-macro MBIST at 125 MHz)

Blank cells were not measured on that build: the class table was run on release 1.2's layout at 8.000 ns only (above).

The own power check runs the workload on the final netlist in the gate-level simulator at each grade's period, counts every net's toggles and high time over the sign-off's window (360 to 1,360 us) or the whole run, and puts them on the nets' drivers in OpenSTA at the typical corner with the layout's extracted parasitics. On the same layout at 8.511 ns it reads 19.20 mW where the sign-off's power reads 20.54 mW, so its figures sit about 7% under the sign-off's; the two grades compare within the one method, +5.7% at 125 MHz. The sign-off of ``caisson_125`` cannot measure the workload at 8.000 ns: that run holds the spacing of its completions to 790 core cycles, the line rate at 117.5 MHz, and at 125 MHz line-rate traffic arrives one minimum frame every 840 cycles, so the run ends in ``BENCH FAIL`` on that bound alone (``make check-bench-125`` judges the same spacing in time and passes). The configuration therefore takes its power and drop over the whole ``max_frames`` run at 8.000 ns, maximum frames at line rate on both networks and the run with the most host beats that passes at that period.

What was not done
-----------------

The cross-gate scan hops and the SRAM inputs keep their hold cells, and the flow's 0.1 ns hold margin, which pays for most of the hops, was not changed. The class table was not run on release 1.2's layout at 8.511 ns, so the classes of the before-and-after table stand against release 1.2 only where the sign-off names them.

Clock tree on the first complete placement
==========================================

The clock trees were built by ``make cts`` on the placement of the first complete netlist
(35,071 cells before scan, the placement run). All figures are from the session of that stage,
on wires estimated from the placement, at the slow corner (1.08 V, 125 C) for setup and at both
corners for hold, with 5% on-chip variation.

.. image:: cts.png
   :width: 450

The picture shows the clock nets of the routed design. The dense column in the middle is the
tree of the completion queue, whose 1,490 registers behind 16 clock gates sit in and below the
gap between the staging buffers.

Structure
---------

``core_clk`` enters at the southwest pad. A trunk of six ``sg13g2_buf_16`` stages, one every
400 um at most, runs diagonally through the channels to a tap at the mean position of the core
clock registers, (1200, 1225) um. The trunk nets carry a non-default rule of double width and
spacing on Metal4 and Metal5, and every clock net that reaches no register is held to those two
layers. The tap drives one root buffer for each top-level branch.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Contents
   * - ``host``
     - 18
     - the ``host_clk`` divider and the output registers of the host strip
   * - ``nw``, ``ne``, ``sw``, ``se``
     - 1,660, 2,615, 1,543, 1,453
     - the quadrants around the tap, with the flop-to-branch split that the scan stitch recorded
   * - ``test``
     - 874
     - the core clock inputs of the RMII A, RMII B and TCK clock muxes

A register takes the branch that the scan chain file gives it, and a lockup latch takes the
branch of the flop it follows, so the tree has exactly the crossings at which the stitch placed
lockup latches. A clock gate joins the branch of most of its registers. The clock muxes are
moved to the centre of their loads and get a branch of their own, which the chains already treat
apart because the RMII and TCK registers form their own domains.

The trees behind the clock gates and the clock muxes are built first and the branch trees
second, so that each branch tree sees the insertion delay behind its gates and muxes. Delay
buffers ahead of the earlier branch roots then bring every branch mean to within 50 ps of the
latest one.

Runs
----

The first build listed every clock net in one call. The tree builder builds each listed net on
its own, so the registers behind the completion-queue gates came out up to 1 ns after the
ungated registers of their branch::

   [WARNING CTS-0928] By the timer the registers of core_clk lie 2202.6 ps apart, over all ways
   and edges, derates included.

Building the gated and mux trees first removed that. The branch means then still differed by
0.66 ns at the slow corner, and 20 delay buffers (7 on the host branch, 4 each on ``nw``,
``sw`` and ``se``, 1 on ``ne``) balanced them.

.. list-table:: Branch means at the slow corner (ns, from the pad)
   :header-rows: 1

   * - Branch
     - Before balancing
     - After balancing
     - After repair
   * - ``host``
     - 1.654
     - 2.330
     - 2.343
   * - ``nw``
     - 1.894
     - 2.290
     - 2.305
   * - ``ne``
     - 2.171
     - 2.285
     - 2.288
   * - ``sw``
     - 1.911
     - 2.307
     - 2.313
   * - ``se``
     - 1.896
     - 2.291
     - 2.303
   * - ``test``
     - 2.317
     - 2.281
     - 2.278

The first balanced tree met every mode on its own constraints except shift and capture, where
hold failed at the fast corner on six inputs by up to 57 ps::

   u_core.u_rmii_rx_b.sample_er$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.129    1.072   -0.057 (VIOLATED)
   u_core.u_timebase.u_pps_sync.stage1$_DFF_PN0_/D (sg13g2_dfrbpq_1)    1.129    1.112   -0.016 (VIOLATED)

The test modes time every input against the core clock with no minimum delay, and the flow
constraints, which time the RMII inputs against their own clocks and leave ``pps`` without a
hold check, do not contain that case. Hold repair therefore never saw it. The shift and capture
constraints are now loaded as modes of their own, with a scene at each corner, for every repair
from the clock tree on.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Placement, ideal clocks
     - Tree balanced, before repair
     - After repair
   * - Setup WNS, slow corner
     - +0.359 ns
     - -2.061 ns
     - +0.567 ns
   * - Setup TNS
     - 0
     - -601.7 ns
     - 0
   * - Hold WNS, both corners, all loaded modes
     - -0.616 ns
     - -0.915 ns
     - +0.095 ns
   * - Core clock insertion from the pad, slow corner
     -
     - 2.075 to 2.343 ns
     - 2.087 to 2.350 ns
   * - Core clock skew, slow corner
     -
     - 0.268 ns
     - 0.263 ns
   * - Host output group skew
     -
     - 0.009 ns
     - 0.009 ns
   * - Hold buffers
     -
     -
     - 2,303 cells, 17,845 um2, 2.11% of cell area
   * - Cell and macro area
     - 1,518,368 um2
     -
     - 1,573,642 um2, 56% of the core

The setup misses right after the tree came from ``rst_n`` and the other asynchronous inputs,
whose budgets now count from the mean clock arrival of 2.3 ns, and from paths into the SRAM
inputs. Repair resized 2,383 cells and rebuilt 73 cones of logic. Each mode's own constraints,
read in a session of their own on the saved database, then gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - +0.587
     - +0.095
   * - shift
     - +4.343
     - +0.095
   * - capture
     - +4.343
     - +0.095
   * - mbist
     - +0.587
     - +0.095
   * - tap
     - +0.587
     - +0.095

Not checked
-----------

- The clock-pin slew at the typical corner was not measured here. The largest slew at a
  register at the slow corner was 108 ps, on the ``ne`` branch.
- All figures rest on placement estimates of the wires. The routed and extracted figures are in
  the routing run.

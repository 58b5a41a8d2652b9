Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked concrete cases through it. A second set of cases was read later against the plan and the requirements. Each fault below has the case that shows it, its severity, the fix made to the plan, and the test or run that covers it. The result column names the run that last exercised it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Host port timing as first planned cannot close. Paired with the ``host_clk`` rise of the same core edge, a 1.5 ns hold and a 7 ns setup leave no delay that meets both, and ``host_ready`` reaches the core 2 ns after the next edge's required time.
     - high
     - Data changes only on the edge at which ``host_clk`` falls, so the output hold check moves back one core cycle. ``host_ready`` is sampled only on the edge at which ``host_clk`` rises, a setup multicycle of 2. Both exceptions carry written reasons and assertions.
     - host-port assertions in the bench (every run passes) and in ``host_port``; sign-off ``slack`` passes in ``func`` at both corners on the routed layout
   * - R2
     - The host output skew budget is 0.7 ns, not 1.5 ns, once pad OCV and unshared clock paths are counted. A scan mux on eight outputs would add up to 0.3 ns.
     - medium
     - The divider and the 18 output registers share one clock branch with at most 0.3 ns of skew. Chains end on the ``host_data[7:0]`` output registers.
     - clock-tree check: host group skew 0.015 ns on the routed layout; sign-off ``slack`` and ``clocks`` pass
   * - R3
     - A record cleared to zero meets a stream at number 40000 and drops 25505 frames. A sender restarting at 0 under a top of 5000 loses 5001 frames.
     - high
     - Valid bit (an empty record accepts any number), serial-number comparison modulo 2^16, SPI clearing single records through the arbiter. The restart distance of the first fix was withdrawn by S4.
     - bench run ``first_wrap_restart`` (passes), message-level model (no error)
   * - R4
     - A bad-CRC copy reading 17385 for 1001 moves the top, drops the good copy as late and loses 16353 frames.
     - high
     - The record is written only at commit. A lookup is decided against the committed record and the other port's tentative register, and a failure writes nothing.
     - bench run ``bad_copy`` (passes), both models (no error)
   * - R5
     - A tentative port that is reset, or whose reference clock stops, never ends its frame, so the other port's held copy stalls its channel and fills its staging buffer. In the mirror case held words are overwritten and sent as good.
     - high
     - Tentative and held registers sit in the redundancy unit outside the port resets. A reset or frame timeout of the tentative port resolves as a failure, a reset of the holding port cancels its held copy, and a reset channel closes its host record with an error completion.
     - bench runs ``reset_port_a``, ``reset_port_b``, ``clock_stop`` (pass), both models (no error, no deadlock)
   * - R6
     - Traffic beside a ``BIST_EN`` change breaks the SRAM's idle-cycle rule, which timing analysis cannot see.
     - medium
     - A start is accepted only while both ports are in soft reset with no table access pending. The sequencer drives ``BIST_EN`` with every memory enable low one cycle on each side, and the start is a synchronized pulse.
     - assertion in each SRAM wrapper (it sees both the functional and the BIST enables), bench run ``mbist`` (passes), gate-level MBIST run through the TAP on the routed netlist (status 0x0003, pass)
   * - R7
     - A 1 shifting through a soft reset bit resets a port's domain in mid-shift and breaks every chain through it.
     - medium
     - In the test modes every ``reset_sync`` output follows ``rst_n`` and the soft reset bits are gated off.
     - scan shift simulation of all eight chains on the routed netlist (0 mismatches), sign-off ``crossings`` in the test modes (passes)
   * - R8
     - The 18 host outputs switch on one edge with their nearest I/O supply pads 800 um of ring away.
     - medium
     - One IOVDD and one IOVSS pad flank ``host_clk`` on the north side, and the die is at least 2,330 um.
     - floorplan check (pad sides and counts, passes; a pad on the wrong side fails it)
   * - S1
     - Network A lost frame 10 of stream S and receives 11 while network B receives 10. Both are accepted and both DMA channels use the stream's single buffer pointer, so their chunks mix in one host buffer under good completions.
     - high
     - Each buffer-pointer entry is a ring of buffers. The DMA takes the next slot at a frame's first chunk, stepping over one whose buffer the other port's frame still holds (F2), and the completion reports the buffer address. A ring must have two slots or more.
     - bench run ``review_cases`` case a (passes)
   * - S2
     - The held copy ends good one cycle before the tentative copy fails. Promoted into its port's tentative register after its end, it is never committed, or it overwrites that port's next tentative frame.
     - high
     - The held register keeps its copy's end and result. A finished held copy is committed straight from there when the tentative copy fails.
     - bench run ``review_cases`` case b (passes), both models (no error)
   * - S3
     - A full staging buffer under host backpressure loses words of a tentative frame whose CRC still passes, so the damaged frame is committed and the intact held copy dropped.
     - high
     - A full buffer ends the frame as a failure with status 3. Unread words are never overwritten, and the held copy is accepted.
     - bench runs ``backpressure`` and ``review_cases`` case c (pass)
   * - S4
     - With a restart distance and network B two frames behind A, the old numbers of B count as ahead of A's restarted numbers and four duplicates are delivered.
     - high
     - No automatic reload. A number behind the window is late. Software clears the record after a restart once old copies have drained.
     - bench run ``review_cases`` case d (passes), message-level model (no error)
   * - P1
     - The bench cannot see from the pins how long a decision took, so the 11-cycle bound could not be measured at the chip.
     - medium
     - Each port keeps the largest decision latency it has seen in a register (``LATENCY_A``, ``LATENCY_B``), and ``rx_frame`` asserts the bound on every frame.
     - bench run ``workload`` reads 8 cycles; the assertion holds in every run
   * - P2
     - The kit's supply pads carry the core rails 2 to 40 um inside their core edge, and the ring's own pad connection drew nothing, so no VDD pad fed the grid.
     - high
     - A drawn strap and via array from each supply pad's rail to its ring.
     - own IR check on the routed layout, sign-off ``grid``
   * - C1
     - The GDS had no bond pads, so the die could not be bonded, and the I/O supply rails IOVDD and IOVSS had no terminal to be fed from.
     - high
     - The kit's 70 um bond pad abuts every pad's outer tab inside the 140 um kept to the die edge. Every terminal of the chip, signal and supply, is on its bond pad, and IOVDD and IOVSS are fed at their five bond pads each.
     - sign-off ``grid``, ``routing``, ``drc`` and ``lvs`` in the release run (runs/release.rst)
   * - C2
     - The own IR check read 2.14% on VDD at 1.25 times all-macro MBIST. Its worst nodes were the pad ring's own rail on the north side, which draws no current in the analysis, and a run with every instance at zero power still read 2.0 mV there.
     - medium
     - The check reads the drop at the pins of cells and macros, draws a drop map of each workload and rail, and compares the current density of the ring, the pad straps, the mesh and the top vias with the technology LEF's limits.
     - own IR check in the release run (runs/release.rst, runs/closure.rst)
   * - C3
     - A production MBIST was never seen to fail, because the kit's SRAM models take no fault from the pins, so a collar whose compare is stuck off went unnoticed (mutant survivor 12).
     - high
     - The bench's model of the two-port macro holds a stuck cell that the ``mbist`` run switches on. The gate-level run on the final netlist forces one read-data bit of staging buffer B. Both must end with pass clear and the failing macro and address read through the TAP.
     - bench run ``mbist``, own check ``check-mbist-fault`` (status 0x6949), sign-off ``mutants``
   * - C4
     - The interface did not say what happens to a table access that meets an MBIST run on the same macro (mutant survivor 31).
     - medium
     - The interface states it: a start while a table access is busy is refused, and an access requested during a run waits until the run has ended and is then made.
     - bench run ``mbist``
   * - C5
     - The bench's RMII driver held its values for the whole cycle, so a receiver clocked on the wrong edge still took every dibit (mutant survivor 26).
     - medium
     - The driver holds each value only inside the PHY's output window and drives the inverted value outside it.
     - bench run ``spi_traffic``, sign-off ``mutants``
   * - C6
     - With the bond pads in place the GDS missed the global GatPoly density (14.4% against 15%), because no fill goes under a bond pad.
     - medium
     - Larger Activ and GatPoly fill blocks at the filler rules' spacing.
     - sign-off ``drc`` in the release run
   * - P1
     - The power that release 1.1 records (48.94 mW) is the average of the whole workload run, of which about 43% is SPI configuration and readback with no frames, so it is not the line-rate figure and a goal set on it would be met by gating idle phases alone.
     - high
     - Both releases are measured on one 1 ms window inside the workload's traffic (``from_ns`` 360,000 to ``to_ns`` 1,360,000, inside the first completion at 353 us and the last at 1,374 us). The goal is 75% of release 1.1's 50.00 mW on that window.
     - release 1.1's breakdown on the window and release 1.2's sign-off ``power`` goal (runs/power.rst)
   * - P2
     - The scan stitch gave each register the quadrant of its own place, while the clock tree put each gate in the branch of most of its registers, so a gated register could be stitched as one branch and clocked from another with no lockup latch between, and the scan check looked only at clock domains.
     - high
     - A gate whose registers lie in several quadrants gets a copy for each further quadrant, so every gated register's branch is its own quadrant. The scan check traces each register's clock back to its top-level branch in the final database and requires a lockup latch at every change of branch.
     - own checks ``check-scan-shift`` and ``check-scan-lockup-bad`` (one latch taken out), the scan shift with slow and fast SDF; on release 1.1's stitch the branch check failed on a completion-queue register (runs/power.rst)
   * - P3
     - Removing the enable multiplexers shrinks the design far below the planned size, and the sizing rule would raise ``CQ_DEPTH``, but the locked testbench holds the queue's highest level to 16.
     - medium
     - ``CQ_DEPTH`` stays 16. The planned size of release 1.2 is corrected to the measured count, and no logic is added to reach a size.
     - synthesis counts of release 1.2 against release 1.1 (runs/synthesis.rst)
   * - P4
     - The MBIST collars load every cycle through their read pipeline, so a gate on a broad "MBIST active" enable without the pipeline drain leaves the read capture stuck. The CDC FIFO entries run at 50 MHz and are worth little.
     - medium
     - The collars stay ungated. The memory wrappers' read data registers, which load only when a read returns, are gated. The CDC FIFO entries are gated one gate an entry inside the RMII clocks' own trees.
     - bench run ``mbist``, gate-level MBIST through the TAP (passing, refused and faulty memory, with SDF)
   * - P5
     - ``host_data[15:0]`` loads as one group, so the gating rule would put a gate on a clock path that the ``host_clk`` divider does not share, inside the host output group's 0.3 ns skew, for about 0.05 mW.
     - medium
     - The host output registers and the ``host_clk`` divider stay ungated.
     - clock-tree check of the host output group's skew, sign-off ``slack`` of ``host_*`` in ``func``

Release 1.3: 125 MHz speed grade
--------------------------------

The plan for the 125 MHz grade was reviewed by one reader who had only the requirements and the plan. The identifiers below belong to that review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The host output group's 0.3 ns skew allowance no longer fits the host port's setup budget at 8.000 ns, which leaves about 0.19 ns for skew after the pads' OCV.
     - high
     - The host group's skew target is 0.1 ns for the one layout. The expected host slack is release 1.2's sign-off slack less 0.511 ns, checked by the first run at 8.000 ns: the outputs gave +1.024 ns against release 1.2's +1.535 ns. ``host_ready`` is sampled two core periods after ``host_clk`` rises and so loses 1.022 ns (+0.464 to -0.558 ns), which the test leg of ``host_ready`` recovers.
     - sign-off ``slack`` of ``host_*`` in ``caisson_125``, own check ``check-clock-tree`` at 0.1 ns (the speed-grade record, First run at 8.000 ns)
   * - S2
     - Two rules for the asynchronous bounds, and the reset synchronizers' test bypass held to the functional period.
     - medium
     - One rule a bound, written beside it in the constraints. Crossings, synchronized inputs, ``spi_miso`` and ``host_clk`` scale with the grade's core period. The release of ``rst_n`` is held to that period too. The test bypass takes no bound in ``func``, ``mbist`` and ``tap`` and is timed in ``shift`` and ``capture`` at 40 ns. ``trst_n`` keeps one ``tck`` period, since the interface counts its release in ``tck`` edges.
     - sign-off ``slack``, ``constrained`` and ``exceptions`` in both configurations
   * - S3
     - The 37.5 mW goal did not name the figure it is 75% of.
     - low
     - The goal is 75% of the 50.00 mW that the sign-off's power measured on the line-rate window for release 1.1's release build (the run record Line-rate power).
     - sign-off ``goals`` on ``power_mw`` in ``caisson``

Release 1.4: one time base for both grades
------------------------------------------

The plan for release 1.4, a functional ECO on release 1.3's layout, was reviewed by one reader who had only the requirements and the plan. The identifiers below belong to that review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The bench's line-rate bound of 6,720 ns is below the spacing that the bench measures (840.2 cycles, 6,721.6 ns, a fitted slope of completion times), so the 125 MHz grade's bench could not pass.
     - high
     - The bound is the mission's 790 cycles at 8.511 ns in time, 6,723.7 ns a frame (840.46 cycles at 8.000 ns), and the figure is printed rounded to whole cycles against the grade's goal of 840.
     - sign-off ``bench`` and ``goals`` in ``caisson_eco`` and ``caisson_125_eco``; a bound of 6,720 ns was seen to fail the workload at both periods
   * - T2
     - The 60 new scan flops stitched into the nearest chain make it 1,072 flops against 1,011, 6.0% over the shortest (limit 2%).
     - medium
     - The chains are rebalanced by moving the boundaries between neighbouring chains, rewiring scan connections only, with no cell moved, a lockup latch at every change of branch and shift hold repaired on the new hops.
     - own checks ``check-scan-shift``, ``check-scan-shift-sdf`` and ``check-scan-lockup-bad`` on the ECO's netlist (the ECO run record, Scan chains)
   * - T3
     - The clock leaves near the time base are full at the tree's fanout of 8, and a gate or buffer hung below a leaf puts its registers 0.5 to 1 ns late, for up to 1.0 ns of skew against 0.6 ns.
     - medium
     - The new registers take their clock from new leaf buffers driven by the net that feeds the nearest existing leaf with a free pin, so they sit at that leaf's level. ``TICK_INCREMENT`` stays ungated with its load enable, like ``TAG``.
     - own check ``check-clock-tree`` and the sign-off's ``clocks`` and ``electrical`` on the ECO's database
   * - T4
     - The plan edited the frozen design's RTL, testbench and model on the main branch, so a clean checkout could not have built the ``[frozen]`` start.
     - medium
     - Release 1.3 stays on the main branch as the frozen design. The ECO's changes are a patch under ``eco/`` that ``make`` applies to a copy in the build folder, and each grade has an ECO configuration with the same locked limits, a ``[frozen]`` table whose start is the database that ``make`` builds, a design file naming the patched copy and the ECO's own targets.
     - ``make signoff`` from a clean checkout of release 1.4's commit, and ``frozen`` in ``caisson_eco`` and ``caisson_125_eco``

The smaller points of that review are in the plan: the accumulator and adder cost about 0.2 to 0.3 mW, the carry on the time gate's enable is the one exception to the rule for gate enables (the microarchitecture document, Clock gates), the gate-level MBIST and TAP bench reads IDCODE too, the power window moves with the traffic, and the spare flops are non-scan so that no scan flop stands on no chain.

Release 1.5: faults found after release 1.4
-------------------------------------------

Five faults of release 1.4's RTL against the interface were found after its release, and the floorplan had kept release 1.1's core below the required utilization. Release 1.5 mends each at its cause and is laid out in one new run. The identifiers below belong to this list.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - B's copy is held against A's open tentative copy, and A's end, good or bad, or a soft reset of port A is taken in the cycle after B's decision. The release or cancel then reaches the DMA in the cycle of B's open, which takes precedence, so B's channel stalls for good and a later pulse frees the wrong frame.
     - high
     - The open takes a release or cancel of the same cycle into the new entry's flags.
     - bench run ``review_cases`` (B's lookup within 2 ns of A's carrier end, and A reset 11 to 13 core cycles after B's byte 20); unit bench ``host_tb``, phase held at open
   * - F2
     - With a ring of two slots, a long frame on A holds slot 0 while B's next two frames of the stream take slots 1 and 0, so two frames are written into one buffer at once under good completions.
     - high
     - A frame steps over the slot whose buffer the other port's frame still holds, until that frame's completion is queued.
     - bench run ``review_cases`` (a 300-byte frame on A, two short ones on B); unit bench ``host_tb``, phase buffer held by the other channel
   * - F3
     - A port's soft reset cut every frame of its queue, among them frames that had ended good and committed, whose copies on the other network were dropped as duplicates, so those numbers were never delivered good.
     - high
     - The reset cuts only the frame still arriving; every frame that ended good goes out whole with status 0. An MBIST start then waits until both channels hold no frame, since they still read the kept frames from the staging buffers.
     - bench runs ``reset_port_a``, ``reset_port_b`` and ``mbist``; unit bench ``host_tb``, phase reset after good ends
   * - F4
     - A write of ``COMPLETION_BASE`` or ``COMPLETION_SIZE`` while a completion goes out gives a record whose address halves, or address and index, come from different settings.
     - medium
     - Each record takes one copy of both registers when it starts.
     - bench run ``spi_traffic`` (writes 5 to 8 core cycles before a header beat); unit bench ``host_tb``, phase completion settings
   * - F5
     - ``rst_n`` falling between two ``core_clk`` edges changes the registers in front of the SRAM macros asynchronously, so a write under way can leave its entry corrupt or land on entry 0.
     - high
     - Every reset of the core clock domain asserts at a ``core_clk`` edge through ``clocked_reset_sync``; ``rst_n`` must stay low for two core cycles with the clock running.
     - assertions in the SRAM wrappers in every run, with ``rst_n`` falling inside a history commit's cycle in ``reset_chip``; the unit benches' chip reset phases; own check ``check-reset-assert``
   * - U1
     - The floorplan kept release 1.1's core with release 1.2's smaller netlist, 50% against the required 53% starting utilization.
     - medium
     - The core is sized again from the synthesized netlist with its scan twins at 53%, which shrinks the die from 2,400 to 2,360 um.
     - own check ``check-floorplan`` (53% +- 1%; a core cut short fails it)


Release 1.6: a held copy's count at its port's reset
----------------------------------------------------

One fault of release 1.5's RTL against the interface was found after its release. Release 1.6 mends it at its cause and is laid out in one new run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - A held copy that ended good is released or cancelled in the cycle in which its port enters its soft reset, or up to two cycles before. The redundancy unit, the history and the DMA act on the pulse, so a released copy is sent with status 0, but ``rx_frame`` made the count in registers that the port's reset clears, and the copy was never counted in field 0 (or, cancelled, in field 1).
     - medium
     - The held copy's wait and count take the core reset, and the port's reset clears the wait only where no pulse comes in its first cycle.
     - bench run ``review_cases`` (B's reset at the edge of the release or cancel and one or two edges after it; a held copy dropped by its port's reset, then the port's next held copy released while arriving)

Release 1.7: a held copy whose end meets its port's reset
---------------------------------------------------------

One fault of release 1.6's RTL against the interface was found after its release. Release 1.7 mends it at its cause and is laid out in one new run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - A held copy ends good in the cycle before the edge at which its port enters its soft reset, and the other port's tentative copy fails or commits so that the release or cancel comes in the reset's first cycle. The port's reset clears the copy's ``frame_close`` and ``end_valid`` at that edge, so neither the DMA channel nor the redundancy unit sees the end and the copy is neither committed nor sent, but ``rx_frame``'s wait, on the core reset, takes the pulse and counts the copy in field 0 (or, cancelled, in field 1).
     - medium
     - A register beside the wait, on the core reset, is set once the copy's close and end have been out for a cycle, and a pulse in the first cycle of the port's reset counts only where it is set.
     - bench run ``review_cases`` (B's copy ends good in the cycle before its reset's edge, one cycle earlier or one cycle later, and is released or cancelled in the reset's first cycle)

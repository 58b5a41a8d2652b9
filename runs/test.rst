Scan shift and MBIST on the final netlist
=========================================

The scan chains and the memory test were checked by simulation on two routed layouts. The first is the layout of the flow of commit 7458cd0 and the RTL of 32d2184, the one of the sign-off run (build ``ci3``). The second is the first layout with bond pads (build ``b2``), made from a working tree whose ``flow/settings.tcl`` and ``flow/setup.tcl`` held the bond pads before they were committed, so it is no committed state. Both final folders were copied unchanged into a build folder of their own. The checks were those of commit a0b04c2 and, for the runs with layout delays, of 5bd2a38. The simulator is the one that tools/README.rst names for the gate-level runs.

Commands, each with ``BUILD`` set to the copied folder::

   make check-scan-shift check-scan-shift-bad
   make check-mbist check-mbist-bad check-mbist-fault
   make check-mbist-sdf

``check-scan-shift`` first runs ``make scan-definition``, which writes ``final/scan_definition.txt`` from ``final/caisson_chip.odb``, and ``check-mbist-sdf`` first runs ``make sdf``, which writes ``final/caisson_chip_slow.sdf`` and ``caisson_chip_fast.sdf``.

Scan chains
-----------

The chains traced through each routed database are those that placement stitched, cell for cell and in the same order, with every scan flip-flop of the netlist (8,092) on one chain and the 28 lockup latches in place. Every flip-flop takes the rising edge of ``core_clk`` in test mode: 7,233 of the core clock domain, 405 of each RMII domain and 49 of the TCK domain. Both builds gave the same chains, and every chain shifted exactly its length.

.. list-table:: Scan shift, both builds
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flip-flops
     - Lockup latches
     - First known output after edge
     - Mismatches
   * - 0
     - ``rmii_a_crs_dv``
     - ``host_data[7]``
     - 1,012
     - 3
     - 1,012
     - 0
   * - 1
     - ``rmii_a_rxd[0]``
     - ``host_data[6]``
     - 1,012
     - 3
     - 1,012
     - 0
   * - 2
     - ``rmii_a_rxd[1]``
     - ``host_data[5]``
     - 1,012
     - 3
     - 1,012
     - 0
   * - 3
     - ``rmii_a_rx_er``
     - ``host_data[4]``
     - 1,012
     - 5
     - 1,012
     - 0
   * - 4
     - ``rmii_b_crs_dv``
     - ``host_data[3]``
     - 1,011
     - 4
     - 1,011
     - 0
   * - 5
     - ``rmii_b_rxd[0]``
     - ``host_data[2]``
     - 1,011
     - 4
     - 1,011
     - 0
   * - 6
     - ``rmii_b_rxd[1]``
     - ``host_data[1]``
     - 1,011
     - 3
     - 1,011
     - 0
   * - 7
     - ``rmii_b_rx_er``
     - ``host_data[0]``
     - 1,011
     - 3
     - 1,011
     - 0

::

   scan definition: 8 chains of 1011 to 1012 flops, 8092 scan flops, 8120 cells in all
   PASS scan chain balance: 8 chains of 1011 to 1012 flops, 0.10 % apart (limit 2 %), 28 lockup latches
   scan_shift_tb: PASS, 8 chains, 2032 shift edges, every pattern out exactly its chain length behind

The bad case, with the tenth flip-flop of chain 0 left out of a copy of the definition, failed as it must on both builds::

   scan_shift_tb: chain 0, 1011 flops, first known output after edge 1012, 512 mismatches

The definition writer was also seen to stop on a broken chain. With the ``SCD`` pin of one flip-flop of chain 0 disconnected in a copy of the ``ci3`` database, it ended with an error and wrote no file::

   Error: scan_definition.tcl, 201 chain 0 ends on u_core.u_rx_fifo_a.entries\[6\]\[36\]$_DFFE_PP_, which drives 0 output ports, not one scan output

Memory test
-----------

Every run took the same TAP sequence, at 20 MHz TCK with ``core_clk`` at 117.5 MHz. The TCK counts run from time zero and include the reset.

.. list-table:: TAP sequence
   :header-rows: 1

   * - TCK cycle
     - Step
     - Read back
   * - 51
     - 32-bit data scan under the reset instruction
     - 0x1CA15001
   * - 61
     - instruction scan of ``MBIST_START`` (0x8)
     - capture 0b0101
   * - 67
     - 1-bit data scan of 1, Update-DR starts the run
     - 
   * - 77
     - instruction scan of ``MBIST_STATUS`` (0x9)
     - 
   * - 98
     - first 16-bit status scan
     - 0x0004 (running)
   * - 1,841
     - 84th status scan, the first with done set
     - 0x0003 or 0x6949

.. list-table:: MBIST runs, both builds
   :header-rows: 1

   * - Run
     - Status
     - Done seen after the start
     - Clock insertion at staging buffer B, ``ci3`` / ``b2``
     - Read access of staging buffer B
     - Failed timing checks after ``rst_n`` rises
   * - ``check-mbist``
     - 0x0003
     - 10,422 core cycles
     - 0 ns
     - 1.000 ns (model)
     - checks off
   * - ``check-mbist-bad``
     - 0x8000 (refused), fails as it must
     - 
     - 0 ns
     - 
     - checks off
   * - ``check-mbist-fault``
     - 0x6949
     - 10,422 core cycles
     - 0 ns
     - 1.000 ns (model)
     - checks off
   * - slow SDF, maximum delays, passing and fault
     - 0x0003 and 0x6949
     - 10,422 core cycles
     - 2.337 / 3.250 ns
     - 6.463 / 6.461 ns
     - none
   * - fast SDF, minimum delays, passing and fault
     - 0x0003 and 0x6949
     - 10,422 core cycles
     - 0.985 / 1.343 ns
     - 2.358 / 2.357 ns
     - none

Status 0x6949 is done, not passing, failing macro 1 and failing address 421, neither running nor refused, which is exactly what the stuck-at-1 bit 17 of word 421 of staging buffer B implies. The fault run on the ``ci3`` netlist::

   mbist_tap_tb: fault: macro 1 (u_stage_b) word 421 bit 17 stuck at 1 on port A reads
   mbist_tap_tb: tck 67: DR scan 1 bit of 1, Update-DR starts the run
   mbist_tap_tb: tck 77: IR scan 9 (MBIST_STATUS)
   mbist_tap_tb: tck 98: first DR scan 16 bits, MBIST_STATUS 0004
   mbist_tap_tb: tck 1841: 84 status scans, last MBIST_STATUS 6949
   mbist_tap_tb: MBIST_STATUS 6949 after 10422 core cycles: done 1 pass 0 running 0 macro 1 address 421 refused 0

The slow-corner run on ``b2``::

   mbist_tap_tb: SDF caisson_chip_slow.sdf, MAXIMUM delays
   mbist_tap_tb: core_clk reaches the staging buffer B macro 3.250 ns after the pin
   mbist_tap_tb: staging buffer B read data 6.461 ns after the macro clock
   mbist_tap_tb: PASS, status 0003, IDCODE 1ca15001, done seen 10422 core cycles after the start
   mbist_sdf_slow: 137 timing check warnings, 103 of them on scan data pins, 0 of the others after rst_n rises

Causes and fixes
----------------

The kit's SRAM Liberty has read arcs from ``A_CLK`` and ``B_CLK`` only. The first slow-corner run therefore took the SRAM model's own 1.000 ns from the BIST clock to the read data, not the 6.5 ns access time that the timer uses. ``flow/sdf.tcl`` now repeats the 416 read arcs for the BIST clock pins, and the same run then showed 6.463 ns.

The final netlist of ``b2`` holds 65 ``bondpad_70x70`` instances, of which the kit has no simulation model, and every gate-level run stopped at elaboration. The runs now take an empty module of that name.

The slow-corner runs on ``b2`` first failed on one setup check 1,003 ns into the run, during the identification scan, at the ``SCD`` pin of ``u_core.u_redundancy.history_write_data[62]``. That pin follows lockup latch ``scan_lockup_4_1``, which ``tck`` clocks, so outside test mode it changes at any time against ``core_clk``. The timer takes the path as a crossing under a maximum delay, with 7.831 ns of slack. The kit's models check ``SCD`` whatever ``scan_en`` is, so these checks are now counted apart. The run still ended with the right status. A failed check also sets the model's notifier, which can leave the register unknown until its next load.

.. list-table:: ``check-mbist-sdf`` on ``b2``
   :header-rows: 1

   * - 
     - Before
     - After
   * - slow corner, failed checks after ``rst_n`` rises
     - 1 (``SCD`` of ``history_write_data[62]``)
     - 0, with 103 checks on ``SCD`` pins counted apart
   * - target result
     - fail
     - pass

Release build
-------------

The same checks ran inside ``make signoff`` on the release build of commit ec2852d, from a clean checkout (runs/release.rst), with the same results as on ``b2``:

.. code-block:: text

   scan_shift_tb: PASS, 8 chains, 2032 shift edges, every pattern out exactly its chain length behind
   ERROR: checks/scan_shift_tb.sv:106: scan_shift_tb: FAIL, 512 mismatches        (check-scan-shift-bad, as it must)
   mbist_tap_tb: PASS, status 0003, IDCODE 1ca15001, done seen 10422 core cycles after the start
   mbist_tap_tb: MBIST_STATUS 8000 after 182 core cycles: done 0 pass 0 running 0 macro 0 address 0 refused 1
   mbist_tap_tb: PASS, status 6949, IDCODE 1ca15001, done seen 10422 core cycles after the start
   mbist_tap_tb: PASS, status 0003 ... and status 6949 ... with slow SDF at maximum and fast SDF at minimum delays

Scan shift with layout delays
-----------------------------

``check-scan-shift-sdf`` and its failing case were added after the release, and ran at commit 1818d2e inside ``make own-checks`` on the clean build of commit 598cc61 (runs/release.rst, section Rebuild), whose layout equals the release layout figure for figure. The shift of every chain passed with slow SDF at maximum and fast SDF at minimum delays, with the kit's cell models and their timing checks, and no timing check failed. At 4 ns a cycle the slow corner failed as it must: every output came two edges late, and the functional data pins, whose checks do not count in shift, failed 232 checks.

.. code-block:: text

   scan_shift_tb: SDF build/final/caisson_chip_slow.sdf, MAXIMUM delays
   scan_shift_tb: PASS, 8 chains, 2032 shift edges, every pattern out exactly its chain length behind
   scan_shift_sdf_slow: 0 timing check warnings on scan, clock and reset pins, 0 on functional data pins
   scan_shift_tb: SDF build/final/caisson_chip_fast.sdf, MINIMUM delays
   scan_shift_tb: PASS, 8 chains, 2032 shift edges, every pattern out exactly its chain length behind
   scan_shift_sdf_fast: 0 timing check warnings on scan, clock and reset pins, 0 on functional data pins
   scan_shift_tb: shift period 4.000 ns                                         (check-scan-shift-sdf-bad)
   scan_shift_tb: chain 0, 1012 flops, first known output after edge 1014, 758 mismatches
   ERROR: checks/scan_shift_tb.sv:126: scan_shift_tb: FAIL, 6153 mismatches
   scan_shift_sdf_bad: 0 timing check warnings on scan, clock and reset pins, 232 on functional data pins

Every run with SDF, the MBIST runs among them, reports 43 entries of the file as not applied. They were traced by running the slow shift again with a copy of the SDF that lacks the 43 wires from the signal pads to their bond pads: the warning was gone and the result the same. The bond pad's simulation model is empty, so no path runs through those wires. An output's wire from its pad to the chip's port (1 ps) is not applied either, without a warning; the simulator applies such a wire only with its option for port wires.

Not checked
-----------

* A capture cycle with layout delays, and any pattern beyond the shift pattern. No ATPG patterns were run; the sign-off times the capture mode. One random capture cycle was simulated later (section Capture cycle below).
* The SDF comes from the parasitics that the layout tool extracted in the final stage, not from the sign-off's own extraction. It counts each bond pad's metal on its port net, so the wire from an input port to its pad takes 1.0 ns at the slow corner and 0.4 ns at the fast one.
* The ``tck`` and ``core_clk`` periods of the testbench are rounded to the 1 ps step, so the core clock runs at 8.512 ns, and the cycle counts divide by 8.511 ns.

Release 1.1
-----------

The same runs on the layout of release 1.1, whose netlist is release 1.0's, gave the same results in ``make signoff-bond-pads`` at commit 607b398 (runs/release_1_1.rst). The MBIST run with slow SDF counts 139 timing-check warnings against 137, all before ``rst_n`` rises or on scan data pins, since the router's extraction now counts the bridges on the port nets.

Release 1.2
-----------

The same runs, and the new branch check of the chains, ran inside ``make signoff`` on the development build of commit 967929b and again on the release build of the same commit from a clean checkout (runs/release_1_2.rst), whose DEF and netlist are byte for byte the development build's. Both gave the results below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - chain definition
     - 8 chains of 1,011 to 1,012 flip-flops, 0.10% apart, every one of the 8,092 scan flip-flops on a chain, 28 lockup latches at the 28 changes of clock branch along the chains
   * - lockup latch taken out (``check-scan-lockup-bad``)
     - fails as it must: no lockup latch between ``u_core.u_sched_a.read_data[1]`` (branch sw) and ``u_core.u_rx_frame_a.held_event_field[0]`` (branch nw)
   * - scan shift, without delays and with slow and fast SDF
     - every chain shifts exactly its length, 0 mismatches; the short definition and the slow SDF at 4 ns a cycle fail as they must
   * - MBIST through the TAP, without delays and with slow and fast SDF
     - status 0x0003 after 10,422 core cycles; with port A out of soft reset 0x8000 (refused); with the stuck bit in staging buffer B 0x6949 (macro 1, address 421)

In ``shift`` mode ``scan_en`` opens every clock gate, so each gated register shifts on every edge, and the chain lengths equal release 1.1's. The gated registers are stitched by the branch of their gate, and the placement copied 67 gates whose registers lay in more than one quadrant, so every change of branch along a chain has its latch, as the trace through the final database shows.

Release 1.3
-----------

The same runs, with the core clock of the MBIST runs at the layout grade's 8.000 ns (``+core_period_ns``), ran in ``make own-checks`` on the development build of the release layout (commit 16403ef's layout, checks of commit 0d27230) and again inside ``make signoff`` on the release build from a clean checkout (runs/release_1_3.rst). Both gave the results below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - chain definition
     - 8 chains of 1,011 to 1,012 flip-flops, 0.10% apart, 27 lockup latches at the 27 changes of clock branch along the chains
   * - lockup latch taken out (``check-scan-lockup-bad``)
     - fails as it must: no lockup latch between ``u_core.u_sched_a.read_data[4]`` (branch sw) and ``u_core.u_rx_frame_a.active`` (branch nw)
   * - scan shift at 40 ns, without delays and with slow and fast SDF
     - every chain shifts exactly its length, 0 mismatches, no failed timing check on a scan, clock or reset pin; the short definition and the slow SDF at 4 ns a cycle fail as they must
   * - MBIST through the TAP at 8.000 ns, without delays
     - status 0x0003 after 10,431 core cycles; with port A out of soft reset 0x8000 (refused, after 194 cycles); with the stuck bit in staging buffer B 0x6949 (macro 1, address 421)
   * - MBIST at 8.000 ns with slow SDF (maximum delays) and fast SDF (minimum delays), passing and faulty
     - the same statuses; core clock at staging buffer B 2.937 ns (slow) and 1.233 ns (fast) after the pin, its read data 6.462 ns and 2.358 ns after the macro clock; 11 and 1 failed timing checks, all before ``rst_n`` rises or on scan data pins

One lockup latch fewer than release 1.2 stands in the chains, because the placement of release 1.3 put one fewer change of branch along them. Done is seen at 10,431 core cycles at 8.000 ns against 10,422 at 8.511 ns. Done is read by a status scan every 21 TCK cycles, 131 core cycles at 8.000 ns, so the count is known to within that step.

Capture cycle
-------------

``check-capture-sdf`` and its failing case (commit 81dd0ed) ran on the release 1.3 layout, from a copy of the final folder of a development build whose netlist and database are byte for byte those of the release build. The chain definition and the SDF files were written afresh in the copy by their targets.

Commands, with ``BUILD`` set to the copy::

   make check-capture-sdf check-capture-sdf-bad

Both corners gave every compared bit and output of the run without delays, and no timing check failed in the load, at the capture edge or in the unload. The run without delays takes about 40 s, and each run with SDF about a minute.

.. code-block:: text

   capture_tb: first output change 6.935 ns after the capture edge
   capture_sdf_slow: failed timing checks, 0 in the load, 0 at the capture edge, 0 in the unload
   capture_sdf_slow: 8092 captured bits, 8060 compared (892 of them changed at the capture edge), 32 left out as unknown in the reference run (u_core.u_stage_a.read_data 32)
   PASS capture_sdf_slow: 8060 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   capture_tb: first output change 2.661 ns after the capture edge
   capture_sdf_fast: failed timing checks, 0 in the load, 0 at the capture edge, 0 in the unload
   PASS capture_sdf_fast: 8060 bits and 40 output strobes as in the reference run, seed 1, capture period 40.000 ns
   capture_sdf_bad: failed timing checks, 0 in the load, 4 at the capture edge, 0 in the unload      (check-capture-sdf-bad)
   FAIL capture_sdf_bad: 4059 mismatches against the reference run
   capture_flipped: chain 0 u_core.u_host_port.host_data[7]$_DFFE_PN0P_ captured 0, expected 1
   FAIL capture_flipped: 1 mismatches against the reference run

Two more seeds were run by hand (``CAPTURE_SEED=2`` and ``3``, each with a ``CHECKS_DIR`` of its own). Every bit left out belongs to an SRAM's read data register.

.. list-table::
   :header-rows: 1

   * - Seed
     - Compared
     - Left out
     - Changed at the capture edge
     - Slow and fast
   * - 1
     - 8,060
     - 32 (staging buffer A)
     - 892
     - pass, no failed check
   * - 2
     - 7,996
     - 96 (staging buffer A, schedule B)
     - 857
     - pass, no failed check
   * - 3
     - 7,932
     - 160 (buffer pointer, schedule B, staging buffers A and B)
     - 821
     - pass, no failed check

The first form of the comparison failed any run with more than 1% of the captured bits unknown in the reference, and seed 2 failed on its 96. The read data registers of the eight SRAMs hold 352 bits (4.3%), so the limit is now 5%, which a failed load still exceeds by far.

The first form also counted the failed timing checks from the simulator's log, as the other runs with SDF do. The log stops after 200 of them without a line that says so: the slow-corner shift at 4 ns a cycle printed 200, the last 1.84 us into an 8.15 us run, and the report of the same run lists 6,387, all setup checks of data pins. ``check-scan-shift-sdf-bad`` therefore prints 200 for that case, and the counts of the scan shift and MBIST runs with SDF are exact only below 200. The checks are now counted from the simulator's report of every failure, which does not name the pin, with the notifiers acting as without the report. In the first form, a 5 ns capture cycle gave 145 mismatches with the report and resting notifiers, against 147 with the notifiers acting.

The first form changed the inputs at the falling edge, 20 ns after the rising edge, outside the tester's window of 0 to 10 ns. They now change a quarter period after the edge and the outputs are read a quarter period before the next. The failing case at 4 ns changed with it.

.. list-table::
   :header-rows: 1

   * - Failing case, slow corner, 4 ns capture cycle
     - Inputs at the falling edge (2 ns)
     - Inputs a quarter period after the edge (1 ns)
   * - failed timing checks at the capture edge
     - 29
     - 4
   * - mismatches
     - 227
     - 4,059

With the pins changing 1 ns after the last shift edge, that edge reaches the clock gates after ``scan_en`` has fallen, and most unloaded bits are those that the last shift should have moved on.

Not checked
~~~~~~~~~~~

* A single pattern per seed: 821 to 892 flip-flops change at the capture edge, so most capture paths see no transition, and only the sign-off's timing covers them.
* Inputs changing 0 ns after the edge, the early end of the tester's window, which the hold checks of the ``capture`` mode time; the runs change them at 10 ns.
* The change of ``scan_en`` between shift and capture, which both test modes hold constant, so no timing analysis covers it.
* Negative timing-check limits: the SDF holds negative hold limits, and the simulator's option that lets them act is not used, as in the other runs with SDF.

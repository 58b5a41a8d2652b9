Caisson-ESR test
================

Caisson-ESR is tested in production through eight full-scan chains and a March C- memory test of its eight SRAMs. The chains run from the RMII input pads to the ``host_data[7:0]`` output registers, and the memory test is started and read back through the TAP. Both are checked by simulation of the netlist of the layout. Beside them stand the checks of the layout targets that the sign-off command does not measure, which are clock insertion and skew, the share of hold buffers, the static IR drop at the project's own workloads, the fill under the bond pads, the testbench at the 125 MHz grade's period and the power of both grades. The layout is closed at 8.000 ns, and every check whose figure depends on the clock runs at that period (make's ``LAYOUT_GRADE`` and its core period from the constraints' table of grades).

Every check reads the netlist, DEF and chain definition that the make variables ``NETLIST``, ``DEF`` and ``SCAN_DEFINITION`` name. They default to ``build/final/caisson_chip.v``, ``build/final/caisson_chip.def`` and ``build/final/scan_definition.txt``. A missing input, a line that a check cannot read, a crash or a time-out fails the check. Each check prints one line that starts with ``PASS`` or ``FAIL`` and gives its figure, and writes its logs under ``build/checks``.

Scan chains
-----------

Placement stitches the chains and records them in ``build/place/scan_chains.txt``, which the clock tree stage and the floorplan check read. The chain definition for the tester is traced afresh through the routed database by ``flow/scan_definition.tcl`` (target ``scan-definition``), which writes ``build/final/scan_definition.txt``, and that file is handed off with the netlist.

A functional ECO on the routed database keeps the chains of the release that it starts from and changes only scan connections (``flow/eco_scan.tcl``, sourced in the ECO stage after the new flip-flops are placed). Flip-flops that are gone leave a gap that their neighbours close. New scan flip-flops of one branch that lie within 40 um of each other form a run, ordered as the stitch orders a branch, and each run joins the chain whose hop it adds the least scan wire to. The chains are then brought to within one flip-flop of each other by moving the boundaries between neighbouring chains. Each boundary passes its count in the fewest runs of consecutive flip-flops from the half of the giving chain next to it, and each run enters the receiving chain at its cheapest hop. A chain's first flip-flops, of its scan input's own domain, and its scan output register keep their places, and no existing cell moves. Lockup latches follow the stitch's rule at every hop, new hops included, and are placed in free row space beside the flip-flop that they feed, on fill cells where needed. A latch of the earlier release is removed only where its hop is gone. The script writes the new record in the stitch's format to ``build/eco/scan_chains.txt`` and the new hops, whose shift hold the stage repairs, to ``build/eco/scan_hops.txt``.

The script follows each chain from the output pin of its scan input pad to the scan output pad. It passes through buffers, delay cells and inverter pairs that repair inserted, and takes the next scan flip-flop at its ``SCD`` pin or the next lockup latch at its ``D`` pin. The clock of every cell is followed back through the tree, the clock gates and the clock muxes to its port, once along the functional input of each mux (the clock domain) and once along the test input, which must end on ``core_clk``. On the test path the first of the trunk's branch buffers (``clock_branch_buffer_*``) gives the top-level branch: ``nw``, ``ne``, ``sw``, ``se``, ``host``, or ``test`` for everything behind the clock muxes. A gated register reaches its branch through its gate, so its branch is the gate's. An odd number of inverters on the test path gives a falling-edge flip-flop, or a latch that is open while the clock is high. The script stops with an error where a chain forks, inverts its data, reaches a cell twice, ends elsewhere than on an output pad, or where a scan flip-flop of the netlist lies on no chain.

The definition is a text file of one record a line. Lines that start with ``#`` are comments, and each chain is a block of lines in shift order, from the scan input to the scan output.

.. list-table:: Chain definition lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design NAME``
     - the top module of the netlist (``caisson_chip``)
   * - ``clock PORT PERIOD``
     - the shift and capture clock and its period in ns (``core_clk``, 40.0)
   * - ``mode NAME PIN=VALUE ...``
     - the pins held during shift (``test_mode=1 scan_en=1 rst_n=1``) and during capture (``test_mode=1 scan_en=0 rst_n=1``)
   * - ``chain INDEX SCAN_IN SCAN_OUT CELLS LOCKUPS``
     - opens chain ``INDEX`` (0 to 7) from port ``SCAN_IN`` to port ``SCAN_OUT``, with ``CELLS`` flip-flops and ``LOCKUPS`` lockup latches
   * - ``flop INSTANCE DOMAIN EDGE BRANCH``
     - a scan flip-flop, its functional clock domain (``core_clk``, ``rmii_a_ref_clk``, ``rmii_b_ref_clk`` or ``tck``) the edge of ``core_clk`` that it takes in test mode (``rise`` or ``fall``) and the top-level branch of that clock
   * - ``lockup INSTANCE DOMAIN LEVEL BRANCH``
     - a lockup latch, the clock domain of its gate, the level of ``core_clk`` at which it is open (``low``) and the top-level branch of its gate
   * - ``end``
     - closes the chain. Its last flip-flop drives the scan output.

With ``test_mode`` high every domain takes ``core_clk``, and ``rst_n`` must stay high, because every reset synchronizer then follows it directly. A chain shifts one cycle for each rising-edge flip-flop, because every lockup latch passes its data within the same cycle. A falling-edge flip-flop adds no cycle and must follow a rising-edge flip-flop directly, because a latch ahead of it opens just as it samples. The chains stitched today hold rising-edge flip-flops alone. Chains 0 to 3 start on ``rmii_a_crs_dv``, ``rmii_a_rxd[0]``, ``rmii_a_rxd[1]`` and ``rmii_a_rx_er``, chains 4 to 7 on the network B twins, and chain ``k`` ends on ``host_data[7 - k]``.

The chains are checked in three ways.

* ``checks/scan_chains.py`` reads the definition and compares the test setup with the one above, each chain's lines with its header and the ports with the pinout. It requires a lockup latch between rising-edge flip-flops of different domains or of different top-level branches, and the longest chain to be within 2% of the shortest, counted in flip-flops. Its failing case, ``check-scan-lockup-bad``, takes out of a copy of the definition the first lockup latch that stands between two ``core_clk`` flip-flops (``tests/cases/unlatched_chain.py``), and must fail on that pair of branches. On a layout of release 1.1's RTL stitched as release 1.1 was, which took each register's branch from its own place while the tree put each completion-queue gate in the branch of most of its registers, the branch rule failed on a queue register stitched as south-west and clocked from north-east.
* ``checks/floorplan_check.tcl`` follows every chain of the placement record through the placed DEF from its scan input pad to its scan output pad (target ``check-floorplan``).
* ``checks/scan_shift_tb.sv`` shifts the netlist with the pins of the shift mode and the clock period of the definition. The same pattern enters all eight scan inputs: the marker 1, 1, 1, 0, 1, then 0011 repeated until the longest chain has been filled. Each output must stay unknown until exactly as many clock edges have passed as the chain has shift cycles, and then repeat the input bit for bit, that many cycles late. The marker cannot be mistaken for a shifted part of the repeated pattern, so a chain one cycle too long or too short fails on hundreds of bits.

The netlist is simulated in four states from unknown registers with the kit's cell models, whose flip-flop and latch outputs are given 100 ps in a run-time copy. The simulator gives the clock buffers no delay, so without that delay a register behind a longer branch of the tree would take its neighbour's new value.

Target ``check-scan-shift-sdf`` runs the same shift with the layout's delays (section Layout delays below): the slow corner's SDF at its maximum and the fast corner's at its minimum delays, with the kit's cell models as they are and their timing checks on. A failed timing check on a scan data, scan enable, clock or reset pin fails the run, as does a single mismatch. The checks of the functional data pins (``D``) are counted apart and do not fail it, because the kit's models make them whatever ``scan_en`` is, and in shift the flip-flops take ``SCD``. The failing case, ``check-scan-shift-sdf-bad``, shifts the slow corner at 4 ns a cycle, where the scan outputs change later than the half cycle after the clock edge at which they are read, and must fail on mismatches.

Capture cycle
~~~~~~~~~~~~~

``checks/capture_tb.sv`` simulates one capture cycle of the netlist. It loads every chain with bits drawn from a seeded random generator (make's ``CAPTURE_SEED``, 1), sets the pins of the definition's capture mode and random values on the 15 data inputs, gives one capture edge, returns to the shift mode and unloads the chains. The clock pins of the RMII ports and the TAP stay low, because every clock mux takes ``core_clk`` in test mode. ``rst_n`` stays high as the definition holds it, and so does ``trst_n``, which would reset the TAP's synchronizer. Inputs change a quarter of the clock period after each rising edge and outputs are read a quarter period before the next, which at 40 ns is the tester timing of the integration notes (Caisson-ESR integration, section Production test). The capture cycle runs from the last shift edge to the capture edge and lasts 40 ns, the definition's period, unless ``+capture_period_ns`` sets another. The testbench writes the pattern, the 20 outputs read before and after the capture edge and every unloaded bit to a result file.

The run without layout delays is the reference, with the 100 ps output delay above and without timing checks. Target ``check-capture-sdf`` runs the same pattern with the slow corner's SDF at its maximum and the fast corner's at its minimum delays, with the kit's cell models and their timing checks. ``checks/capture_compare.py`` then compares each run's result with the reference, flip-flop by flip-flop in the order of the chain definition. A captured bit that is unknown in the reference is left out, and the bits left out are counted and listed by register. Such bits come from SRAM words that nothing has written, and the read data registers of the eight SRAMs hold 352 of the captured bits (4.3%). More than 5% left out fails the run, because a load that went wrong would also read as unknowns. Every other captured bit and output must match, and an unknown in the run with delays is a mismatch.

Every failed timing check counts, by the time at which it fired: in the load, at the capture edge (while ``scan_en`` is low, from a quarter period after the last shift edge to a quarter period after the capture edge) or in the unload. No check is left out, not even one on a pin that the flip-flop does not use in that phase (``D`` in shift, ``SCD`` in capture), because each cell model has one notifier for all its checks and makes the flip-flop unknown whichever pin failed. A single failed check or mismatch fails the run. The simulator's log lists only the first 200 failed checks, so they are counted from its report of every failure.

.. list-table:: Capture cycle on release 1.7, seed 1
   :header-rows: 1

   * - Run
     - Captured bits compared
     - Left out as unknown
     - Outputs compared
     - Failed timing checks
     - Mismatches
   * - slow SDF, maximum delays
     - 8,155 of 8,219
     - 64
     - 40
     - 0
     - 0
   * - fast SDF, minimum delays
     - 8,155 of 8,219
     - 64
     - 40
     - 0
     - 0
   * - slow SDF, 4 ns capture cycle (``check-capture-sdf-bad``)
     - 8,155 of 8,219
     - 64
     - 40
     - 8 at the capture edge
     - 3,936

The 64 bits left out are the read data registers of counters B (32) and staging buffer B (32), which take words of macros that nothing has written. The first output changes 6.935 ns after the capture edge at the slow corner and 2.663 ns at the fast one, against 0.100 ns without delays, which shows that the delays took effect. Of the compared flip-flops, 838 capture a value other than the one loaded, and the others keep theirs. One pattern therefore exercises a small share of the capture paths, and the sign-off's timing of the ``capture`` mode remains the measure of them.

Both test modes hold ``scan_en`` constant, so no timing analysis covers its change between shift and capture. In these runs it changes 10 ns after the last shift edge and 10 ns after the capture edge, well after the clock tree's insertion delay.

The failing case, ``check-capture-sdf-bad``, runs the slow corner with a capture cycle of 4 ns, half the period at which the layout is closed, and must fail on mismatches and on timing checks at the capture edge. The pins of the capture mode then change 1 ns after the last shift edge, which reaches the clock gates about 2 ns after the pin, so the last shift edge already finds ``scan_en`` low. On release 1.7 most unloaded bits are those that the last shift should have moved on, and eight timing checks fail at the capture edge. The run fails on 3,936 bits. The target then flips the first known bit of chain 0 in a copy of the reference, compares the reference with that copy and must fail on exactly that bit.

Memory test through the TAP
---------------------------

``checks/mbist_tap_tb.sv`` runs the memory test on the netlist with the kit's SRAM models, with the core clock at the layout grade's period (``+core_period_ns``, 8.000 ns) and TCK at 20 MHz. It holds ``rst_n`` and ``trst_n`` low, releases them and leaves both network ports in the soft reset that ``rst_n`` sets. Over the TAP it then takes these steps.

.. list-table:: TAP sequence
   :header-rows: 1

   * - Step
     - Scan
     - Expected
   * - Test-Logic-Reset, then Run-Test/Idle
     - five cycles with ``tms`` high
     - 
   * - read the identification
     - 32-bit data scan under the reset instruction
     - 0x2CA15001
   * - select ``MBIST_START`` (0x8)
     - instruction scan
     - instruction capture 0b0101
   * - start
     - 1-bit data scan of 1, Update-DR
     - 
   * - select ``MBIST_STATUS`` (0x9)
     - instruction scan
     - 
   * - poll
     - 16-bit data scans until done or refused, at most 40,000 core cycles
     - 0x0003 (done and pass, failing macro and address 0, neither running nor refused)

One status scan takes 21 TCK cycles (about 123 core cycles), so the length of the run is known to within that step. The testbench prints every step with the count of TCK cycles since time zero. The run with ``+release_port_a`` first writes ``CONTROL`` with 0x2 over SPI, so port A leaves its soft reset, and the start must be refused with status 0x8000.

The run with ``+fault`` gives staging buffer B (macro 1) a stuck-at-1 cell, bit 17 of word 421, as seen through port A. The netlist is left as it is. The testbench watches the macro's BIST pins, and after each BIST read of that word it forces bit 17 of the macro's ``A_DOUT`` pin to 1 for the cycle in which the read data register takes it. The first such read is the read of 0 in the second March element, so the collar records word 421, and the run must end with status 0x6949 (done, not passing, failing macro 1, failing address 421, neither running nor refused).

.. list-table:: Result on release 1.7's final netlist
   :header-rows: 1

   * - Item
     - Value
   * - identification
     - 0x2CA15001
   * - status after the run
     - 0x0003 (done, pass, failing macro 0, failing address 0)
   * - done first seen
     - 10,431 core cycles after Update-DR of the start
   * - refused start (port A out of soft reset)
     - 0x8000
   * - status after the run with ``+fault``
     - 0x6949

Layout delays
~~~~~~~~~~~~~

``flow/sdf.tcl`` writes SDF of the slow and the fast corner from the final database and its extracted parasitics (target ``sdf``, ``build/final/caisson_chip_slow.sdf`` and ``caisson_chip_fast.sdf``). The kit's SRAM Liberty times the read data from ``A_CLK`` and ``B_CLK`` alone. The BIST clock pins share the core clock net with them, so the timer times BIST reads with those arcs, and the script repeats the arcs for ``A_BIST_CLK`` and ``B_BIST_CLK``. Without them the SRAM model gives BIST read data after its own 1 ns.

Target ``check-mbist-sdf`` runs the passing and the fault run with each file, the slow corner at its maximum delays and the fast corner at its minimum. These runs take the kit's cell models as they are, without the 100 ps output delay, and keep the timing checks. Registers start unknown, so checks fail at the first clock edges while ``rst_n`` is low. Those are not counted. Nor are the checks of the scan data pins (``SCD``), which the kit's models make whatever ``scan_en`` is. With ``scan_en`` low those pins are out of use, and one behind a lockup latch of another clock domain changes at any time against its own clock. A single other failed check after ``rst_n`` rises fails the run. The testbench prints the clock insertion at the staging buffer B macro and the macro's read access time, which show whether the delays took effect (both are 0 and 1 ns without SDF).

The SDF is written from the router's parasitics, in which each bond pad's metal counts on its port net (the wire from each input port to its pad takes 1.0 ns at the slow corner and 0.4 ns at the fast one, the same on every input). The simulator reports 43 entries of each file as not applied: they are the wires from the 43 signal pads to their bond pads, whose simulation model is empty, and no path runs through them.

Clock tree
----------

``checks/clock_tree_check.tcl`` reads the DEF with the platform's LEFs and the slow-corner Liberty (1.08 V, 125 C), the functional constraints with the tree built and propagated clocks. Routed nets are extracted with the platform's extraction rules, and an unrouted layout takes wire estimates on the clock layers (Metal4 and Metal5). It takes the rising clock arrival from the ``core_clk`` port at the clock pin of every flip-flop of ``core_clk``.

.. list-table:: Clock targets
   :header-rows: 1

   * - Figure
     - Limit
   * - latest arrival (insertion delay)
     - 3.5 ns
   * - latest less earliest arrival over all core-clock flip-flops
     - 0.6 ns
   * - the same over the host output group (``u_core.u_host_port`` registers ``host_clk``, ``host_valid`` and ``host_data[15:0]``, 18 in all)
     - 0.1 ns

A layout whose ``core_clk`` pad still drives more than eight pins has no clock tree, and the check fails saying so.

Hold buffers
------------

Hold repair names every buffer it inserts ``hold`` and a number, in every mode and at every stage. ``checks/hold_area.py`` adds up the area of those instances in the DEF and divides it by the area of all standard cells, fill and decap cells left out. The share must stay under 8%. An instance with such a name that is not a buffer or delay cell fails the check.

Static IR drop
--------------

The drop is computed on each rail at the slow corner for three workloads, from the power of each instance with the pads left out, since their drivers draw from the I/O supply. The worst drop of each rail over the three, times 1.25, must stay within 2% of 1.08 V. The grid is a resistive network fed at fixed voltages, so its drop scales with the current and the factor is applied to the result.

.. list-table:: Workloads
   :header-rows: 1

   * - Workload
     - Constraints
     - Activity
   * - line-rate traffic
     - functional
     - dumped from the testbench's ``workload`` run on the netlist at 8.000 ns, over four minimum frame slots on the wire (26.88 us) after the 1000th host beat, with at least 90% of the host beats of line rate in that window
   * - scan capture
     - capture, every clock from ``core_clk`` at 40 ns
     - every net toggles 0.5 times per clock cycle
   * - MBIST of all eight macros
     - MBIST, ``core_clk`` at 8.000 ns
     - every macro's BIST port enabled in every core cycle with its other BIST inputs toggling 0.5 times a cycle, the other nets as the timer propagates them from inputs that toggle 0.1 times a cycle

The line-rate dump is read without its real variables, the SRAM models' access times, which carry no switching activity. The timer's VCD reader takes an identifier that starts with ``#`` after a real value for a timestamp and stops, so ``checks/vcd_bits.py`` copies the dump without them first, and fails on any line it does not understand.

Each of the six VDD and six VSS core pads feeds its rail at the point of the core ring that faces the pad centre, over the width of the pad. A pad whose supply pin touches no shape of its net fails the check, and the drop is still reported as if the pad were joined.

Antennas of the GDS
-------------------

The router checks and repairs antennas from the antenna areas of the cells' LEF. The pad cells' LEF has none, so the router cannot see the gates of the output pads that the core drives. Target ``check-kit-antenna`` runs the kit's antenna deck on the final GDS, pads, bond pads and SRAMs included as drawn, on four threads, and ``checks/drc_report.py`` counts the markers of its report. A single marker, a report that cannot be read or one with fewer than the deck's 31 rules fails the check. The deck counts a diffusion that joins a net only on a higher metal as protection on the lower metals too, so it can pass a gate that the router's check, with the areas it has, would flag. The failing case, ``check-kit-antenna-bad``, runs the deck on one of the kit's inverters with a 500 um Metal1 wire on its input (``tests/cases/antenna_long_wire.py``) and must fail on rule ``Ant.b_Metal1``.

Target ``check-kit-extra-rules`` runs the kit's maximal deck, the extra rules that the sign-off leaves out at this size, on the final GDS and counts its markers in the same way (272 rules). It takes 75 to 80 minutes on three threads of an otherwise idle machine, and took up to three and a half hours beside the sign-off runs (release 1.7), and is run by name, outside ``make own-checks``. The markers of ``Pad.kR`` (TopVia2 under a pad opening) that lie wholly inside a bond pad of the DEF are counted apart and printed, not failed: they are the TopVia2 cuts that the kit's own bond pad cell draws under its own opening, which no change to the design can remove. Every other marker, a ``Pad.kR`` marker outside a bond pad included, fails the check. On the layout of release 1.0 it failed with 658 markers, run before this counting was written: 576 of ``Pad.kR`` inside the kit's bond pad cell, and 82 of ``Pad.d1R``, which the bond pads' place since release 1.1 removes (runs/eco_bond_pads.rst).

Clock gate enables
------------------

A clock gate's latch takes its enable against the gate's own clock, which arrives earlier than the clock of the registers behind it. The sign-off's ``slack`` check times these clock-gating setup and hold checks at every gate in each mode at each corner, within its ``setup`` and ``hold`` items, so the project keeps no check of its own for them. Release 1.2 had one, which gave a worst setup slack of +3.368 ns and a worst hold slack of +0.185 ns on its layout.

Fill under the bond pads
------------------------

The fill keeps 1.5 um clear of every bond pad on every layer. Target ``check-fill-under-pads`` counts the fill shapes of each fill layer (datatype 22 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) that touch one of the 65 passivation openings inside the bond pads (``checks/fill_under_pads.py``), and a single one fails it. On release 1.1's GDS it counts 314 Activ, 134 GatPoly and 13,742 Metal1 fill shapes under the openings. Its failing case puts one Activ fill square at the centre of an opening (``tests/cases/fill_under_pad.py``).

Testbench at 125 MHz
--------------------

Release 1.3's sign-off runs its testbench at 8.511 ns in both grades. Target ``check-bench-125`` builds it in Verilator and runs its twelve runs on the RTL at the layout grade's period, 8.000 ns, each with the sign-off's seed, and ``checks/bench_grade.py`` judges the logs. Every run must end in ``BENCH PASS`` but the workload. Its completions come at line rate, one minimum frame every 840 cycles at 125 MHz, and the bench holds them to 790 cycles, the line rate at 117.5 MHz, so it ends in ``BENCH FAIL``. That run passes the check when its only miss is that bound, no other error is printed, its accept latency is at most 11 cycles, and its spacing is within the same bound in time, 790 cycles at 8.511 ns or 6,723.7 ns a frame. The failing case, ``check-bench-125-bad``, raises the spacing of a workload log to 845 cycles (6,760 ns) and must fail.

``make own-checks`` leaves the check and its failing case out since release 1.4. The testbench now judges the line rate in time, and the 125 MHz grade's sign-off runs it at 8.000 ns, where every run passes (Caisson-ESR verification, section Release 1.4).

Power of both grades
--------------------

Target ``check-power`` runs the workload on the final netlist in the gate-level simulator at each grade's core period, once ending at the end of the sign-off's line-rate window (364.2 to 1,364.2 us) and counting from its start, and once over the whole run. The simulator writes each net's toggle count and high time, and ``checks/power_grade.tcl`` puts them on each net's driver in OpenSTA at the typical corner, with the functional constraints of the grade and the parasitics extracted from the DEF, and reports the power by group. The window run must reach the window's end, the whole run must pass as ``checks/bench_grade.py`` judges it (section Testbench at 125 MHz), and the activity must reach at least 95% of the driven nets. The failing case, ``check-power-bad``, drops one net in five from the activity and must fail on that.

.. list-table:: Power of release 1.7 (mW, typical corner, own check)
   :header-rows: 1

   * - Run
     - 117.5 MHz
     - 125 MHz
   * - line-rate window
     - 20.10
     - 21.00
   * - whole workload run
     - 19.00
     - 19.90

On the same layout the sign-off's power reads 21.37 mW and 22.33 mW on the window, so this check reads about 6% lower. It serves to compare the grades and gives the whole run, which the sign-off does not take.

Spare cells
-----------

The placement stage puts 36 groups of spare cells into the gaps that placement left, for later metal changes: in each group a reset flop, a multiplexer, NAND, NOR, inverters and a buffer, every input on the group's tie-low cells and every output open (``flow/spares.tcl``, record in ``build/place/spares.txt``). Target ``check-spares`` (``checks/spares_check.py``) compares the placed DEF before the spare cells with the DEF after them, so that no other cell moved, and requires each recorded spare cell on a row's site, clear of every other cell and halo, with its ties, in that DEF and again in the final layout. Its failing case puts one spare cell onto a placed cell and moves that cell by one site.

Reset assertion
---------------

The core clock domain's resets assert at a ``core_clk`` edge through the clear pins of its registers, whose arcs the timer leaves out by default. Target ``check-reset-assert`` (``checks/reset_assert_timing.tcl``) enables them and times every path from the three clocked reset synchronizers through a register's clear pin to an SRAM macro input, setup and hold, at the slow and at the fast corner, with the functional constraints of the layout grade and parasitics extracted from the DEF at nominal RC. Its failing case holds the core synchronizer's output back by 7 ns, which must fail setup.

Targets
-------

``make own-checks`` runs the targets below, one after another, and ends with the count of those that passed and failed. ``check-mbist-fault`` and ``check-mbist-sdf`` are run by name. Each ``-bad`` target runs its check on a known bad input and passes only when the check fails for that reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Inputs
     - Bad input of the ``-bad`` target
   * - ``check-scan-shift``
     - ``NETLIST``, ``SCAN_DEFINITION``, written first from ``build/final/caisson_chip.odb``
     - a copy of the chain definition with the tenth flip-flop of chain 0 left out
   * - ``check-scan-shift-sdf``
     - ``NETLIST``, ``SCAN_DEFINITION`` and the SDF files
     - the slow corner shifted at 4 ns a cycle
   * - ``check-capture-sdf``
     - ``NETLIST``, ``SCAN_DEFINITION`` and the SDF files
     - the slow corner with a 4 ns capture cycle, and a copy of the reference with one bit flipped
   * - ``check-mbist``
     - ``NETLIST``
     - port A taken out of soft reset before the start
   * - ``check-mbist-fault``
     - ``NETLIST``
     - (the fault is the bad input, status 0x6949)
   * - ``check-mbist-sdf``
     - ``NETLIST``, the SDF files, written first from ``build/final/caisson_chip.odb`` and ``caisson_chip.spef``
     - 
   * - ``check-scan-lockup-bad``
     - ``SCAN_DEFINITION``, read by the chain check of ``check-scan-shift``
     - (itself the failing case) one lockup latch between two ``core_clk`` branches left out of a copy of the definition
   * - ``check-floorplan``
     - the floorplan and the placed design, for 53% +- 1% utilization at the floorplan
     - one pad on the wrong side, and the floorplan with the top 6% of its rows cut away
   * - ``check-clock-tree``
     - ``DEF``
     - four buffers inserted ahead of the clock pin of ``host_data[0]``'s register
   * - ``check-hold-area``
     - ``DEF``
     - ``tests/cases/hold_heavy.def``, three hold buffers in eight cells
   * - ``check-ir-drop``
     - ``DEF``, ``NETLIST`` for the traffic activity
     - the capture workload with every net toggling 20 times a clock cycle
   * - ``check-kit-antenna``
     - ``GDS`` (``build/final/caisson_chip.gds``)
     - one kit inverter with a 500 um Metal1 wire on its input
   * - ``check-fill-under-pads``
     - ``GDS``
     - one Activ fill square under an opening
   * - ``check-power``
     - ``NETLIST``, ``DEF``
     - one net in five left out of the activity
   * - ``check-spares``
     - the placed DEF before and after the spare cells, their record, and ``DEF``
     - one spare cell put onto a placed cell, which is moved by one site, in the DEF after the spare cells and in the final DEF
   * - ``check-reset-assert``
     - ``DEF``
     - the core reset synchronizer's output held back by 7 ns

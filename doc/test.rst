Caisson-ESR test
================

Caisson-ESR is tested in production through eight full-scan chains and a March C- memory test of its eight SRAMs. The chains run from the RMII input pads to the ``host_data[7:0]`` output registers, and the memory test is started and read back through the TAP. Both are checked by simulation of the netlist of the layout. Beside them stand the checks of the layout targets that the sign-off command does not measure, which are clock insertion and skew, the share of hold buffers and the static IR drop at the project's own workloads.

Every check reads the netlist, DEF and chain file that the make variables ``NETLIST``, ``DEF`` and ``CHAINS`` name. They default to ``build/final/caisson_chip.v``, ``build/final/caisson_chip.def`` and ``build/final/scan_chains.txt``. A missing input, a line that a check cannot read, a crash or a time-out fails the check. Each check prints one line that starts with ``PASS`` or ``FAIL`` and gives its figure, and writes its logs under ``build/checks``.

Scan chains
-----------

The layout writes the chain definition as ``scan_chains.txt`` beside its netlist, and the file is handed off with it. Lines that start with ``#`` are comments. Each chain is a block of lines in shift order, from the scan input to the scan output.

.. list-table:: Chain definition lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``chain INDEX SCAN_IN SCAN_OUT CELLS LOCKUPS``
     - opens chain ``INDEX`` (0 to 7) from port ``SCAN_IN`` to port ``SCAN_OUT``, with ``CELLS`` flip-flops and ``LOCKUPS`` lockup latches
   * - ``flop INSTANCE BRANCH``
     - a scan flip-flop and the clock branch it sits on (``core_clk/ne``, ``rmii_a_ref_clk`` and so on)
   * - ``lockup INSTANCE CLOCK_NET``
     - a lockup latch, transparent while ``CLOCK_NET`` is low
   * - ``end``
     - closes the chain. Its last flip-flop drives the scan output.

A chain shifts exactly ``CELLS`` cycles from its scan input to its scan output, because every lockup latch passes its data within the same cycle. That holds where the flip-flop after each latch takes the rising edge. A falling-edge flip-flop (the TAP's ``tdo`` register) must follow its predecessor directly, with the lockup latch after it, because a latch ahead of it opens just as the flip-flop samples and the chain then gains a cycle. Chains 0 to 3 start on ``rmii_a_crs_dv``, ``rmii_a_rxd[0]``, ``rmii_a_rxd[1]`` and ``rmii_a_rx_er``, chains 4 to 7 on the network B twins, and chain ``k`` ends on ``host_data[7 - k]``.

The chains are checked in three ways.

* ``checks/scan_chains.py`` reads the file, compares each chain's lines with its header and the ports with the pinout, and requires the longest chain to be within 2% of the shortest, counted in flip-flops.
* ``checks/floorplan_check.tcl`` follows every chain through the placed DEF from its scan input pad to its scan output pad (target ``check-floorplan``).
* ``checks/scan_shift_tb.sv`` shifts the netlist with ``test_mode`` and ``scan_en`` high and the core clock at 40 ns. The same pattern enters all eight scan inputs: the marker 1, 1, 1, 0, 1, then 0011 repeated until the longest chain has been filled. Each output must stay unknown until exactly ``CELLS`` clock edges have passed and then repeat the input bit for bit, ``CELLS`` cycles late. The marker cannot be mistaken for a shifted part of the repeated pattern, so a chain one cycle too long or too short fails on hundreds of bits.

The netlist is simulated in four states from unknown registers with the kit's cell models, whose flip-flop and latch outputs are given 100 ps in a run-time copy. The simulator gives the clock buffers no delay, so without that delay a register behind a longer branch of the tree would take its neighbour's new value.

Memory test through the TAP
---------------------------

``checks/mbist_tap_tb.sv`` runs the memory test on the netlist with the kit's SRAM models, at 117.5 MHz with TCK at 20 MHz. It holds ``rst_n`` and ``trst_n`` low, releases them and leaves both network ports in the soft reset that ``rst_n`` sets. Over the TAP it then takes these steps.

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
     - 0x1CA15001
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

One status scan takes 21 TCK cycles (about 123 core cycles), so the length of the run is known to within that step. The run with ``+release_port_a`` first writes ``CONTROL`` with 0x2 over SPI, so port A leaves its soft reset, and the start must be refused with status 0x8000.

.. list-table:: Result on the final netlist
   :header-rows: 1

   * - Item
     - Value
   * - identification
     - 0x1CA15001
   * - status after the run
     - 0x0003 (done, pass, failing macro 0, failing address 0)
   * - done first seen
     - 10,422 core cycles after Update-DR of the start
   * - refused start (port A out of soft reset)
     - 0x8000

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
     - 0.3 ns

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
     - dumped from the testbench's ``workload`` run on the netlist, over four frame slots (3,160 core cycles) after the 1000th host beat, with at least 90% of the host beats of line rate in that window
   * - scan capture
     - capture, every clock from ``core_clk`` at 40 ns
     - every net toggles 0.5 times per clock cycle
   * - MBIST of all eight macros
     - MBIST
     - every macro's BIST port enabled in every core cycle with its other BIST inputs toggling 0.5 times a cycle, the other nets as the timer propagates them from inputs that toggle 0.1 times a cycle

Each of the six VDD and six VSS core pads feeds its rail at the point of the core ring that faces the pad centre, over the width of the pad. A pad whose supply pin touches no shape of its net fails the check, and the drop is still reported as if the pad were joined.

Targets
-------

``make own-checks`` runs every target below, one after another, and ends with the count of those that passed and failed. Each ``-bad`` target runs its check on a known bad input and passes only when the check fails for that reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Inputs
     - Bad input of the ``-bad`` target
   * - ``check-scan-shift``
     - ``NETLIST``, ``CHAINS``
     - a copy of the chain file with the tenth flip-flop of chain 0 left out
   * - ``check-mbist``
     - ``NETLIST``
     - port A taken out of soft reset before the start
   * - ``check-floorplan``
     - the floorplan and the placed design, for utilization at the floorplan (53% +- 1%)
     - one pad on the wrong side
   * - ``check-clock-tree``
     - ``DEF``
     - four buffers inserted ahead of the clock pin of ``host_data[0]``'s register
   * - ``check-hold-area``
     - ``DEF``
     - ``tests/cases/hold_heavy.def``, three hold buffers in eight cells
   * - ``check-ir-drop``
     - ``DEF``, ``NETLIST`` for the traffic activity
     - the capture workload with every net toggling 20 times a clock cycle

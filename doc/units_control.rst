Control and test units
======================

The control units configure the chip and keep its local time: the SPI slave and the configuration registers, and the timebase. The test units start and check the memory test: the TAP, the MBIST controller and one collar per SRAM. All of them except the TAP run on ``core_clk`` and are reset by ``core_rst_n``. The registers among them that reach the SRAM pins (the table bus, ``mbist_hold``, ``mbist_bist_enable``, the wrappers and the collars) take it on a ``memory_rst_n`` port of their own (Caisson-ESR microarchitecture, section Clocks and resets). The wrappers hold every kit cell that the RTL instantiates by name. Register addresses, fields and reset values, the SPI frame, the TAP instructions and the macro numbers are given in the interface document (Caisson-ESR interface) and are not repeated here.

Wrappers
--------

Each wrapper holds one kit cell or macro under a fixed instance name, so that constraints and layout scripts can find it.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit cell or macro
     - Instance or registers
     - Behaviour
   * - ``sync_2ff``
     - RTL flops
     - registers ``stage1``, ``stage2``
     - two flops in series, reset to 0, ``WIDTH`` bits side by side (default 1)
   * - ``reset_sync``
     - ``sync_2ff``
     - ``u_sync``
     - asserts at once when ``reset_n`` is low or ``soft_reset`` is high, releases after two clock edges. With ``test_mode`` high the output is ``reset_n`` and ``soft_reset`` is ignored.
   * - ``clocked_reset_sync``
     - ``sync_2ff`` with its reset tied off, ``sg13g2_mux2_1``
     - ``u_sync``, ``u_mux``
     - as ``reset_sync``, but the reset passes two flops without reset, so that the output asserts and releases at a clock edge, two edges after the input changes
   * - ``clock_mux``
     - ``sg13g2_mux2_2``
     - ``u_mux``
     - ``clk_test`` when ``test_mode`` is high
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - ``u_gate``
     - latch-based gate, ``test_enable`` on SCE
   * - ``lockup_latch``
     - ``sg13g2_dllrq_1``
     - ``u_latch``
     - transparent while ``clk`` is low, ``RESET_B`` tied high. Inserted by scan stitching only.
   * - ``sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_macro``, ``u_collar``
     - macro port A writes, port B reads
   * - ``sram_1p_256x64``, ``sram_1p_256x32``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_macro``, ``u_collar``
     - one read or write per cycle

A read requested in cycle t gives ``read_data`` in cycle t + 2 and holds it until the next read. The macro output goes into the read-data register with no logic between, except in the two-port wrapper, where a two-input mux selects port A's output for BIST reads in the first pass. Its select comes from a collar flop, so only its data-to-output delay adds to the 6.6 ns access time. ``A_DLY`` and ``B_DLY`` are tied to 1, the functional byte masks and all BIST masks to ones, and each BIST clock pin to ``clk``. While ``mbist_hold`` is high the wrapper holds ``A_MEN`` and ``B_MEN`` low. ``BIST_EN`` of every port is ``mbist_bist_enable``. Each BIST data bus is one collar flop repeated on every bit, so hold repair at the macro needs one delay chain per macro rather than one per bit.

Each SRAM wrapper carries a concurrent assertion that every functional and BIST memory enable of its macro is low in the cycle before and the cycle after each change of ``BIST_EN``, which is the datasheet rule that timing analysis cannot check. Further assertions require each functional port's enable to change only at a rising edge of ``clk``, and its write enable, address and write data too while the port is enabled. ``rst_n`` does not disable them, because its assertion between two edges must not reach a macro inside its setup or hold window, which the kit's model does not check.

SPI slave
---------

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` are sampled through ``sync_2ff``, and an edge of ``spi_sclk`` is seen two to three core cycles after it reaches the pin. A bit is taken on each rising edge while chip select is low, for at most 40 bits. ``reg_read`` pulses when the eighth bit of a read command is taken, with ``reg_address`` valid. ``reg_write`` pulses when the fortieth bit of a write is taken, with ``reg_address`` and ``reg_write_data`` valid in that cycle. ``spi_miso`` is a register that loads the first data bit on the falling edge after the command and the next bit on each falling edge after that, within three core cycles (25.5 ns) of the pin edge. That leaves at least 14.5 ns of the 40 ns low time for the output pad and the master's setup. It is 0 during a write, after the 32nd data bit, and within three core cycles after ``spi_cs_n`` rises.

The synchronizers reset to 0, which looks like an asserted chip select. The slave therefore takes no bit until it has seen ``spi_cs_n`` high after reset, so a transaction that started during ``rst_n`` is ignored to its end.

Configuration registers
-----------------------

``reg_read_data`` is a register loaded on ``reg_read``, so a read returns the value of the cycle in which the command byte completed. Writes take effect in the cycle after ``reg_write``. ``soft_reset_a`` and ``soft_reset_b`` come straight from ``CONTROL`` flops, so with ``reg_write`` in cycle t a port leaves reset in cycle t + 3, after its ``reset_sync``.

A write to ``TABLE_CONTROL`` while not busy loads index, table and direction. For tables 0 to 5 it sets busy, and from the next cycle ``config_regs`` raises that table's request, held until the owner's ``table_done``. On ``table_done`` busy clears, and for a read the data registers take the entry. A 32-bit table returns 0 in ``TABLE_DATA_HIGH``. Tables 6 and 7 do not exist, so a write naming them updates the fields and leaves busy clear. ``table_write``, ``table_index`` and ``table_write_data`` are the ``TABLE_CONTROL`` and data registers themselves, so they are steady for the whole request.

.. list-table:: Cases at one register or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - ``TABLE_CONTROL`` written while busy
     - ignored (interface rule)
   * - ``TABLE_DATA_LOW`` or ``TABLE_DATA_HIGH`` written while busy
     - ignored, because they drive the write bus of the pending access
   * - ``CONTROL`` written while MBIST runs
     - ignored, so the ports stay in reset for the whole run
   * - table access pending when MBIST starts, or started during a run
     - no request is raised until the run is over, then the access completes
   * - counter event in the cycle of a clearing write
     - the clear happens and the event is counted, so the register reads 1
   * - latency report in the cycle of a clearing write to ``LATENCY_A`` or ``LATENCY_B``
     - the register takes the reported latency
   * - write to ``QUEUE``
     - the high-water mark takes the current level
   * - counter at 0xFFFFFFFF
     - stays there until cleared

``mbist_start_allowed`` is high while both ``CONTROL`` soft reset bits are set and no table access is busy, and low in any cycle that carries a write to ``CONTROL`` or ``TABLE_CONTROL``. A start in such a cycle is refused, because the write would take effect after the run had begun. The core lets a start through only while both DMA channels also report no frame (``descriptor_empty``), because frames kept across a soft reset are still read from the staging buffers.

Timebase
--------

``pps`` passes through ``sync_2ff`` and a rising edge is taken three core cycles after it reaches the pin. In that cycle, the edge cycle, ``time_now`` and the 32-bit tick accumulator ``phase`` are cleared and ``seconds`` adds one. In every other cycle ``phase`` adds ``tick_increment``, which is the ``TICK_INCREMENT`` register of ``config_regs``, and each carry out of bit 31 adds one to ``time_now``. A carry in the edge cycle is lost, because the edge wins. The mean tick is 2^32 / ``tick_increment`` core cycles, which gives 128 ns at both grades with the increments of the interface document (Caisson-ESR interface, section Local time). Without ``pps``, ``time_now`` saturates at 0x7FFFFF after 2^23 ticks (1.074 s at 128 ns), so a lost pulse cannot wrap the time back into an earlier receive window. ``seconds`` wraps at 2^32. A ``pps`` already high when reset ends is not counted.

Test access port
----------------

The controller, the instruction register and the data registers change on the rising edge of ``tck``, and ``tdo`` on the falling edge. The instruction register is loaded at the rising edge that leaves Update-IR. One 32-bit shift register serves every data register, and ``tdi`` enters it at bit 31 for IDCODE, bit 15 for MBIST_STATUS and bit 0 otherwise.

``mbist_start_request`` is a start line. It rises at the Update-DR of MBIST_START with 1 and falls at the next Capture-DR, Capture-IR or Test-Logic-Reset, so it stays high for at least two ``tck`` periods. ``mbist_ctrl`` acts on its synchronized rising edge only. A ``trst_n`` can then only lower it, and never reads as a start, which a true toggle reset by ``trst_n`` would.

Done, running and the refused bit enter the ``tck`` domain through ``sync_2ff``. Pass, the failing macro and the failing address are captured without a synchronizer, and only while the synchronized done is high. They change only together with done, at the end of a run and at an accepted start. Only the TAP can start a run, and it needs an instruction scan of more than six ``tck`` periods before it can capture the status again, while done crosses in two.

Memory test
-----------

.. list-table:: Run sequence, in core cycles from the accepted start
   :header-rows: 1

   * - Cycle
     - Controller
   * - 0
     - start seen with ``start_allowed`` high, controller idle
   * - 1
     - ``running``, ``mbist_hold`` and a one-cycle ``mbist_clear``. Functional enables are forced low.
   * - 2
     - ``mbist_bist_enable`` high, no operation at the macros
   * - 3 to 10,242
     - one March C- operation a cycle, 5,120 with ``mbist_port_b`` low, then 5,120 with it high
   * - 10,243 to 10,244
     - the last operation passes the collar, then a quiet cycle
   * - 10,245
     - ``mbist_bist_enable`` low, hold still high
   * - 10,246
     - ``mbist_hold`` low, results taken from the collars
   * - 10,247
     - ``done`` and ``pass`` (or the failing macro and address), ``running`` low

The march is w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up over addresses 0 to 511. The 256-word macros take no access at addresses 256 and above, and they are marched in both passes, so each of their words is read ten times. The two-port macros are marched through port A in the first pass and port B in the second. A start while a run is in progress, or while ``start_allowed`` is low, is refused and sets ``refused``. An accepted start clears ``refused``, ``done``, ``pass``, the failing macro and the failing address. The first three cycles after ``core_rst_n`` only fill the start synchronizer and are ignored, so a start line left high by the TAP does not start a run after a reset.

Each collar has three stages. The operation stage registers the broadcast operation at the macro's BIST pins, with the memory enable cleared outside the macro's range or on the idle port. The check stage follows the cycle in which the macro reads, and its flag loads the wrapper's read-data register. The compare stage compares the register with the background bit on every data bit, and on the first mismatch since ``mbist_clear`` it sets the sticky fail flag and keeps the address. The controller reports the lowest-numbered failing macro and that macro's first failing address.

Verification
------------

``make unit-control`` runs the unit testbench (``tests/unit/control_tb.sv``) in Verilator and in the simulator named by ``SIM_RUN``, with the kit's SRAM models, and then once more with two stuck-at-1 cells planted during the run that must pass, where it has to report FAIL. The file holds two tops, ``control_tb`` and ``timebase_saturation_tb``, and both run in both simulators. ``control_tb`` checks every register's reset value, write, read-only and clear behaviour (``TICK_INCREMENT`` and its output to ``timebase`` among them), a cut-short write, a transaction started during reset, table writes and reads of all six tables against an owner model (the buffer-pointer table through the real wrapper), busy and a second start while busy, TIME and SECONDS with ``pps``, ``time_now`` against a cycle-by-cycle reference of the time base in every cycle of the run, a ``pps`` edge in a cycle that carries, a staging-buffer read at t + 2, ID, IDCODE, instruction capture, BYPASS for 0xF and an unknown code, a refused start with the ports out of reset, the clock gate and clock mux on their kit cells, a passing run with a ``trst_n`` in its middle, its length and its BIST accesses on each port, a run with faults in macros 1 and 6 that reports macro 1 at address 300, a start refused by a pending table access, and an ``rst_n`` between two edges in the middle of a run. Throughout, it fails if the table bus, ``mbist_hold``, ``mbist_bist_enable`` or the BIST outputs of the collars change other than in the time step of a rising edge of ``core_clk``.

``timebase_saturation_tb`` drives a ``timebase`` of its own with an increment of 0xFFFFFFFF, which ticks in every cycle but the first after reset. It checks ``time_now`` against the same reference in every cycle, that it reaches 0x7FFFFF after exactly 8,388,608 cycles and stays there for 1,000 more, and that a ``pps`` edge then restarts it. The check is a top of its own because a cycle of ``control_tb`` costs about a hundred times more. It takes 10 s in Verilator and 41 s in the simulator.

.. list-table:: Trial synthesis of each unit alone, slow corner, 8.511 ns (``tck`` 50 ns)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Estimated slack (ns)
   * - ``spi_slave``
     - 311
     - 88
     - 5.00
   * - ``config_regs``
     - 1,869
     - 317
     - 0.00 (traded for area)
   * - ``timebase``
     - 225
     - 64
     - 0.97
   * - ``jtag_tap``
     - 216
     - 52
     - 9.40
   * - ``mbist_ctrl``
     - 287
     - 56
     - 4.15
   * - ``sram_2p_512x32`` with collar and read register
     - 260
     - 81
     - 1.46, macro output through the port mux
   * - ``sram_1p_256x64`` with collar and read register
     - 341
     - 106
     - 2.87
   * - ``sram_1p_256x32`` with collar and read register
     - 193
     - 74
     - 2.92

These slacks are estimates from synthesis alone, taken on release 1.3's RTL. They were not taken again for release 1.4, whose ``timebase`` has 28 registers more (the 32-bit accumulator in place of the 4-bit prescaler) and whose ``config_regs`` has 32 more (``TICK_INCREMENT``). The unit testbench does not check the saturation of the 32-bit counters, nor ``lockup_latch``, whose kit model Verilator cannot run because the delayed reset of its timing check is never driven there.

Caisson-ESR microarchitecture
=============================

The core (``caisson_core``) is one flat level of units joined by the wiring in ``rtl/caisson_core.sv``. That file fixes every unit's ports. This document gives the rules that the wiring alone does not show. Every unit runs on ``core_clk`` unless stated, and every one-cycle pulse named below comes straight from a register.

Clocks and resets
-----------------

``clock_mux`` instances at the roots of the RMII and TCK domains select ``core_clk`` when ``test_mode`` is high. ``reset_sync`` asserts its output asynchronously when ``reset_n`` is low or ``soft_reset`` is high, and releases it after two clock edges. ``clocked_reset_sync`` samples the same condition through two flops without reset, so its output asserts and releases at a clock edge. With ``test_mode`` high the output of either follows ``reset_n`` and ``soft_reset`` is ignored, so no scan pattern can reset a domain.

.. list-table:: Reset domains
   :header-rows: 1

   * - Reset
     - Clock
     - Units
   * - ``core_rst_n``
     - ``core_clk``
     - timebase, SPI slave, configuration registers, MBIST controller, classifiers, stream counters, redundancy, DMA, completion queue, host port, memory wrappers and collars, and the held copy's count in each ``rx_frame``
   * - ``port_a_rst_n``, ``port_b_rst_n``
     - ``core_clk``
     - ``rx_frame`` (but for its held copy's count) and the read side of ``rx_cdc_fifo`` of one port
   * - ``rmii_a_rst_n``, ``rmii_b_rst_n``
     - RMII reference clock
     - ``rmii_rx`` and the write side of ``rx_cdc_fifo`` of one port
   * - ``tck_rst_n``
     - ``tck``
     - ``jtag_tap``

The three resets of the ``core_clk`` domain come from ``clocked_reset_sync``, the RMII and TCK resets from ``reset_sync``. An asynchronous assertion in the core domain could change an SRAM macro input inside its setup or hold window, or change the logic in front of the registers that drive the macros inside their own setup window, and so corrupt the entry being written. With the assertion clocked, every register of the domain changes only at a ``core_clk`` edge, and an access that a register presents when ``rst_n`` falls is carried out whole. ``rst_n`` must therefore stay low for at least two ``core_clk`` periods with the clock running. Each unit that drives a macro takes the reset of those registers on a port of its own, ``memory_rst_n``, which the core ties to the unit's reset. They are the classifier request and stream and the staging write registers of ``rx_frame``, the table bus of ``config_regs`` (requests, index, write flag and both data registers), each classifier's table stages, the enables, address and write data of ``stream_counters``, ``redundancy`` and ``dma_bufptr``, the staging read request and address of each ``dma_channel``, and ``mbist_hold`` and ``mbist_bist_enable``.

``port_reset_a`` and ``port_reset_b`` (high while a port's core side is in reset) tell the units outside the port reset, the redundancy unit and the DMA, that a port has gone away.

Memories
--------

Every SRAM sits behind a wrapper (``sram_1p_256x64``, ``sram_1p_256x32``, ``sram_2p_512x32``) that holds the macro (instance ``u_macro``), its test collar (``u_collar``) and the read-data register. The macro's read data goes straight into that register, because its clock-to-output at the slow corner (5.1 ns single port, 6.6 ns two port) leaves no room for logic. A read requested in cycle t (enable high, write low) gives ``read_data`` in cycle t + 2, held until the next read. ``A_DLY`` and ``B_DLY`` are tied to 1, the byte masks to all ones, and each BIST clock pin to the functional clock net. While ``mbist_hold`` is high the wrapper forces every functional enable low.

In a staging buffer, port A of the macro is the write side (``rx_frame``) and port B the read side (the DMA). The macro has no collision logic, so the DMA reads a word no earlier than the cycle after the one in which it was written. ``rx_frame`` publishes ``stage_write_pointer`` one cycle after the write, which keeps that rule.

Table access
------------

``config_regs`` drives one shared bus (``table_write``, ``table_index``, ``table_write_data``) and a separate request to each table owner. A request is a level held until the owner's one-cycle ``table_done``, with read data valid in that cycle. Each owner serves its own traffic first and the table access in the first free SRAM slot, as a single read or a single write, so the access is atomic against traffic. ``config_regs`` raises no request while MBIST runs.

Frame path
----------

``rmii_rx`` assembles dibits into bytes and bytes into 37-bit words: [31:0] data, [33:32] number of valid bytes minus one, [34] first word, [35] last word, [36] error. The last word carries the error flag when ``rx_er`` was seen or when the frame exceeds 1522 bytes. Dibits after the last complete byte are dropped. ``rx_cdc_fifo`` carries the words into the core domain (eight entries, Gray-coded pointers through ``sync_2ff``). The FIFO cannot fill, because the core side takes a word every cycle.

``rx_frame`` computes the CRC, writes every word of a frame into the staging buffer from the frame's first address, and parses the tag in word 3 and the sequence number in word 4. After word 3 it asks its classifier (``classify_valid`` with the stream and the arrival time) and gets ``classify_done`` with the schedule result within eight cycles. A frame that is untagged, unscheduled or outside its window is dropped: ``rx_frame`` moves its write pointer back to the frame's first address and the frame leaves no trace. A scheduled frame is looked up in the redundancy unit when word 4 arrives.

.. list-table:: Acceptance pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - word 4 registered at the FIFO output
   * - 1
     - ``lookup_valid`` with stream and sequence number, registered in ``rx_frame``
   * - 2 to 4
     - waiting in the redundancy arbiter, three cycles at most
   * - 5
     - grant, history address presented to the SRAM
   * - 6
     - history read data registered at the wrapper
   * - 7
     - window check with same-stream bypass and tentative match, decision registered
   * - 8
     - decision registered in ``rx_frame``

``decision`` is coded 0 drop as duplicate, 1 accept, 2 hold, 3 drop as late. ``decision_valid`` comes no later than nine cycles after ``lookup_valid``, so ``rx_frame`` registers it no later than cycle 11. An assertion in ``rx_frame`` checks this bound on every frame, and ``latency_valid`` with ``latency`` reports each frame's count to the ``LATENCY`` registers.

On accept or hold, ``rx_frame`` opens the frame to the DMA in the next cycle (``frame_open`` with hold, stream, sequence number, first address and arrival time) unless ``descriptor_full`` is high. From then on it sends each word to the staging buffer as before, and ``stage_write_pointer`` shows how far the frame is readable. At the frame's end it closes it (``frame_close`` with status and length) and sends ``end_valid`` with ``end_good`` to the redundancy unit. ``end_valid`` never comes before the frame's decision, and comes once for every frame decided accept or hold, also for a held copy that was cancelled before its end, which the redundancy unit then ignores. A frame that cannot be opened (queue full), or whose next word would reach ``stage_read_pointer`` (buffer full), ends at once as an overflow: close status 3 if it was opened, ``end_good`` low, the rest of the frame discarded and ``overflow`` pulsed. Words that the DMA has not read are never overwritten.

.. list-table:: Close status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - good: CRC, length and error flag right
   * - 1
     - failed: CRC, length, error flag, too long, or 512 cycles without a word
   * - 3
     - overflow of the staging buffer

``held_release`` and ``held_cancel`` for a port can come in the first cycle after the ``decision_valid`` that made the hold, when the other port's end or reset is taken in the cycle of ``decision_valid``. That is the cycle in which ``rx_frame`` opens the held frame, so the DMA channel applies a release or cancel also to the frame it opens in the same cycle. ``rx_frame`` registers the hold together with the decision and takes the pulse in that cycle too.

Each tagged frame gives exactly one ``count_valid`` event on its port once its outcome is known, unless its port's reset cuts it, or cancels it as a held copy, before then: field 0 when its copy is committed, field 1 when it is dropped as duplicate or late (including a held copy cancelled because the other copy committed), field 2 for every error (unscheduled, window, CRC, length, error flag, too long, timeout, overflow, a held copy that ended bad). ``untagged`` pulses for each frame dropped without the tag.

A held copy that ended good is counted from the release or cancel one to three cycles after the pulse, later where the port's own frame events take those cycles. The pulse can come in the first cycle of the port's reset, and the redundancy unit, the history and the DMA act on it there where they took the copy's end before the reset. ``rx_frame`` therefore keeps the held copy's wait, its count event, stream and field, and the stream and field of its counter output on the core reset (its port ``core_rst_n``), so that a count already on its way reaches the counters. The copy's ``frame_close`` and ``end_valid`` keep the port's reset: where it asserts at the edge that registers them, it clears them at once, neither the DMA channel nor the redundancy unit sees the copy end, and the copy is cut like a frame still arriving. A register beside the wait, also on the core reset, is set once those outputs have been out for a cycle, and a pulse in the first cycle of the port's reset counts only where it is set. The port's reset clears the wait at the end of that first cycle, and the counter output's valid bit for the frame's own events keeps the port's reset, like the frame.

DMA and host port
-----------------

The DMA has one channel per port and a descriptor queue of 16 frames per channel. A channel takes its frames in order. It stalls on a held frame until ``held_release`` (send it) or ``held_cancel`` (drop its words, no completion). For an accepted frame it reserves the stream's next buffer from the buffer-pointer table at the first chunk (a read-modify-write of the entry, atomic because the DMA is the table's only traffic user). A slot whose buffer the other channel still holds, from its own first chunk to its completion push, is stepped over. The channel then sends chunks of up to 8 words as soon as they are readable. After the last chunk, or when the frame fails, it pushes a completion entry. ``stage_read_pointer`` is the first word of the oldest frame still needed.

A port reset cuts only the frame that is still arriving. If the channel is working on it, the channel pads any record it has started with zero beats up to the announced count and pushes a completion with status 2 for it if its data had started. Every descriptor that closed with status 0 before the reset and is not held, or is released in the first cycle of the reset, stays in the queue and is sent as usual, because the redundancy unit has committed its number. The other descriptors are cancelled in place. During the reset ``stage_read_pointer`` shows the write pointer seen before it, and the port's ``rx_frame`` takes its first write address from there, behind the kept frames.

The host arbiter takes whole records from channel A, channel B and the completion queue in turn. The completion entry is 93 bits: [0] port, [2:1] status, [10:3] stream, [26:11] sequence number, [37:27] length in bytes, [69:38] buffer address, [92:70] arrival time. The completion index is counted in the DMA.

``host_port`` keeps one output beat. It loads ``host_valid`` and ``host_data`` on the core edge at which ``host_clk`` falls, and samples ``host_ready`` on the core edge at which ``host_clk`` rises. A beat is taken by the host when ``host_valid`` and the sampled ``host_ready`` are both high. ``beat_ready`` is high in the cycle in which a new beat can be loaded, and a beat is handed over when ``beat_valid`` and ``beat_ready`` are both high. ``host_clk`` comes from a toggle register that shares one clock branch with the 18 output registers.

Test leg of host_ready
~~~~~~~~~~~~~~~~~~~~~~

``host_ready`` reaches ``host_port`` through ``test_input_leg``, a kit multiplexer whose two inputs are both the ``host_ready`` pad and whose select is ``test_mode``. In the test modes the tester drives every pin against ``core_clk`` at its pad with no minimum delay, so a path from a pin to a register needs a hold delay of about the clock tree's insertion (1.1 ns at the fast corner). The layout puts that delay on the test input of the multiplexer alone, and the functional input keeps the setup budget of the 125 MHz grade, where ``host_ready`` has about 2 ns from its pad to the sampling register. The flow's constraints leave the test input to the test modes' scenes. Release 1.2 had no leg, and its ``host_ready`` path carried a hold chain of 2.5 ns at the slow corner.

Time base
---------

``timebase`` takes ``pps`` through ``sync_2ff`` and makes ``pps_edge`` high for one cycle on a rising edge of the synchronized input. ``phase`` is the 32-bit tick accumulator. It is on the free clock, loads ``phase + tick_increment`` in every cycle and is cleared by ``pps_edge``. The carry out of that sum, ORed with ``pps_edge``, is the enable of ``u_time_gate``, and ``time_now`` behind it clears on ``pps_edge``, counts otherwise and holds at 0x7FFFFF. ``tick_increment`` comes from ``config_regs`` as a register output, so a write is added from the cycle after the register is written, and ``phase`` is never touched by the write. ``seconds`` counts ``pps_edge`` behind ``u_seconds_gate``.

With ``tick_increment`` at its reset value 0x10000000, ``phase`` steps through the 16 multiples of 2^28 and carries in the cycle in which release 1.3's 4-bit ``prescale`` reached 15, so ``time_now`` changes in exactly the cycles of release 1.3.

Memory test
-----------

``mbist_ctrl`` takes the start request from the TAP through ``sync_2ff``, acts on its rising edge, and accepts the start only while ``start_allowed`` is high. It raises ``mbist_hold`` one cycle before it raises ``mbist_bist_enable``, and drops ``mbist_hold`` one cycle after it drops ``mbist_bist_enable``, with every BIST enable low in those cycles, as the SRAM datasheet requires. It then broadcasts March C- operations (``mbist_valid``, ``mbist_write``, ``mbist_data`` as the background bit for every data bit, ``mbist_address``) to all eight collars. Single-port macros of 256 words ignore addresses of 256 and above. The march runs twice: with ``mbist_port_b`` low the two-port macros are marched through port A, and with it high through port B. Each collar compares its read data with the expected background two cycles after each read and keeps a sticky fail flag and the first failing address. The controller reports done, pass, the lowest-numbered failing macro and its failing address, and holds them until the next accepted start. The TAP reads them through ``sync_2ff`` on ``done`` and takes the other bits once done is seen, because they are stable from then on.

Clock gates
-----------

Every register group of eight or more bits that loads together is clocked through a ``clock_gate`` whose enable is the group's load condition and whose test enable is ``scan_en``. The register then loads on every edge of its gated clock, and the enable multiplexer that the kit's flip-flops would otherwise need is gone. A gate's enable comes from a register or from shallow logic after one (a compare with a constant, an AND or OR of a few register outputs), because the gate's latch takes it against an earlier clock than its registers'. Where the exact load condition is deep, the gate opens on a wider, shallow condition that covers every load, and the exact condition stays in front of the register, which then holds its value in the cycles in which the gate is open without a load. A gate changes no register value, because the exact load condition stays in front of the register, and release 1.2 proved this unit by unit against release 1.1's RTL with each gate read as a load enable. The deepest enables are four or five gate levels after their registers: the DMA channel's chunk window, the completion push grant, which crosses from the completion queue's full flag, and the read enable of each CDC FIFO. The enable check of the final layout gives every enable at least 3.37 ns of setup at the slow corner and 0.185 ns of hold at the fast one.

The time gate's enable is the one exception to the rule. It is the carry of the 32-bit add of ``phase`` and ``tick_increment``, ORed with ``pps_edge``, which is far deeper than a compare with a constant. The add takes about 2 ns at the slow corner against the 8.000 ns period, which leaves the gate's latch ample setup. Registering the carry instead would move every tick one cycle later than release 1.3's, and the reset value would no longer repeat release 1.3's time base.

.. list-table:: Gated groups
   :header-rows: 1

   * - Unit
     - Gates
     - Groups and enables
   * - ``dma_channel`` (2)
     - 43 each
     - each descriptor entry's open fields (stream, sequence, first address, time) on the open into that entry, and its close fields (status, bytes) on the close into it, with the close index decoded from ``tail``; the two read-ahead words; the reserved block, record beat, chunk fields, words sent, read and staging addresses, reserved stream and abort length, most on a wider window of their state
   * - ``dma_bufptr``, ``dma_completion``, ``dma_arbiter``
     - 6, 4, 1
     - table write data, read entry, reserved block and address, and each channel's held block on its reservation; the completion entry on a push grant, the completion record beat and index, and the record's address and index between records; the arbiter's beat data while it owns a record
   * - ``completion_queue``
     - 16
     - one entry each, on a push into it
   * - ``redundancy``
     - 10
     - table read data, history write data (its upper 15 bits, which always load zero, stay ungated) and address, the check pair, and each port's request, tentative and held registers
   * - ``config_regs``, ``spi_slave``, ``timebase``
     - 10, 3, 2
     - the software-written registers on their write strobe, the event counters on their event or clear, the table index and data; the SPI shift registers on a sampled SPI clock edge; seconds and local time
   * - ``rx_frame``, ``crc32_word`` (2)
     - 9 each
     - the CRC state on a word, the arrival time and frame start on a frame's first word, the sequence number, expected length, byte count, stream and held stream, and the staging write address when it differs from the write address
   * - ``rx_cdc_fifo`` (2)
     - 9 each
     - each of the 8 entries on a write into it, in the RMII clock's tree, and the read data register
   * - ``rmii_rx``, ``stream_counters``, ``classifier`` (2)
     - 2, 6, 1 each
     - the assembled word and the byte count; each event entry, the SRAM write data and address; the classification result
   * - memory wrappers (8), ``mbist_ctrl``
     - 1 each, 3
     - the read data register when a read returns; the collar operation, march address and run status of the controller

The host output registers and the ``host_clk`` divider stay ungated, because a gate would put an unshared cell on the clock path inside the host group's 0.3 ns skew. The MBIST collars stay ungated, because they load every cycle through their read pipeline. Counters, pipelines and shift registers that load every cycle, the ``rx_frame`` staging write data and write address, and groups of fewer than eight bits stay ungated too. So does the tag register of ``config_regs`` (24 bits), whose reset value is not zero: behind a gate it loads that value only at a falling edge of ``rst_n``, and the testbench's simulator starts with ``rst_n`` already low, so the register was never loaded there and every run failed. ``tick_increment`` (32 bits, reset 0x10000000) stays ungated with a load enable for the same reason, and ``phase`` because it loads in every cycle.

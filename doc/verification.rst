Caisson-ESR verification
========================

The chip is verified at its pins by one self-checking testbench, ``caisson_tb``, which instantiates ``caisson_chip`` once as ``dut`` with the kit's pad, standard-cell and SRAM models. It drives both RMII ports, SPI, JTAG, ``pps`` and ``host_ready``, and checks everything the host and software can see against a reference model written from the interface document (Caisson-ESR interface). Each run is chosen by ``+test=NAME`` and ``+seed=N``, prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and stops itself on a watchdog. ``make bench`` runs all twelve in Verilator on the RTL, and the four-state runs are set up under ``tools/``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/caisson_pins.sv``
     - pin interfaces, the RMII reference clocks (20 ns, each with its own phase, able to stop) and TCK (50 ns)
   * - ``model/reference_model.sv``
     - reference model: frames, events, history records, counters, expected completions, local time
   * - ``tb/caisson_tb_pkg.sv``
     - frame builder with CRC-32, random source, host scoreboard (record parser, buffer rings, completion ring)
   * - ``tb/caisson_bfm_pkg.sv``
     - RMII transmitter (able to hold each value only inside the PHY's output window), SPI master (mode 0, 10 MHz), JTAG master
   * - ``tb/host_sink.sv``
     - ``host_ready`` patterns and the host-port checks
   * - ``tb/caisson_test_pkg.sv``
     - register and table access, run start and end, the twelve runs
   * - ``tb/caisson_tb.sv``
     - top: ``dut``, core clock from ``+period_ns`` with a count of its rising edges, model clock, watchdog
   * - ``tb/sram_2p_512x32_model.sv``
     - model of the two-port macro ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (both staging buffers): the kit's core model, connected as the kit's file connects it, with a stuck cell that the bench can switch on. With the cell off its outputs are the core model's.
   * - ``tb/caisson_fault_pkg.svh``
     - the stuck cell: the macro instance, word, bit and value, set by the bench and read by the model

The core clock period comes from ``+period_ns`` (8.511 ns by default). ``rst_n`` is low from time 0 and no output is judged until two core cycles after it has been asserted or six after it is released. The testbench uses no DPI, writes no file and reaches into no instance of the chip. It puts a fault into a memory only through its own model of the two-port macro, which reads the fault from ``caisson_fault_pkg``. That model stands in for the kit's file of the macro in ``tb.mk`` and in the four-state runs, and is the first of the bench's files in ``design.json``, so that the sign-off's bench takes it in place of the kit's. The gate-level activity run of ``tools/checks.mk`` keeps the kit's file, so the model is kept out of ``BENCH_FILES``.

Every run starts the same way: ``rst_n``, ``trst_n``, ID, CONTROL and STATUS read back, the grade's ``TICK_INCREMENT`` written (0x11057262 at 8.511 ns, 0x10000000 at 8.000 ns, from the period rounded to 0.1 MHz), a ``pps`` pulse, the completion ring at 0x40000000, and for each stream used its schedule entries, a cleared history record, zeroed counters and a buffer ring of four slots at block 0x10000 + 8 * stream. Every run ends the same way: traffic drained, ``LATENCY_A`` and ``LATENCY_B`` at 11 or less, ``QUEUE`` at level 0 with its highest level at 16 or less, the counters of every stream used, ``UNTAGGED_A/B`` and ``OVERFLOW_A/B`` read and compared with the model, and the buffer-pointer entry of every stream used read and compared with the ring that the host scoreboard followed.

Reference model
---------------

The model follows the interface rules for classification, decision, hold, commit, failure, reset and overflow, event by event, and predicts for each port the ordered list of completions with status, length, arrival time and data, together with history records, counters and the global registers. The host scoreboard parses every record, keeps an image of every receive buffer and hands each completion with a copy of its buffer to the model.

Events are placed in time from the pins, and the chip acts on them some cycles later. Each event therefore carries a window, and two events from different sources whose windows overlap and which touch the same stream (resets, TAG writes and register reads touch all) are taken in every order. Each order that the specification allows becomes a branch of the model, equal branches merge, and a branch dies on the first completion or read that it does not predict. A miss is reported when no branch is left, with the reason each branch died. The windows are wider than any plausible pipeline, so they only widen the set of allowed outcomes.

.. list-table:: Event windows, from the reference clock edge that samples the last dibit of the word concerned
   :header-rows: 1

   * - Event
     - Window
   * - schedule lookup (word 3)
     - 0 to 250 ns
   * - decision (word 4)
     - 0 to 250 ns
   * - frame end, commit and counter update (second low ``crs_dv``)
     - 0 to 550 ns
   * - frame timeout (last whole word)
     - 512 core cycles, less one word time, to 512 cycles plus 450 ns
   * - register write, soft reset taken (40th rising ``spi_sclk`` edge)
     - 0 to 4 core cycles
   * - soft reset released (40th rising ``spi_sclk`` edge)
     - 0 to 7 core cycles
   * - table access (40th edge of the ``TABLE_CONTROL`` write)
     - until the read that shows busy clear
   * - ``rst_n`` low
     - 0 to 2 core cycles

The model counts ``TIME`` as the interface defines it (Caisson-ESR interface, section Local time), in the cycles that the top counts. The origin is the ``pps`` edge cycle, two cycles after the one in which the pin rises, or the first or second cycle after the one in which ``rst_n`` is released. A ``TICK_INCREMENT`` write is added from the fourth cycle after the cycle of its 40th ``spi_sclk`` edge. The bench starts each such write, and each read of ``TIME`` that it checks, so that the edge which counts comes half a core cycle after a core edge, and its cycle is known without a race. Where a cycle is known only within a range, the model gives the lowest and highest count over every choice. The arrival time is checked against that range over the cycles in which the chip can stamp the frame, from the cycle in which the first word's last dibit is taken to three cycles past the word's window.

Where the interface leaves the order free, every order is accepted: records of the two ports interleave freely, copies of one number whose lookups fall within each other's window may be delivered by either port, the two frames of a stream accepted at the same time may take its ring slots in either order, and a table access is atomic before or after any event of its entry within its window. A counter read during traffic must lie between the counts before and after its window. Reads are not accepted on their own; they kill every branch that does not predict them.

A frame marked by the bench as meeting a full frame queue or staging buffer at its decision takes two branches where the pins leave the fill level open: refused with no completion, or accepted. A refused frame is counted in ``OVERFLOW_A`` or ``OVERFLOW_B`` and as an error of its stream. A completion of a frame that sent no data gives buffer address 0 with the ring unchanged, or the ring's next buffer with the ring advanced.

The bench accepts two outcomes in two places. In the first the interface settles the outcome (Caisson-ESR interface, section Clocks and resets), and the bench is looser than it:

* A port's frames still waiting for its DMA channel at a soft reset are discarded or sent whole, and the frame in progress gets status 2 or no completion. A frame that ended good before the reset is not among them: it must go out whole with status 0.
* A carrier that holds no byte after the delimiter, or no delimiter (the dibit before the closing 11 is 00), may count once in ``UNTAGGED_A`` or ``UNTAGGED_B``. It never gives a completion.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Run
     - Stimulus
     - Checks beyond the model
     - Covers
   * - ``workload``
     - Both ports at line rate with 64-byte frames, one every 336 reference cycles (789.6 core cycles at 8.511 ns), copies of every frame on both networks over eight streams. B starts three frames behind A, then five frames of an A-only stream put A two frames behind B. About 3% of the copies carry a bit error on one network. One stream wraps.
     - frame spacing within the line-rate bound in time (section Figures), ``FIGURE accept_latency_cycles`` at 11 or less
     - throughput, decision latency, power activity
   * - ``first_wrap_restart``
     - A cleared record meeting 40000, a wrap from 65533 to 2 with B two frames behind, a sender restart dropped as late until the record is cleared over SPI, and on one network a repeat, a late number and an out-of-order number inside the window. Two records cleared with a stale top and bitmap (505 with 0xAAAA5555, 1000 with all ones) then meet 500 and 501, 1003 and 1001.
     - history records read back, a first commit into a cleared record giving top n and bitmap 1
     - R3
   * - ``bad_copy``
     - 1001 corrupted to read 17385 on a bad-CRC first copy, the same with B first, an ``rx_er`` first copy, a long first copy failing its expected length, two bad copies, and copies ending in one or two dibits after their last byte
     - history record read back (top never 17385), trailing dibits without an error
     - R4
   * - ``reset_port_a``, ``reset_port_b``
     - Redundant traffic with the reset port leading. Soft reset while its copy is tentative and the other port holds, frames during the reset, a frame whose preamble starts 1 ns after the latest release (seven core cycles after the 40th ``spi_sclk`` edge), a soft reset while the port holds a copy, and a release in the middle of one of its frames. Then, with ``host_ready`` low, a 200-byte frame of the reset port that ends good, its copy on the other network 20 us later, and a soft reset of the port before ``host_ready`` rises.
     - STATUS bits of the reset port, ``TICK_INCREMENT`` kept while one port is in reset, the first frame after the release received, the frame that ended good before the reset delivered whole with status 0
     - R5, resets alone, access after each reset
   * - ``clock_stop``
     - On each network in turn the reference clock stops for 6 us at byte 40 of a tentative copy, the other network's copy held
     - the other copy delivered, the stopped port's next frames received
     - R5
   * - ``reset_chip``
     - ``trst_n`` pulsed in mid-traffic, then IDCODE read with its first TCK edge at the third rising edge after ``trst_n`` rises. ``tms`` is 0 and then 1 at the two edges before it, which the TAP must ignore. ``rst_n`` in mid-frame with an SPI write that starts while it is low. A second ``rst_n`` followed by an SPI read that starts in the fourth core cycle after its release. Before these, ``rst_n`` falling three quarters through the core cycle in which the commit of A's copy is written to the history, 18 cycles after its carrier end, with the counter updates of both copies around it.
     - CONTROL, TAG, ``TICK_INCREMENT`` and COMPLETION_SIZE at reset values, the ignored write, counters kept, completion index restarting at 0, the SRAM wrappers' assertions
     - resets alone, access after each reset
   * - ``max_frames``
     - 1518-byte frames on both networks with B 3 us behind (held copies of a full frame), a 1522-byte frame with its expected length, a 1530-byte frame, B 3 us ahead
     -
     - maximum frames, too long
   * - ``backpressure``
     - ``host_ready`` random on every core edge, in random bursts, and raised only after ``host_valid``. With ``host_ready`` low: 20 frames on A against its 16-frame queue, three 1518-byte frames against its staging buffer, and a reset of B while its record holds the host port. Then a good frame on each port ahead of 14 failing frames on each, which fills the completion queue while its write pointer passes every entry.
     - refused frames without a completion, ``OVERFLOW_A``, status 3, padding of a record cut by a reset, every record delivered to a host that waits for ``host_valid``, ``QUEUE`` highest level
     - R1, S3, overflow
   * - ``spi_traffic``
     - RMII pins on both networks that hold each value only from 10 ns after a rising edge of the reference clock (the PHY's latest clock-to-output) to 2 ns after the next (its least hold) and carry the inverted values in between, with a high time of 7 ns (35%). Counter reads, a counter clear, a schedule change, a new schedule entry and a buffer ring change during line-rate traffic. Then an expected length, ``rx_er``, three trailing dibits, frames of 22, 65, 66, 67 and 69 bytes into a ring of 256 slots wrapping from slot 254, runts of 0, 1 and 17 bytes, a carrier without a delimiter, saturated counters, a foreign EtherType, a foreign high byte, a 16-byte frame, an unscheduled stream, a receive window that wraps through the second, four frames against a window of ticks 400 to 600 (51.2 us to 76.8 us at 128 ns) whose first words enter the core 49, 53, 75 and 79 us after a ``pps``, on alternate networks, and a new TAG. Last, ``COMPLETION_BASE`` written from 0x8BF131F0 to 0x944A11E0, and ``COMPLETION_SIZE`` from 3 to 5 with index bits 4:3 not both 0, each with its 40th ``spi_sclk`` edge 5, 6, 7 and 8 core cycles before the bench takes the header beat of a completion of a frame with a CRC error. At the end, entries 82 and 85 of both schedule tables read back: entry 82 differs between A and B since its change during traffic (B's is not valid), and entry 85's window fills the high word.
     - register reset values, unused address, a write cut short, ``COMPLETION_BASE`` bits 3:0, ``TIME`` against the model's count (section Release 1.4), ``TICK_INCREMENT`` read back after each write and after a ``pps``, the two middle frames inside the 128 ns window and the outer two outside, ``SECONDS``, ``LATENCY_A/B`` clear, ``QUEUE`` clear, each schedule entry read back as written, low and high word
     - tables and registers, the sampling edge of the RMII receivers
   * - ``mbist``
     - IDCODE with its first TCK edge at the third after ``trst_n`` rises, scans through Pause-DR, Pause-IR and Exit2, scans with no bit shifted, BYPASS, an unused instruction, five TMS-high cycles, an MBIST start refused with port A running, an Update-DR with nothing shifted, starts on table 6 and 7, then MBIST starts swept in 4 ns steps against a CONTROL write of 0 until one is taken, a CONTROL write during the run, ``trst_n`` pulsed during the run with IDCODE after it. Then a run with a stuck cell in staging buffer B (bit 13 of word 0x16D reads 1 on either port), starts against a history write (``TABLE_CONTROL``) at the offset where the CONTROL sweep's start was first taken and at the five offsets before it, a history read during a run, then tables reloaded and traffic, and last a good frame on A kept by a soft reset of both ports with the host stalled and an MBIST start during its wait
     - capture 0101, status through the TAP and in STATUS and MBIST_RESULT, run length at least 9000 core cycles, status stable after done, a taken start with the ports still in reset, CONTROL unchanged by a write during the run, no busy and the written fields in TABLE_CONTROL for tables 6 and 7. The faulty run: MBIST_STATUS exactly 0x5B49 (done, pass clear, failing macro 1, failing address 0x16D), STATUS done without pass, MBIST_RESULT 0x1B69. Against the history write: starts refused (MBIST_STATUS bit 15) with the write made at once, up to the offset before the CONTROL sweep's; the start taken at that offset, the write busy throughout the run, a ``TABLE_DATA_LOW`` write during the wait ignored, busy clear once the run has ended, and the entry then read back as written. The read: busy throughout the run and the entry read as 0, which March C- leaves in every word. Both runs done and passing. The start during the kept frame's wait refused and nothing running, and the frame then sent whole.
     - R6, MBIST failure, table accesses against MBIST, a start while a kept frame is still sent
   * - ``review_cases``
     - Cases a to d of the design review, the testbench cases of the protocol models (Redundancy protocol models, section Testbench cases) as far as the pins reach them, a reset of A while its first header waits behind B's record, two frames of a stream in flight with a ring of two slots, and held copies released or cancelled in the cycle in which they open
     - history records read back, completions within 5 us after the held copies
     - S1 to S4, protocol models

Review cases and protocol cases
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus at the pins
   * - a (S1)
     - A receives 8, 9, 11 while B receives 8, 9, 10, with 11 on A and 10 on B starting together. Both are delivered into different slots of the stream's ring.
   * - b (S2)
     - 18 pairs in which one copy fails (CRC, four bytes too long, or ``rx_er``) and the other is good, the starts 40 ns apart at most, with B's reference clock 0.25% slow so that the sub-cycle offset moves from pair to pair. Each pair is followed by the next number on both networks.
   * - c (S3)
     - With ``host_ready`` low, a 1518-byte frame on A fills most of its staging buffer. The next number arrives on A and, 2 us later, on B. A's copy overflows with status 3 and B's held copy is delivered.
   * - d (S4)
     - 100 to 104, then a restart at 0, on both networks with B two frames behind and a gap of 40 us after 1. The record is cleared once B has sent 1. No number is delivered twice.
   * - release crossing a held copy's bad end
     - A's 300-byte copy is tentative, B's 64-byte copy is held and ends bad, A's soft reset is taken within 60 ns of that end, three times
   * - good end followed by a port reset
     - A's reset is taken at A's good end, B's copy arrives 4.5 us after A's
   * - lookup against a queued commit
     - B's lookup is swept in 50 ns steps across A's frame end
   * - reset of the tentative port, of the holding port
     - soft reset 500 ns after the held copy's lookup
   * - corrupted copy on the holding port
     - B holds 60 and ends good while A's long copy of 60 is still arriving; B's next frame, 61 corrupted to read 60, is dropped
   * - held copy that ended good
     - A holds 70 and ends good, A's 71 is accepted behind it, B's long copy of 70 then fails. A delivers 70, then 71.
   * - reset of a port around its own decision
     - the soft reset taken at A's word 4, 100 ns and 200 ns later
   * - SPI clear against a lookup and a commit
     - a history clear taken at a pair's lookup, then at its end
   * - reset of a port whose first header waits
     - With ``host_ready`` low, B's 300-byte frame holds the host port and A's 300-byte frame starts 3 us later. A's soft reset is taken 12 us after B's start, while A's first header has not been granted. A has sent no data, so it gives no completion, or one with buffer address 0 and its ring unchanged, or one with the ring's next buffer and the ring advanced.
   * - two frames in flight with a ring of two slots
     - Stream 36 has a ring of two slots at block 0x4000. A's 300-byte frame of 64 takes slot 0. B's 65 and 66 (A lost them, B lost 64) follow from 3 us later. 65 takes slot 1, and 66 takes slot 1 again, since slot 0 still takes 64.
   * - held copy released or cancelled as it opens
     - B's 86-byte copy is held while A's 128-byte copy is tentative. The edge of B's clock that samples the last dibit of B's byte 20 comes 2 ns before or after the edge at which A's carrier end is seen, with A's end placed in the middle of a core cycle. A's copy ends good (B's copy dropped) or with a CRC error (B's copy delivered). Then A is reset by a CONTROL write whose 40th ``spi_sclk`` edge comes 11, 12 or 13 core cycles after B's byte 20, 2 us before A's end (B's copy delivered). Every copy of B that is delivered, and B's next frame alone after one that is dropped, must give its completion within 5 us of its end.
   * - held copy released or cancelled as its port's reset is taken
     - B's 64-byte copy is held against A's 400-byte tentative copy, 2 us behind it, and ends good. A's copy then ends with a bad FCS, which releases B's copy, or good, which cancels it. A's last word enters the clock-crossing FIFO in the middle of a core cycle, and the 40th ``spi_sclk`` edge of a CONTROL write that resets B comes half a cycle after a core edge 4, 5 or 6 cycles later, so that B's reset is taken at the edge of the release or cancel or one or two edges after it. A released copy must give a completion of status 0 and length 64 and a cancelled one none, and counters B, written 0 before each pair and read while B is still in reset, must read good 1 alone or dropped 1 alone.
   * - held copy whose end meets its port's reset
     - B's 64-byte copy is held against A's 400-byte tentative copy and ends about 17 ns after it. A's copy ends with a bad FCS, which releases B's copy, or good, which cancels it. A's last word enters the clock-crossing FIFO in the middle of a core cycle, B's last word enters its own within 0.5 ns of 1, 2 or 3 core cycles later, and the 40th ``spi_sclk`` edge of a CONTROL write that resets B comes half a cycle after a core edge 4 cycles after A's last word, so that B's reset is taken at the edge that starts the pulse's cycle and B's copy ends good in the cycle before that edge, one cycle earlier, or one cycle later (the reset's first cycle). Counters B are written 0 before each pair and read 5 us after A's end, after B's reset is cleared, with the history of the stream. Released, B's copy must count good 1 exactly where it gave a completion of status 0 and length 64, with no other count and no other completion, and the history must hold its number exactly then. Cancelled, it must give no completion, the history must hold the number, and counters B must read dropped 1 alone where B's copy ended one cycle earlier, and nothing otherwise.
   * - held copy dropped by its port's reset
     - A's 240-byte copy is tentative while B's 64-byte copy is held and ends good, and B's soft reset is set 10 us and cleared 5 us before A's copy ends good. B's copy must give no completion and no count. In the next pair A's 128-byte copy fails on its FCS while B's 400-byte copy is still arriving. Counters B must read 0 before B's copy ends, and good 1 alone after it, with a completion of status 0 and length 400.

The protocol models' cycle-by-cycle traces and the lookup behind a port's own commit need two lookups on one port closer than line rate allows, so they stay with the unit testbench.

Host-port checks
----------------

These checks run throughout every run, except where a run is named, and fail the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - output edge
     - ``host_valid`` and ``host_data`` change only on a core edge at which ``host_clk`` falls, and ``host_clk`` toggles on every core edge
   * - ready sampling
     - ``host_ready`` changes just after every core edge, and a beat is taken only at a rising edge of ``host_clk`` with ``host_valid`` and the ``host_ready`` seen there both high. A chip that samples it on another edge repeats or loses beats, which the record parser and the buffer images catch.
   * - records
     - a header of type 1 or 2 with bits 11:5 at 0 and 1 to 16 beats, completions of 8 beats at ``COMPLETION_BASE + 16 * index``, data records of whole words in a known ring, chunks of a frame contiguous from byte 0, no byte written twice, nothing after a frame's completion
   * - settings of a completion
     - the address and beat 7 of a completion from one copy of ``COMPLETION_BASE`` and ``COMPLETION_SIZE``, the index counting every completion since ``rst_n`` and masked to ``COMPLETION_SIZE`` bits. A record whose header comes within 2 us of a write of either register, and before any record with the new settings, may carry the settings before the write.
   * - buffer ring
     - the first data record of a frame in the next slot of its stream's ring, or in the slot after it when the next slot's buffer still takes a frame of the other port, so that no two frames in flight share a buffer
   * - completion after data
     - a good completion finds every byte of its frame already written and the bytes beyond its length 0
   * - frame without data
     - a completion of a frame that wrote no byte gives buffer address 0 or the ring's next free buffer, and the next frame of its stream takes the slot that follows
   * - ready after valid
     - a host that raises ``host_ready`` only once it sees ``host_valid`` receives every record (``backpressure``)
   * - reset
     - ``host_valid`` low during ``rst_n``, ``spi_miso`` low while ``spi_cs_n`` is high, ``tdo`` never unknown
   * - decision latency
     - ``LATENCY_A`` and ``LATENCY_B`` at 11 or less at the end of every run

Figures
-------

``frame_cycles`` is taken in the ``workload`` run. For each port, the frames that the port received and delivered itself form runs of consecutive frames, and the spacing is the least-squares slope of their completion times in core cycles against their frame numbers, with one intercept per run. The worse port's spacing, times the core period, must be at most 6,723.7 ns, which is the line rate of 790 cycles at 8.511 ns and 840.46 cycles at 8.000 ns. The figure is that spacing rounded to whole cycles. A completion can wait for a record of the other channel, and the slope keeps that wait at the ends of a run out of the figure. ``accept_latency_cycles`` is the larger of ``LATENCY_A`` and ``LATENCY_B`` at the end of the run.

What the pins do not show
-------------------------

Some rules are checked only indirectly, or not at all, from the pins:

* The decision latency is seen only as the largest value in the ``LATENCY`` registers, which the chip itself measures. The assertion in ``rx_frame`` checks every frame.
* Which frame was tentative and which held, and in which cycle two lookups met, cannot be seen. The bench brings events within a few cycles of each other and sweeps their offset, and the model accepts every order inside the windows above. The protocol models and the unit testbench cover the exact cycles.
* ``TIME`` saturates at 0x7FFFFF only after 2^23 ticks, 1.074 s at 128 ns, which no run reaches. The control unit's testbench checks the saturation and the restart on ``pps`` (Control and test units, section Verification).
* The idle cycles around each ``BIST_EN`` change (R6) are checked by the assertion in each SRAM wrapper, not here.
* The setup and hold of the SRAM macros have no model. The assertions in each SRAM wrapper require the enable of each port to change only at a rising edge of ``core_clk``, and its write enable, address and data too while the port is enabled, also when ``rst_n`` falls between two edges. ``reset_chip`` drops ``rst_n`` in a cycle in which a commit is written.
* A failing MBIST run cannot be made from the pins. The bench's model of the two-port macro holds a stuck cell that ``mbist`` switches on in staging buffer B. The other macros are the kit's models, so a failure is seen for macro 1 alone, and which of several failing macros the status names is not checked.
* Staging-buffer words that a failed frame never sends, and the exact word at which a frame overflows, are not visible. The bench checks only the bytes sent.
* Completions of good frames alone cannot fill the completion queue, because a port's next data record waits until its last completion has left the queue. Failed frames that sent no data do not wait, so ``backpressure`` fills the queue with them. Which entry a completion took is not visible, and the bench sets the queue's write pointer only by the number of completions since ``rst_n``.
* The cycle in which an MBIST start and a register write reach the core is not visible. The sweep in ``mbist`` steps the write through every core cycle around the start, with TCK restarted at a fixed phase of the core clock, and checks whichever start is taken. The history write is stepped on the same grid against the same start, ending at the offset where the CONTROL sweep's start was first taken. There the write reaches the core one cycle after the start, and 4 ns earlier in the start's cycle, so a start taken before that offset (a write in the start's cycle that does not refuse it) shows as a running MBIST where a refused one is expected.

Results
-------

The runs below were taken on the RTL with the seeds of the ``bench`` entry of ``design.json`` (Verilator 5.046). Together they took 17 s of simulation on one thread. With the stuck-cell, history-write and history-read runs added to ``mbist`` and the RMII output window in ``spi_traffic``, the sign-off's bench check measured 21.6 s and 18.7 s of processor time for all twelve in two runs of the same tree, against 16.6 s before the change, on a machine shared with other jobs (``mbist`` 1.0 s before, 1.2 to 1.7 s after). The seconds below are from the second run. All twelve runs also pass in the four-state simulator (``make bench-four-state``), ``spi_traffic`` only since its wait for the end of the receive window became a delay: a wait on ``$realtime`` alone never woke there, and the run stopped on its watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Result
     - Seconds
   * - ``workload``
     - 1
     - pass, ``frame_cycles`` 790, ``accept_latency_cycles`` 8
     - 2.9
   * - ``first_wrap_restart``
     - 2
     - pass
     - 1.0
   * - ``bad_copy``
     - 3
     - pass
     - 0.4
   * - ``reset_port_a``
     - 4
     - pass
     - 0.5
   * - ``reset_port_b``
     - 5
     - pass
     - 0.8
   * - ``clock_stop``
     - 6
     - pass
     - 0.4
   * - ``reset_chip``
     - 7
     - pass
     - 1.1
   * - ``max_frames``
     - 8
     - pass
     - 2.0
   * - ``backpressure``
     - 9
     - pass, completion queue highest level 16
     - 2.0
   * - ``spi_traffic``
     - 10
     - pass
     - 2.0
   * - ``mbist``
     - 11
     - pass, start taken with the CONTROL write 0 ns after it, run of 10901 core cycles, the stuck cell reported as MBIST_STATUS 0x5B49, starts against the history write refused from -20 ns to -4 ns and taken at 0 ns
     - 1.2
   * - ``review_cases``
     - 12
     - pass
     - 4.2

Two completions of ``review_cases`` first named the ring's next buffer for frames that had sent no data (stream 34 number 14 on port B, whose held copy failed after its release, and stream 72 number 1 on port A, reset while its first header waited). The DMA takes the buffer when it prepares the first chunk, and the failure reached it after that. The interface now allows either outcome for a frame that fails before any data has left (buffer 0 with the ring unchanged, or the next buffer with the ring advanced), and the scoreboard follows the ring in the second case.

Coverage and mutants
--------------------

Coverage and mutants need every run to pass, and the mutant flow needs every run to pass on the RTL as synthesis reads it. Synthesis first read ``data_next[{position, 1'b0} +: 2] = dibit`` in ``rmii_rx`` as a select at a negative offset, which the simulator of the mutant netlist returned as 0, so every run failed with no mutant on. The dibit is now written through a loop over the 16 positions. The figures below were taken with ``signoff run signoff/caisson.toml --only design,bench,coverage,mutants -j 4`` on a copy of the tree with that change and the two completions above printed without failing the run.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
     - Limit
   * - RTL lines
     - 90 % or more
     - 98.98 % (1754 of 1772)
     - 90 %
   * - RTL branches
     - 90 % or more, 41 points not reached
     - 98.08 % (714 of 728)
     - 90 %
   * - mutants, all modules
     - 20 of 30
     - 25 of 30 (2 proved equivalent)
     - 26 of 30
   * - mutants, control logic
     - 15 of 20
     - 15 of 20
     - 14 of 20

The faulty MBIST run, the history accesses against MBIST and the RMII output window were then added (runs ``mbist`` and ``spi_traffic`` above), and the same command, run from the tree itself, gave:

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
     - Limit
   * - RTL lines
     - 98.98 % (1754 of 1772)
     - 99.32 % (1760 of 1772)
     - 90 %
   * - RTL branches
     - 98.21 % (713 of 726)
     - 98.48 % (715 of 726)
     - 90 %
   * - mutants, all modules
     - 25 of 30 (83.3 %)
     - 27 of 30 (90 %, 2 proved equivalent): 12 and 26 caught
     - 26 of 30
   * - mutants, control logic
     - 15 of 20 (75 %)
     - 16 of 20 (80 %): 98 caught
     - 14 of 20

Survivor 12 is caught by the stuck cell (the run passes), 26 by the RMII output window (network A's receiver takes the inverted values and loses its frames), and 98 by the history write against the start (the start is taken with the write in its cycle). Each was also seen to fail its run on a copy of the RTL with the change made by hand, and the faulty run fails with ``+no_mbist_fault`` (no fault, the same expectations).

The points not reached are listed below. Those marked as unreachable cannot be driven from the pins and can be excluded.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Place
     - Kind
     - Reason
   * - ``dma_bufptr`` 138, ``dma_channel`` 381, ``mbist_ctrl`` 177, ``rmii_rx`` 153: ``default: begin``
     - unreachable
     - state codes that no transition produces
   * - ``stream_counters`` 91: ``default: begin``
     - unreachable
     - field 3 is never sent by ``rx_frame``
   * - ``rx_frame`` 395: ``latency_next = (latency_count == 4'd15)``
     - unreachable
     - a decision comes within 11 cycles (asserted in ``rx_frame``), so the count never reaches 15
   * - ``reset_sync`` 23: ``assign reset_n_out = test_mode ? reset_n : released;``
     - unreachable in operation
     - ``test_mode`` is held at 0 in operation, and scan is simulated on the netlist
   * - ``dma_channel`` 326 and 333
     - not reached
     - a soft reset inside the few cycles of a buffer reservation
   * - ``dma_channel`` 367
     - not reached
     - a header withdrawn within two cycles of its chunk start, with staging reads in flight
   * - ``dma_channel`` 554
     - not reached
     - a frame cut by a reset whose completion still waits for the queue after the reset ends
   * - ``rx_frame`` 426
     - not reached
     - a held copy cancelled in the cycle in which it is counted

The mutants that survive, with the reason no test at the pins catches them:

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Number
     - Change
     - Reason
   * - 15
     - ``sram_1p_256x64`` of the history, read data loaded in every cycle
     - The kit's model changes its output only on a read: the wrapper never raises REN with WEN, so a write leaves the output as it was, and with no access it holds. Every user takes the register only in the cycle after its own read, when the loaded and the held register carry the same word. They differ only after ``rst_n``, which clears the register and not the macro's output, and no user takes the register then before its next read loads it. Tried: all twelve runs on a copy of the RTL with every ``sram_1p_256x64`` register loaded in every cycle, the MBIST runs with and without the stuck cell among them; all pass.
   * - 19
     - ``sram_2p_512x32`` of staging buffer B, ``read_pending`` stuck at 1
     - As 15. In operation port A of the macro only writes and port B only reads. In MBIST the register is loaded on every BIST read through its other condition, and a BIST write never reads through. Tried: all twelve runs with every ``sram_2p_512x32`` register loaded in every cycle; all pass.
   * - 31
     - ``mbist_ctrl``, ``mbist_hold`` never set
     - ``mbist_hold`` gates the macros' functional enables from the cycle after an accepted start to the cycle after BIST_EN falls. Through that time the ports stay in soft reset (a CONTROL write is ignored while MBIST runs), table requests are held off by ``mbist_running``, which rises with ``mbist_hold`` and falls a cycle after it, and while BIST_EN is high the macros take their BIST pins alone. Of the two cycles with ``mbist_hold`` high and BIST_EN low, the one after the start can see only an access already under way, and the march's first element then writes every word; in the one after BIST_EN falls nothing requests a macro. The wrappers' assertion on BIST_EN would see an access there, but mutants are simulated without assertions. Tried: history writes against the start in the start's cycle, before it and after it, and a history read during a run (``mbist``), and all twelve runs on a copy of the RTL without ``mbist_hold``; all pass.
   * - 90 (control)
     - ``dma_bufptr``, ``prefer_b`` inverted
     - changes only which port reserves first, and the interface leaves that order free
   * - 94 (control)
     - ``rmii_rx`` of network A, ``word_valid`` without reset
     - the flop clears itself on the first reference edge while the receiver is in reset
   * - 100 (control)
     - ``dma_channel`` A, ``idle_age`` wrapping
     - delays the channel's next step by up to three cycles
   * - 104 (control)
     - ``dma_channel`` B, ``chunk_count``: the condition ``port_reset || aborted`` inverted (103 in the earlier run, described there as never loaded)
     - only the zeroing of bytes past a frame's end depends on it, and the receiver already writes those bytes as 0

Release 1.2
-----------

The testbench and the reference model are those that signed off release 1.1, unchanged. A weakness of the testbench found in this release is listed here and not fixed. The sign-off of release 1.2 on its development build (commit 967929b) gave every run a pass, ``frame_cycles`` 790 and ``accept_latency_cycles`` 8, and the measures below.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.1
     - Release 1.2
     - Limit
   * - RTL lines
     - 99.32 % (1760 of 1772)
     - 99.28 % (1936 of 1950)
     - 90 %
   * - RTL branches
     - 98.48 % (715 of 726)
     - 98.46 % (829 of 842)
     - 90 %
   * - mutants, all modules
     - 27 of 30 (90 %, 2 proved equivalent)
     - 27 of 30 (90 %, 1 proved equivalent)
     - 85 %
   * - mutants, control logic
     - 16 of 20 (80 %)
     - 16 of 20 (80 %, 1 proved equivalent)
     - 70 %

The mutants are drawn afresh from each release's RTL, so their numbers differ. Survivors 22, 90, 95 and 102 of release 1.2 are release 1.1's 19, 90, 94 and 100, with the reasons above. Mutant 93, a gate enable of an overflow counter stuck at 1, was proved equivalent, because the counter's exact load condition stays behind the gate. Three survivors are new, and the locked testbench misses each of them:

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Number
     - Change
     - Reason
   * - 8
     - ``mbist_ctrl``, the start value of bit 2 of the March element inverted when a start is accepted
     - The march then begins at a later element, and a stuck cell is still found by the elements that run. The ``mbist`` run checks done, pass and the failing macro and address, but not the length of the run or its order of elements. The gate-level MBIST check counts 10,431 cycles to done, but it is not part of the mutant runs.
   * - 13
     - ``scan_en`` stuck at 0 at its pad
     - Every testbench run holds ``scan_en`` low, since the testbench tests function only. Scan is tested on the netlist by the own scan shift check, whose chains would not shift.
   * - 107
     - ``config_regs``, the clock gate enable of port B's overflow counter inverted
     - The gate then opens only in cycles without an overflow of port B, so the counter never counts. No run makes port B overflow its staging buffer and reads the counter after it; ``backpressure`` fills port A's.

Release 1.3
-----------

The testbench and the reference model are still those that signed off release 1.1. The sign-off runs the bench at the first clock's period in ``design.json``, 8.511 ns, in both configurations, and the function is the same in both grades. Release 1.3 adds one RTL change, the test leg of ``host_ready`` (Caisson-ESR microarchitecture, section Test leg of host_ready), which carries the same pin on both of its inputs.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.2
     - Release 1.3
     - Limit
   * - RTL lines
     - 99.28 % (1936 of 1950)
     - 99.28 % (1936 of 1950)
     - 90 %
   * - RTL branches
     - 98.46 % (829 of 842)
     - 98.46 % (829 of 842)
     - 90 %
   * - mutants, all modules
     - 27 of 30 (90 %, 1 proved equivalent)
     - 26 of 30 (86.7 %, 1 proved equivalent)
     - 85 %
   * - mutants, control logic
     - 16 of 20 (80 %, 1 proved equivalent)
     - 16 of 20 (80 %, 1 proved equivalent)
     - 70 %

The new survivor is 26, the select input of the test leg's multiplexer stuck at 0. Both inputs of that multiplexer carry the ``host_ready`` pin, so the change reaches no output in any mode, and no test can catch it. The sign-off's proof of equivalence cuts instances of kit cells out, so it does not see that the two inputs are one signal and leaves the mutant a survivor. Survivors 8, 13, 22, 90, 95, 102 and 107 are those of release 1.2, with the reasons above.

Two of release 1.2's new survivors now have tests in the control unit's testbench (``tests/unit/control_tb.sv``), where the locked bench cannot take them:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Survivor
     - Test
     - Seen to fail
   * - 8
     - ``march order``: every operation at the BIST ports is compared with March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up, port A's pass and then port B's), and a run must make 10,240 of them.
     - With the mutant in a copy of ``mbist_ctrl``, the first operation is r1 at address 0 where w0 is due, and the run makes 5,634 operations. A memory that was never written with ones then also reads as failing at macro 0, address 0.
   * - 107
     - ``overflow counter A`` and ``overflow counter B``: both counters are cleared over SPI, 5 overflows of port A and 7 of port B are pulsed in a fixed pattern, some in the same cycle, and both counters are read back.
     - With the mutant in a copy of ``config_regs``, port B's counter reads 0 where 7 is due.

``make unit-control`` runs both tests in both simulators, and ``unit-control-mutants`` applies each mutant to a copy of its file, builds the unit bench with it and requires the bench to fail with the new check's message. The unit bench had already failed with both mutants before these tests were written, on its MBIST run length and on a check of ``OVERFLOW_B``, and the new tests name the behaviour that each mutant breaks. Survivor 13 (``scan_en`` stuck at 0 at its pad) stays a survivor: every run of the locked bench holds ``scan_en`` low, and the own scan shift checks are where scan is tested.

The locked bench was also run at the 125 MHz grade's period (``make check-bench-125``, 8.000 ns, each run with the sign-off's seed). Eleven runs pass. The workload run ends in ``BENCH FAIL`` on one miss, ``frame_cycles 840.2 above the goal of 790``: its completions come at line rate, which at 8.000 ns is one minimum frame every 840 core cycles, while the bench holds them to 790, the line rate at 8.511 ns. The check takes that miss alone, and only while the spacing stays within the bench's bound in time, 790 cycles at 8.511 ns or 6,723.7 ns a frame (measured 6,721.6 ns, accept latency 8 cycles). Its failing case raises the spacing to 845 cycles and fails.

The test leg changes ``caisson_core`` alone. ``make speed-equivalence`` proves ``caisson_core`` equal to its release 1.2 form register by register, with every input free, ``test_mode`` included, and the clock gates read as load enables: EQUIVALENT, none undecided, in 12 seconds. With the test input of the leg inverted in a copy of the RTL, the same proof ends NOT-EQUIVALENT.

Release 1.4
-----------

Release 1.4 replaces the 16-cycle prescaler of ``TIME`` with a tick accumulator fed by the new register ``TICK_INCREMENT`` (Caisson-ESR interface, section Local time), and changes ``ID`` to 0xCA150002 and IDCODE to 0x2CA15001. The bench and the reference model change with it, and the rest of the bench is release 1.3's. Every run writes its grade's increment before its first ``pps``, and the model counts ``TIME`` exactly (section Reference model). The sign-off runs the bench on the RTL of the patch at 8.511 ns in the 117.5 MHz grade's ECO configuration and at 8.000 ns in the 125 MHz grade's.

.. list-table:: New checks of release 1.4
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Check
   * - every run
     - ``ID`` 0xCA150002 after ``rst_n``, and arrival times against the model's ``TIME`` in 128 ns ticks at both periods
   * - ``workload``
     - frame spacing judged in time (section Figures), where release 1.3's bench held it to 790 cycles at any period
   * - ``spi_traffic``
     - ``TIME`` read in chosen cycles against the model's exact count: at 0x10000000 in the last cycle before a tick and the first after one, and then after a ``pps`` edge in a cycle that carries at 0x10000000, 0xF0000001 and 0x11057262, after a write of 0xF0000001 added in the cycle in which the accumulator holds half a tick, at 0x11057262 20 us later, and at 0, where ``TIME`` holds and stays 0 after a ``pps``. The reads after each ``pps`` edge, after the write and 20 us later are made twice, once with the accumulator under a quarter of a tick and once over three quarters, so that a quarter of a tick lost or gained shows. Frames against a receive window of 128 ns ticks (section Runs).
   * - ``reset_port_a``, ``reset_port_b``
     - ``TICK_INCREMENT`` kept while one port is in soft reset
   * - ``reset_chip``
     - ``TICK_INCREMENT`` back at 0x10000000 after ``rst_n``, IDCODE 0x2CA15001 at the first access after ``trst_n``
   * - ``mbist``
     - IDCODE 0x2CA15001

The saturation of ``TIME`` at 0x7FFFFF is checked in the control unit's testbench, in a top of its own (Control and test units, section Verification). Each new check was seen to fail on a copy of the RTL or the bench with a planted fault. The check of ``TICK_INCREMENT`` through a soft reset, for example, fails at 8.511 ns on a copy of ``config_regs`` that reloads the reset value while one port is in reset.

All twelve runs pass at both periods. The workload prints ``frame_cycles`` 790 at 8.511 ns and 840 at 8.000 ns, where its spacing is 840.19 cycles, 6,721.5 ns a frame. Coverage and mutants were measured by the sign-off's checks at 8.511 ns on the RTL of the patch.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.3
     - Release 1.4
     - Limit
   * - RTL lines
     - 99.28 % (1936 of 1950)
     - 99.13 % (1939 of 1956)
     - 90 %
   * - RTL branches
     - 98.46 % (829 of 842)
     - 98.35 % (832 of 846)
     - 90 %
   * - mutants, all modules
     - 26 of 30 (86.7 %, 1 proved equivalent)
     - 26 of 30 (86.7 %)
     - 85 %
   * - mutants, control logic
     - 16 of 20 (80 %, 1 proved equivalent)
     - 16 of 20 (80 %)
     - 70 %

The survivors are those of release 1.3, 8, 13, 22, 26, 90, 95, 102 and 107, with the reasons above. Survivors 8 and 107 are still caught by the control unit's testbench.

The own check ``check-bench-125``, which ran release 1.3's bench at 8.000 ns and let the workload miss only its bound of 790 cycles, is not run on release 1.4. The 125 MHz grade's ECO configuration runs the bench at 8.000 ns in its own sign-off, and the bench passes there.

Release 1.5
-----------

Release 1.5 adds a test for each of five faults of release 1.4 (Caisson-ESR design review, section Release 1.5) and one for the MBIST start that waits for kept frames, all in existing runs (table of runs above). The SRAM wrappers assert in every run that a macro's enable changes only at a rising edge of its clock, and its write enable, address and data too while the port is enabled. Where a test plans a frame's end into the middle of a core cycle and no start puts it within a nanosecond of it, the plan takes a quarter of a cycle on either side, since at 8.000 ns a 20 ns reference edge takes only two phases of the core cycle. All twelve runs pass at 8.511 and 8.000 ns. On release 1.4's RTL, ``reset_port_a``, ``reset_port_b``, ``reset_chip``, ``spi_traffic`` and ``review_cases`` fail, each on its fault, and ``mbist`` fails once the start no longer waits for the DMA channels.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.5
     - Limit
   * - RTL lines
     - 99.15 % (1989 of 2006)
     - 90 %
   * - RTL branches
     - 98.52 % (865 of 878)
     - 90 %
   * - mutants, all modules
     - 26 of 30 (86.7 %, 1 proved equivalent)
     - 85 %
   * - mutants, control logic
     - 16 of 20 (80 %, 1 proved equivalent)
     - 70 %

The mutants are drawn with ``test_input_leg`` kept out. Its kit mux carries the same pin on both data inputs so that the layout can put a hold delay on the test leg alone, and the first whole sign-off of release 1.5 drew survivor 27 at its select, as release 1.3 drew survivor 26 there; with it, 25 of 30 were caught (83.3 %). The survivors are 8, 13, 90, 95, 102 and 107, with the reasons above, and two new ones:

* 23, the staging buffer wrapper's ``read_pending`` stuck at 1. The read data register then loads in every cycle, but the macro's read port holds its output between reads, and the DMA channel takes each word in the fixed cycle after its read, so no output changes.
* 25, ``rst_n`` stuck at 1 in port B's clocked reset synchronizer. Port B's core side is then reset by its soft reset bit alone, which the chip reset sets to 1, two cycles after the rest of the core, while the units that take port B's outputs are still in reset.

Release 1.6
-----------

Release 1.6 adds two cases to ``review_cases`` for the count of a held copy at its port's soft reset (Caisson-ESR design review, section Release 1.6): the held copy released or cancelled as its port's reset is taken, and the held copy dropped by its port's reset (table of review cases above). On release 1.5's RTL the first fails in all six pairs at 8.511 and 8.000 ns, with seeds 1 and 12, each on its counters B read. With the whole testbench of release 1.6 on release 1.5's RTL, ``review_cases`` at 8.511 ns and seed 12 ends with those six misses and three of the model at later completions, and the second case reads its counters as expected. The second fails on a copy of release 1.6's RTL whose port reset leaves the held copy's wait set, on the counters B read made while the port's next held copy still arrives. The reference model alone catches neither: it allows a held copy that its port's reset drops to count 0 or 1 as dropped and as an error, and on the second case the totals at the end of the run are the same, so the cases read the counters themselves. ``review_cases`` runs 2.89 ms of simulated time in place of 2.35 ms, with its watchdog at 3.5 ms. All twelve runs pass at 8.511 and 8.000 ns and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.6
     - Limit
   * - RTL lines
     - 99.16 % (1997 of 2014)
     - 90 %
   * - RTL branches
     - 98.52 % (868 of 881)
     - 90 %
   * - mutants, all modules
     - 26 of 30 (86.7 %, 1 proved equivalent)
     - 85 %
   * - mutants, control logic
     - 16 of 20 (80 %, 1 proved equivalent)
     - 70 %

The figures are from the sign-off of the release build (runs/release_1_6.rst). The survivors are 8, 13, 23, 25, 91, 96, 102 and 107. 91 and 96 are release 1.5's 90 and 95 (``prefer_b`` of ``dma_bufptr`` inverted, ``word_valid`` of ``rmii_rx`` without reset), numbered one higher in this draw, and the reasons above stand for all eight.

``spi_traffic`` reads entries 82 and 85 of schedule A and schedule B back at its end through ``TABLE_CONTROL`` and checks each against the entry written, beside the reference model's check of every table read (table of runs above). It is the only run that reads a schedule table. On a copy of the RTL whose ``config_regs`` selects schedule A's read data for table 1 in place of table 0, so that table 0 reads counters B and table 1 reads schedule A, the run fails at 8.511 ns with seed 1 on six misses: schedule A entries 82 and 85 both read 0x00000000000B0001, the word held at the read port of counters B, which the access does not read, and schedule B entry 82 reads schedule A's 0x0000000000000840. On the RTL all twelve runs pass at 8.511 ns with seed 1 and at 8.000 ns with seed 12, and ``spi_traffic`` passes in the four-state simulator at both periods. The sign-off's bench, coverage and mutants on the tree with this read-back (``make signoff-ci`` at commit 09693ae) gave the figures and the eight survivors above.

Release 1.7
-----------

Release 1.7 adds a case to ``review_cases`` for a held copy whose end meets its port's soft reset (Caisson-ESR design review, section Release 1.7, and the table of review cases above). It makes six pairs: B's copy ends in the cycle before the edge at which B's reset is taken, one cycle earlier or one cycle later, and A's copy ends bad, which releases B's copy in the reset's first cycle, or good, which cancels it there. On release 1.6's RTL the run fails at 8.511 ns with seed 1 and at 8.000 ns with seed 12, each with 8 misses: the released copy that ends in the cycle before the reset's edge counts good 1 with no completion, and its cancelled twin counts dropped 1. The reference model then finds no allowed outcome at the next history reads and at the end of the run, since the counters read that the RTL gave had ruled out the outcome without delivery. On release 1.7's RTL all twelve runs pass at 8.511 ns with seed 1 and at 8.000 ns with seed 12, and ``review_cases`` passes in the four-state simulator at both periods. ``review_cases`` runs 3.14 ms of simulated time, with its watchdog at 4.0 ms.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.7
     - Limit
   * - RTL lines
     - 99.16 % (2002 of 2019)
     - 90 %
   * - RTL branches
     - 98.52 % (868 of 881)
     - 90 %
   * - mutants, all modules
     - 26 of 30 (86.7 %, 1 proved equivalent)
     - 85 %
   * - mutants, control logic
     - 16 of 20 (80 %, 1 proved equivalent)
     - 70 %

The figures are from the sign-off of the release build (runs/release_1_7.rst). The survivors are 8, 13, 23, 25, 91, 96, 102 and 107, the same mutants as in release 1.6's draw, and the reasons above stand for all eight.

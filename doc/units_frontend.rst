Network front end
=================

Each network port has its own receive path of five units. ``rmii_rx`` runs on the port's reference clock and turns dibits into 37-bit words, ``rx_cdc_fifo`` carries the words into the ``core_clk`` domain, ``rx_frame`` checks and stores each frame and talks to the classifier, the redundancy unit and the DMA, ``classifier`` looks the frame up in the port's schedule table, and ``stream_counters`` keeps the port's per-stream counters. ``rx_frame`` contains ``crc32_word``. The word format, the acceptance pipeline and the close status codes are given in the microarchitecture document (Caisson-ESR microarchitecture, section Frame path), and the frame, table and register formats in the interface document.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Unit
     - Clock
     - Reset
   * - ``rmii_rx``, write side of ``rx_cdc_fifo``
     - ``rmii_x_clk``
     - ``rmii_x_rst_n``
   * - read side of ``rx_cdc_fifo``, ``rx_frame``, ``crc32_word``
     - ``core_clk``
     - ``port_x_rst_n``, and ``core_rst_n`` for the held copy's count in ``rx_frame``
   * - ``classifier``, ``stream_counters``
     - ``core_clk``
     - ``core_rst_n``

RMII receiver
-------------

The pins are registered twice before use. A dibit is taken when ``crs_dv`` is high in its own cycle or in the next one, so the single low cycles of a toggling ``crs_dv`` at the end of carrier still carry data. The carrier has ended when both registered samples are low. The two input stages have no reset and keep sampling during reset, so the receiver knows at the end of a reset whether it is inside a carrier.

.. list-table:: Receiver states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - ``SKIP``
     - ignores the pins
     - ``HUNT`` at the end of carrier
   * - ``HUNT``
     - looks for one or more dibits 01 followed by 11
     - ``DATA`` after the 11
   * - ``DATA``
     - stores dibits, least significant first, and counts bytes
     - ``HUNT`` at the end of carrier, ``SKIP`` at byte 1523

``SKIP`` is the reset state, so a frame in progress when the reset ends is ignored to the end of its carrier, while a preamble that starts after the reset is found. A full word is held until the first byte of the next word is complete, because only then is it known not to be the last word. At the end of carrier the held word, or the partly filled word, goes out as the last word one reference cycle later. Bytes of the last word beyond the frame read as 0. Words therefore leave the receiver at least two reference cycles apart, which ``crc32_word`` relies on.

The last word carries the error flag when ``rx_er`` was high in any data cycle or when the frame reached byte 1523. One to three dibits left over after the last complete byte are dropped without an error. In the last case the word holding byte 1523 is sent as the last word and the rest of the carrier is ignored.

Clock-crossing FIFO
-------------------

The FIFO holds eight words in flops written on the reference clock. The write pointer is kept in binary and in Gray code, and the Gray code crosses to ``core_clk`` through ``sync_2ff``. The read side compares it with its own pointer and loads the next word into the output register whenever that register is empty or taken. ``rx_frame`` takes every word in the cycle it is offered and words arrive at least two reference cycles apart, so the FIFO holds at most one word in normal operation and has no full check.

Each side can be reset alone. A second ``sync_2ff`` clocked by ``core_clk`` and reset by ``rmii_x_rst_n`` (data input tied to 1) tells the read side that the write side is out of reset. After its own reset, and whenever the write side is in reset, the read side drops its output and then, three cycles after the write side is seen out of reset, sets its read pointer to the synchronized write pointer. The FIFO comes out of either reset empty, because the multi-bit jump of the write pointer to 0 is never compared against. Words written just before or during a reset are lost. A frame cut by the reset is seen by ``rx_frame`` without its first or last word and is discarded or timed out.

Frame logic
-----------

``rx_frame`` takes word 0 of a frame (first flag set) at the FIFO output, notes the write address as the frame's first address and ``time_now`` as its arrival time, and writes every word into the staging buffer one cycle later. ``stage_write_pointer`` is the write address register itself, so it reaches a word's next address one cycle after the word is written. The CRC runs over every word.

.. list-table:: Steps of a frame (cycle 0 is the word at the FIFO output)
   :header-rows: 1

   * - Word or event
     - Cycle
     - Action
   * - word 3
     - 1
     - tag compare, ``classify_valid`` with the stream and the arrival time
   * - schedule result
     - 4
     - ``classify_done``. A frame not valid or outside its window is rewound.
   * - word 4
     - 1
     - ``lookup_valid`` with the stream and the sequence number, if the schedule result passed
   * - ``decision_valid``
     - 1
     - ``latency_valid``, and on accept or hold ``frame_open``
   * - last word
     - 2 or 3
     - CRC result
   * - close
     - 4 or 5
     - ``frame_close`` and ``end_valid``, at least one cycle after ``frame_open``

A frame is good when the residue of the CRC over all its bytes is right, the error flag of its last word is clear, it has 1522 bytes or fewer, its length equals the schedule's expected length (0 is not checked) and it did not overflow. A frame is untagged when word 3 is the last word or does not hold the tag, or when the frame ends before word 4 holds two bytes (shorter than 18 bytes). A dropped frame is rewound. The write address returns to the frame's first address, the rest of the frame is not written, and nothing is sent to the DMA.

.. list-table:: Outcome of a frame
   :header-rows: 1

   * - Case
     - To the DMA
     - ``end_valid``, ``end_good``
     - Counter field or pulse
   * - untagged
     - nothing
     - none
     - ``untagged``
   * - not scheduled or outside the window
     - nothing
     - none
     - 2
   * - decision duplicate or late
     - nothing
     - none
     - 1
   * - accept, or hold released before the end
     - open, close 0 or 1
     - 1, good
     - 0 when good, else 2
   * - hold, cancelled before the end
     - open, close 0 or 1
     - 1, good
     - 1, at the cancel
   * - hold, ended bad while held
     - open, close 1
     - 1, 0
     - 2, at the end
   * - hold, ended good while held
     - open, close 0
     - 1, 1
     - 0 at the release, 1 at the cancel

``decision`` is 0 for a duplicate, 1 for accept, 2 for hold and 3 for a late copy. ``end_valid`` is sent once for every frame decided accept or hold, including a held copy already cancelled, which the redundancy unit ignores. ``held_release`` and ``held_cancel`` go to the held copy that has ended and still waits, if there is one, else to the frame being received. A pulse for the frame being received can come in the cycle in which it is opened to the DMA. The counter event of a held copy that waits can meet an event of the next frame in the same cycle. The frame's event goes first and the held copy's event follows in the next free cycle.

Special cases
~~~~~~~~~~~~~

Port reset. The DMA channel keeps the frames that ended good before a port reset in the staging buffer. In the first cycle after its reset ``rx_frame`` therefore loads its write address from ``stage_read_pointer``, which the channel points behind those frames during the reset. A release or cancel of a held copy that ended good can come in the first cycle of the reset, and the DMA channel and the history act on it there where they took the copy's end before the reset. The held copy's wait and its counter event, with the stream and field of the counter output, are therefore reset by ``core_rst_n``. ``held_closed``, also on ``core_rst_n``, is set from the cycle after the one in which the copy's ``frame_close`` and ``end_valid`` went out while the wait stays set. Those outputs keep the port's reset, so where the reset asserts at the edge that registers them they never reach the DMA channel or the redundancy unit, and ``held_closed`` is still clear in the reset's first cycle. A pulse in that cycle counts only with ``held_closed`` set, and the port's reset clears the wait at the end of the cycle. The count then reaches the counters one to three cycles later as usual.

Overflow. A word is written only when the address after it differs from ``stage_read_pointer``, so one word of the ring is always free. A frame that has been opened and finds the buffer full is closed at once with status 3 and the bytes written so far, and the rest of it is discarded. A frame that finds the buffer full before its decision, or whose decision comes while ``descriptor_full`` is high, is never opened. It is rewound, and on accept or hold ``end_valid`` follows with ``end_good`` low. Both cases pulse ``overflow`` and count field 2. A frame that is dropped for another reason is not counted as an overflow.

Timeout. While a frame is being received, 512 cycles without a word end it with the error flag, which covers a reference clock that stops in mid-frame. Words that follow without a first flag are ignored. A first word while a frame is still being received ends that frame the same way, and the new frame is ignored.

Latency. The decision latency is counted from word 4 at the FIFO output (cycle 0) to the cycle in which the decision is registered, and is reported with ``latency_valid``. A concurrent assertion checks that no lookup waits beyond cycle 10, so every decision is registered by cycle 11. Two more assertions check that the schedule result is back when word 4 of a tagged frame arrives (word 4 comes at least six reference cycles after word 3) and that no frame starts while the previous one is still being resolved.

CRC
---

``crc32_word`` keeps the reflected CRC-32 register, which starts at all ones on the first word. A word's bytes 0 and 1 are added in the cycle it arrives and bytes 2 and 3 in the next cycle, each half as one or two byte steps as the byte count requires. One cycle after the last byte the register is compared with 0xDEBB20E3, the residue of a frame with a correct FCS in this bit order (0xC704DD7B in the usual notation). ``result_valid`` and ``result_good`` follow one cycle later, two or three cycles after the last word. An assertion checks that a word never arrives while the upper half of the previous word is pending.

Classifier
----------

A lookup drives the schedule SRAM in the cycle of ``classify_valid`` and answers with ``classify_done`` three cycles later, which is within the eight cycles allowed. ``classify_stream`` and ``classify_time`` are held by ``rx_frame`` until then. The result is registered together with the expected length.

.. list-table:: Schedule result
   :header-rows: 1

   * - Output
     - Value
   * - ``classify_scheduled``
     - entry bit 11 (valid)
   * - ``classify_in_window``
     - 1 when bit 12 is clear, else open ≤ time ≤ close, or time ≥ open or time ≤ close when close < open
   * - ``classify_length``
     - entry bits 10:0

A table access from the configuration registers takes the SRAM in a cycle with no lookup, as one read or one write. ``table_done`` comes two cycles after the access, with the read data taken straight from the SRAM wrapper, and the request is not taken again for two more cycles.

Stream counters
---------------

Events from ``rx_frame`` enter a four-entry queue. A sequencer takes one event at a time. It reads the stream's entry, increments the field with saturation when the read data arrives two cycles later, and writes the entry back in the following cycle. The next access starts after that write, so updates of one stream follow each other through the SRAM and none is lost. An update takes four cycles, which leaves the queue empty between frames at line rate.

.. list-table:: Sequencer states
   :header-rows: 1

   * - State
     - Action
   * - ``IDLE``
     - starts the oldest event, else a pending table access
   * - ``UPDATE_READ``, ``UPDATE_WAIT``
     - read of the entry in flight
   * - ``UPDATE_DATA``
     - increments the field, the write follows in ``IDLE``
   * - ``TABLE_READ``, ``TABLE_WAIT``, ``TABLE_DATA``, ``TABLE_END``
     - one table read or write, ``table_done`` in ``TABLE_DATA``

A table access is started only in ``IDLE`` with the queue empty, so it is ordered after every update already queued and before every later one, and a table write is never overwritten by an update that read the entry before it. An assertion checks that the queue never overflows.

Size
----

.. list-table:: Trial synthesis at the slow corner, one port (estimate)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``rmii_rx``
     - 377
     - 100
   * - ``rx_cdc_fifo``
     - 1,371
     - 359
   * - ``rx_frame`` with ``crc32_word``
     - 1,414
     - 257
   * - ``classifier``
     - 328
     - 19
   * - ``stream_counters``
     - 486
     - 95

Every unit meets the 8.511 ns clock at the slow corner by the estimate, ``rx_frame`` with the least margin (1.1 ns). The FIFO is larger than planned, because its eight 37-bit entries need 296 flops, each with a hold multiplexer, and a 37-bit eight-way read multiplexer.

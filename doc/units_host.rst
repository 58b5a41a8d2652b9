DMA, completion queue and host port
===================================

The host side of the core moves accepted frames from the two staging buffers to the host port. Each network port has a DMA channel that keeps a queue of the frames its ``rx_frame`` has opened and sends their words as records of up to 8 words while the frames still arrive. After the last data record of a frame, the channel pushes a completion entry into the completion queue. An arbiter takes whole records from channel A, channel B and the completion queue in turn and hands them beat by beat to the host port, which drives the pins. The record formats are given in the Caisson-ESR interface, section Host port, and the completion entry layout in the Caisson-ESR microarchitecture, section DMA and host port.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - File
     - Function
   * - ``dma``
     - ``rtl/dma.sv``
     - two channels, buffer-pointer access, completion records and arbiter
   * - ``dma_channel``
     - ``rtl/dma_channel.sv``
     - descriptor queue, chunking, staging reads and the record beats of one port
   * - ``dma_bufptr``
     - ``rtl/dma_bufptr.sv``
     - buffer reservations and table access on the buffer-pointer SRAM
   * - ``dma_completion``
     - ``rtl/dma_completion.sv``
     - completion pushes, completion index and completion record beats
   * - ``dma_arbiter``
     - ``rtl/dma_arbiter.sv``
     - round robin over whole records and the beat register towards the host port
   * - ``completion_queue``
     - ``rtl/completion_queue.sv``
     - ``DEPTH`` entries of ``WIDTH`` bits in flops, one clock gate per entry
   * - ``host_port``
     - ``rtl/host_port.sv``
     - output registers, forwarded clock and ready sampling

Frame channels
--------------

A channel holds up to 16 frames. ``frame_open`` writes a descriptor with the hold flag, stream, sequence number, first staging address and arrival time. ``frame_close`` writes the status and length into the newest descriptor, which may be the one opened in the same cycle. ``descriptor_full`` is registered and is high while 16 descriptors are held. A frame leaves the queue when its completion is pushed, or at once when it is cancelled and closed (a cancelled held copy, or a frame dropped by a port reset).

The channel works on the oldest descriptor only. It takes the stream's buffer from the buffer-pointer table when the first chunk of the frame is readable, then sends chunks until the frame is closed and every word has gone out, and then pushes the completion. A chunk is a data record of 2 to 16 beats, and each 32-bit word goes out low half first.

.. list-table:: Chunk size
   :header-rows: 1

   * - Frame state
     - Chunk
   * - open
     - 8 words once 9 words are readable. The newest word is held back, so the last word of a frame always goes out after the close.
   * - closed with status 0
     - the smaller of 8 and the words left in the frame
   * - closed with another status
     - none, the completion follows

A word is readable when ``stage_write_pointer`` has passed it. The DMA registers the pointer on entry, so a word is read at least four cycles after the cycle in which it is written. Every word of a frame is published before its close, so a closed frame does not wait for the pointer, which reads 0 while the port is in reset. Bytes beyond the frame length in the last word are sent as zeros. ``stage_read_pointer`` is the first address of the oldest descriptor and keeps its value while the queue is empty. During a port reset it shows the write pointer seen before the reset, where ``rx_frame`` resumes. Each channel reads at most two words ahead of the beats, which lets a record run at the full beat rate.

A channel sends the first data record of a frame only after the completion of its previous frame has left the completion queue. All records of one port therefore go out in frame order, with each completion after the last data record of its frame.

Buffer reservation and table access
-----------------------------------

A reservation is a read-modify-write of the stream's buffer-pointer entry. The buffer is the block (base + slot), where slot is the next-slot field as stored, and its host byte address is the block times 2048. The next-slot field is written back as (slot + 1) modulo 2 to the power of the ring field, or modulo 256 for ring fields of 8 and above. Chunk addresses are the buffer address plus four times the words already sent, so no adder is needed on the host address. The requests from the channels alternate when both wait.

During one long frame on one port, the other port can go round the whole ring, and the stored slot can then be the one whose buffer the first channel is still filling. ``dma_bufptr`` keeps a copy of each channel's block, loaded on its ``reserve_done`` and released by its completion push grant. A reservation whose block the other channel holds still writes back the advanced slot but gives no ``reserve_done``. The request stays up and is served again from the slot after it, so the frame takes that slot and the field is left at (slot + 2) under the same modulo. The block and its compare are formed from the entry register, not from the SRAM read data.

A table access from the configuration registers takes the SRAM only when no reservation waits, and never between the read and the write of a reservation. The table is the DMA's alone, so the access is atomic against traffic. The read data is the SRAM wrapper output itself.

.. list-table:: Buffer-pointer SRAM use
   :header-rows: 1

   * - Operation
     - SRAM cycles
     - Done
   * - reservation
     - read, then write four cycles later
     - ``reserve_done`` with the block, in the cycle of the write
   * - reservation of a held block
     - read, then write four cycles later, then the reservation again
     - none until the second reservation
   * - table read
     - read
     - ``table_done`` three cycles after the read, data on ``table_read_data``
   * - table write
     - write
     - ``table_done`` in the cycle of the write

Completions
-----------

The two channels push through one registered port. A grant is given only while ``cq_full`` and the push of the previous cycle are both low, so the queue is never overrun, and the channels alternate when both push. The completion source turns the oldest entry into an 11-beat record and pops the entry as it loads the last beat. The index counts every completion record from 0 after ``rst_n`` and is masked to ``COMPLETION_SIZE`` bits where it is used. ``COMPLETION_BASE`` and ``COMPLETION_SIZE`` are registered on entry, because they come from across the core. The record's address and masked index are loaded together in every cycle between records and held from the header to the last beat, so both address beats and beat 7 come from one copy of the settings.

The completion queue is a plain first-in first-out of ``DEPTH`` entries. Each entry has its own ``clock_gate``, whose enable is the push decoded with the write pointer and whose test enable is ``scan_en``. ``valid``, ``full`` and ``level`` are registered from the next level, so a pop or a push shows in the next cycle. Pointers wrap at ``DEPTH``, which need not be a power of two.

Host arbiter and host port
--------------------------

The arbiter serves channel A, channel B and the completion queue in that order of rotation, starting after the last source served, and keeps a source until the last beat of its record has moved into the beat register. A source is committed to its record from the cycle it is chosen.

``host_clk`` is a toggle register, reset to 0. The host port keeps one beat in its output registers, which drive the pins with no logic after them.

.. list-table:: Host port edges
   :header-rows: 1

   * - Core edge
     - Action
   * - ``host_clk`` rises
     - ``host_ready`` is sampled. The beat on the pins is taken when ``host_valid`` and the sample are both high.
   * - ``host_clk`` falls
     - ``host_valid`` and ``host_data`` load the next beat, or ``host_valid`` falls when there is none. They hold while the beat on the pins has not been taken.

``beat_ready`` is high in the core cycle before a falling edge of ``host_clk`` when the pins are empty or their beat has been taken. The port moves at most one beat every two core cycles. Assertions in ``host_port`` check that the outputs change only where ``host_clk`` falls and that the ready sample changes only where it rises. The output hold check moved back one core cycle and the setup multicycle of 2 on ``host_ready`` in the constraints rest on these two rules.

Special cases
-------------

A held frame stalls its channel at the head of the queue until ``held_release``, which makes it an ordinary frame, or ``held_cancel``, which drops it without records once it has closed. The release or cancel applies to the one held descriptor of the port, wherever it is in the queue, and also to a held frame opened in the same cycle.

A frame that closes with status 1 or 3 gets a completion with that status and no further data. When it fails before its buffer was reserved, the completion carries buffer address 0 and the ring does not advance. Data already sent stays on the host for software to discard.

A port reset cuts only the frame that is still arriving, which is the newest. When the channel is working on it, the result depends on the channel state.

.. list-table:: Port reset of a frame still arriving, by channel state
   :header-rows: 1

   * - State of the oldest frame
     - Result
   * - not started (waiting in the queue or held)
     - dropped with no record
   * - buffer reserved or being reserved, no record in progress
     - completion with status 2
   * - record header waiting for the arbiter
     - header withdrawn, completion with status 2
   * - record in progress
     - rest of the record sent as zero beats, then completion with status 2
   * - completion waiting for the queue
     - completion pushed with its own status

A status 2 completion of a frame that had not closed gives four times the words written as its length. A frame in progress that had closed goes on as without the reset. Of the frames not started, every one that closed with status 0 and is not held stays in the queue and is sent whole in order, because the redundancy unit has committed its number. A release that reaches the channel in the first cycle of the reset was decided before it and still counts. The other frames are cancelled in place and leave the queue without records. The channel goes on sending the kept frames during the reset, and frames opened after the reset wait behind them.

Size and timing
---------------

A trial synthesis to the slow library, before scan insertion, gave these figures. They are estimates, because the mapping was generic and the wires were estimated from a global placement.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``dma``
     - 11,500
     - 3,190
   * - ``completion_queue``, ``DEPTH`` 16, 32, 40
     - 3,270, 6,700, 8,040
     - 1,500, 2,990, 3,740
   * - ``host_port``
     - 44
     - 19

Each queue entry costs about 210 cells (93 flops, a clock gate and its share of the read mux). The two descriptor queues hold 2,300 of the DMA flops, and their write-enable multiplexers are about 2,200 cells. With all three units together, after buffering, the worst register-to-register path met 8.511 ns at the slow corner with 0.57 ns to spare. It runs from the descriptor head pointer through the head multiplexer into the descriptor count.

At line rate, with minimum frames on both ports and ``host_ready`` high, each frame needs 49 beats (two data records and one completion), so the two ports use a quarter of the host port. The unit testbench measured 3,920 beats in 31,600 cycles for 80 frames, with at most 127 cycles from the close of a frame to the end of its completion record.

Unit testbench
--------------

``tests/unit/host_tb.sv`` drives ``dma``, ``completion_queue`` and ``host_port`` with models of the two staging buffers and of the buffer-pointer SRAM, and plays the frame side of both ports cycle by cycle. Its checker parses the beats at the pins into records and compares each with the frames in the order each port opened them. It checks headers, addresses, data, masked tail bytes, completion fields and index, ring slots, that no buffer is taken while another frame still holds it, padding and the order per port. The models report a read of a word in the cycle it is written, a read beyond the published words, and a change of a macro input other than in the time step of a rising clock edge. ``make unit-host`` runs it in the simulator and in Verilator and requires a ``FAIL`` when one staging word is corrupted (``+plant``).

.. list-table:: Testbench phases
   :header-rows: 1

   * - Phase
     - Traffic
     - Checks beyond the records
   * - basic
     - 40 frames per port of 18 to 200 bytes, some up to 1522, some on one shared stream, 10% failed, host ready
     - table reads and writes during traffic
   * - held copies
     - 40% held copies, released or cancelled before or after the close, host ready 60% of the time
     - no record of a held copy before its release
   * - backpressure
     - host stalled for 3,000 cycles at a time, words every two or three cycles
     - descriptor queue full and staging buffer full both reached
   * - completion queue full
     - short failing frames with the host stalled
     - ``full`` reached at ``DEPTH``
   * - held copies at their open
     - on each port a held copy released, then one cancelled, in the cycle of its open, each followed by a frame
     - the released copy and the later frames delivered
   * - port reset
     - reset with a record half sent, then with a frame half written
     - zero padding seen, read pointer in reset at the word where the frame side stopped, which resumes there
   * - port reset after good ends
     - host stalled, two good frames, a held copy, a failed frame and a frame still arriving on A at its reset, then a reset of B between a 1000-byte frame's close and its completion
     - the good frames whole with status 0 in order, no record of the others, no status 2 completion
   * - line rate
     - 40 minimum frames per port, one per 790 cycles
     - no frame lost, completion within 790 cycles of the close
   * - buffer held by the other channel
     - a 1000-byte frame on port A in a ring of two, then of four slots at block 0x4000, and from 352 cycles later one 64-byte frame more than the ring has slots on port B, all of one stream
     - the last frame of port B steps over slot 0, which port A still holds, to slot 1 (0x02000800), and the next-slot field is left at 2 modulo the ring size
   * - completion settings
     - one short failed frame per step, with ``COMPLETION_BASE`` switched between 0x8bf131f0 and 0x944a11e0 and then ``COMPLETION_SIZE`` between 3 and 5, 1 to 48 cycles after the close
     - address and index of each record from one copy of the settings, and the next record on the new ones
   * - chip reset
     - a buffer-pointer table write, with ``rst_n`` falling 3 ns after the edge that presents it
     - the entry written or left as it was

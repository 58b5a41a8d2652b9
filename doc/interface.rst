Caisson-ESR interface
=====================

Caisson-ESR receives time-triggered Ethernet frames on two 100 Mb/s RMII ports, network A and network B, and writes the first good copy of every (stream, sequence number) to the payload computer over a 16-bit host write port. The duplicate copy from the other network is dropped. Software configures the chip over SPI, and a JTAG TAP starts the memory built-in self-test and reads its result. This document gives what is seen at the pins and in the registers. The figures that verification needs are given here once.

Pins
----

All signal pins are 3.3 V I/O pads. Inputs have no pull resistors, outputs are push-pull and are never in high impedance.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - core clock, 117.5 MHz (8.511 ns)
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low, released synchronously inside
   * - ``rmii_a_ref_clk``
     - in
     - own
     - network A RMII reference clock, 50 MHz with a high time of 35% to 65% of the period, asynchronous to ``core_clk``
   * - ``rmii_a_crs_dv``, ``rmii_a_rxd[1:0]``, ``rmii_a_rx_er``
     - in
     - ``rmii_a_ref_clk``
     - network A receive data, sampled on the rising edge. Scan inputs in test mode.
   * - ``rmii_b_ref_clk``, ``rmii_b_crs_dv``, ``rmii_b_rxd[1:0]``, ``rmii_b_rx_er``
     - in
     - ``rmii_b_ref_clk``
     - network B, as network A
   * - ``host_clk``
     - out
     - forwarded
     - host port clock, ``core_clk`` divided by 2 (58.75 MHz)
   * - ``host_valid``, ``host_data[15:0]``
     - out
     - ``host_clk``
     - host beat valid and data. ``host_data[7:0]`` are scan outputs in test mode.
   * - ``host_ready``
     - in
     - ``host_clk``
     - host accepts the beat on this rising edge of ``host_clk``
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - asynchronous
     - SPI slave, mode 0, sampled by ``core_clk``
   * - ``spi_miso``
     - out
     - ``core_clk``
     - SPI read data, low from the third ``core_clk`` cycle after ``spi_cs_n`` rises
   * - ``pps``
     - in
     - asynchronous
     - pulse per second, rising edge starts a new second
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck`` (20 MHz)
     - IEEE 1149.1 test access port, ``trst_n`` asynchronous
   * - ``tdo``
     - out
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``, low when not shifting
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in operation. Production test only.

Clocks and resets
-----------------

``rst_n`` resets the whole chip except the TAP. The RMII clock domains take its assertion at once and the core clock domain at the second or third rising edge of ``core_clk`` after it falls. Each domain leaves reset through a synchronizer, so the chip responds from the fourth ``core_clk`` cycle after the rising edge of ``rst_n``. After ``rst_n`` both network ports are held in their soft reset (``CONTROL`` bits 1 and 0), so that software can load the tables before traffic is accepted.

The inputs of the SRAM macros change only at a rising edge of ``core_clk``, also when ``rst_n`` falls, so a write that is under way when ``rst_n`` falls leaves its entry with the old value or the new one. The core clock domain takes ``rst_n`` through synchronizers and is reset at the second or third rising edge of ``core_clk`` after it falls, so ``rst_n`` must stay low for at least two ``core_clk`` periods with the clock running.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Logic reset
     - Kept
   * - ``rst_n`` low
     - every register and state machine of the core and both RMII domains, the configuration registers (to their reset values), the completion queue. ``host_valid`` and ``spi_miso`` are low from the second or third rising edge of ``core_clk`` after ``rst_n`` falls.
     - SRAM contents (tables and counters), the TAP and its instruction
   * - port A soft reset (``CONTROL[0]`` = 1)
     - network A RMII receiver, its clock-crossing FIFO, the core-side frame logic and classifier lookups of port A. Port A's tentative frame in the redundancy unit fails (the network B held copy of it, if any, is accepted) and port A's held copy is cancelled. DMA channel A cuts only the frame of port A that is still arriving: an open host record of it is closed with padding beats (zeros) and, if its first chunk had started, a completion with status 2 is posted whose length is four times the words written. A frame that ended not good before the reset and whose first chunk had started gets a completion with its own status. Every other frame of port A that is not kept, a held copy among them, is discarded with no record.
     - tables and counters, every register, network B traffic, the host port and the completion queue. Every accepted frame of port A that ended good before the reset, so that its number is committed, keeps its place in port A's queue and is sent whole with status 0 and its own completion, in order.
   * - port B soft reset (``CONTROL[1]`` = 1)
     - as port A, for network B
     - as port A
   * - ``trst_n`` low
     - the TAP controller (Test-Logic-Reset) and its instruction register (IDCODE)
     - an MBIST run in progress and its result

No port accepts a transfer while the logic behind it is in reset. A network port ignores its RMII pins while in reset, and a frame already in progress when the reset ends is ignored up to the end of its carrier; the first frame whose preamble starts after the reset ends is received. The SPI slave ignores a transaction that started while ``rst_n`` was low. The host port drives ``host_valid`` low from the second or third rising edge of ``core_clk`` after ``rst_n`` falls until the reset ends. Software sets or clears a soft reset bit with an ordinary SPI write. The register changes within four ``core_clk`` cycles after the 40th rising edge of ``spi_sclk``. The port's logic enters reset by the second rising edge of ``core_clk`` after the register sets, and leaves it three cycles after the register clears.

Frames
------

A frame on either network is Ethernet with preamble, start-of-frame delimiter and frame check sequence (CRC-32). Bytes are packed into 32-bit words in arrival order, first byte in bits 7:0. The time-triggered stream tag starts at byte 12.

.. list-table:: Stream tag
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 12 and 13
     - tag EtherType, big endian
     - must equal ``TAG[15:0]`` (reset value 0xF1C1)
   * - 14
     - stream identifier, high byte
     - must equal ``TAG[23:16]`` (reset value 0x00)
   * - 15
     - stream identifier, low byte
     - the stream, index into every per-stream table
   * - 16 and 17
     - sequence number, big endian
     - 0 to 65535, increments by one per frame and wraps to 0

A frame is received in these steps.

1. The receiver takes the bytes from the start-of-frame delimiter until ``rmii_x_crs_dv`` is low in two consecutive reference clock cycles. A trailing part of a byte is discarded. ``rmii_x_rx_er`` high in any cycle after the start-of-frame delimiter marks it as errored.
2. A frame shorter than 18 bytes, or without the tag, or with a foreign high byte, is dropped and counted in ``UNTAGGED_A`` or ``UNTAGGED_B``. A carrier that ends before the first whole byte after the delimiter is no frame and is not counted.
3. The classifier reads the stream's schedule entry. A stream whose entry is not valid, and a frame whose arrival time lies outside the entry's receive window when the window check is on, is dropped and counted as an error in the stream's counter.
4. The redundancy unit decides on the copy against the stream's history record and against the other port's tentative frame: accept, hold, drop as duplicate or drop as late (below). The decision is made no later than 11 ``core_clk`` cycles after the word holding the sequence number enters the core clock domain. The largest such latency seen is kept in ``LATENCY_A`` and ``LATENCY_B``.
5. An accepted frame is sent to the host as it arrives. At its end it is good when its CRC is right, its length in bytes (with FCS) equals the schedule entry's expected length (when that is not 0), ``rx_er`` was never high, and it did not overflow the port's staging buffer. A frame that is longer than 1522 bytes, or during which no word arrives for 512 ``core_clk`` cycles (a stopped reference clock), ends as not good.
6. A good end commits the sequence number into the history record. A frame that does not end good commits nothing.

The arrival time of a frame is the local time (``TIME``) at the cycle in which its first word enters the core clock domain.

Local time
----------

``TIME`` counts ticks since the last ``pps`` edge. A 32-bit tick accumulator adds ``TICK_INCREMENT`` in every ``core_clk`` cycle and wraps modulo 2^32. Every cycle in which the sum carries out of bit 31 is a tick, and ``TIME`` is one higher from the next cycle. The mean tick is 2^32 / ``TICK_INCREMENT`` core cycles. Ticks fall on whole cycles, so with an increment that does not divide 2^32 they are alternately one cycle shorter and longer than the mean.

.. list-table:: Increments for a 128 ns tick
   :header-rows: 1

   * - ``core_clk``
     - ``TICK_INCREMENT``
     - Mean tick
   * - 125 MHz
     - 0x10000000 (reset value), one tick every 16 cycles
     - 128 ns
   * - 117.5 MHz
     - 0x11057262 (285,569,634), ticks 15 or 16 cycles apart
     - 128.000000019 ns

The ``pps`` pin passes a two-flop synchronizer, and its rising edge is seen in one core cycle, the edge cycle. In the edge cycle ``TIME`` and the accumulator are cleared, and a carry of that cycle is lost. The release of ``rst_n`` starts the count in the same way. Counting the first cycle after the edge cycle, or after the core's reset release, as cycle 1, ``TIME`` after cycle n is floor(S / 2^32), where S is the sum of the increments added in cycles 1 to n, and it stops at 0x7FFFFF until the next ``pps`` edge. With the reset value the first tick is in cycle 16 and ``TIME`` reads 1 from cycle 17, as in release 1.3. 2^23 ticks of 128 ns last 1.074 s, so ``TIME`` stops only when ``pps`` does.

A write to ``TICK_INCREMENT`` is added from the cycle after the one in which the register is written. The accumulator keeps its value across the write, so ``TIME`` goes on from where it stood and never jumps. An increment of 0 holds ``TIME`` until the next ``pps`` edge, from which it stays 0. A ``pps`` edge and a soft reset leave ``TICK_INCREMENT`` as it is, and ``rst_n`` resets it.

Redundancy
----------

Each stream has a history record: a valid bit, the highest committed sequence number (top) and a bitmap of the 32 numbers up to and including the top. Numbers are compared as serial numbers modulo 2^16: number n is ahead of the top t when (n - t) mod 2^16 lies in 1 to 32767. The wrap from 65535 to 0 therefore counts as ahead.

.. list-table:: Decision on a copy of (stream, n)
   :header-rows: 1

   * - Condition, in order
     - Decision
   * - the other port's tentative frame is (stream, n), and this port holds no copy yet
     - hold
   * - the other port's tentative frame is (stream, n), and this port already holds a copy
     - drop as duplicate
   * - the record is not valid
     - accept
   * - n is ahead of the top
     - accept
   * - n lies in the window (top - 31 to top) and its bit is clear
     - accept
   * - n lies in the window and its bit is set
     - drop as duplicate
   * - n lies behind the window
     - drop as late

Acceptance is tentative until the frame ends. Each port has one tentative frame and one held copy. A held copy waits in its port's staging buffer, and that port's DMA channel stalls on it.

* The tentative frame ends good: n is committed. The other port's held copy is dropped.
* The tentative frame ends not good, or its port is reset: nothing is written, and the record keeps its committed state. The other port's held copy is accepted. If the held copy has already ended good it is committed at once and sent. If it is still arriving it becomes its port's tentative frame.
* The held copy ends not good while still held: it is dropped at once.
* The holding port is reset: its held copy is dropped.

A commit sets the valid bit. A commit into a record whose valid bit was clear sets the top to n and the bitmap to bit 0 alone. When n is ahead of the top, the top moves to n and the bitmap shifts by the distance (numbers more than 31 behind the new top leave the window). When n lies in the window, its bit is set.

There is no automatic reload after a sender restart. A sender that restarts at a lower number is dropped as late until software clears the stream's record (a history write with the valid bit 0). Software should do so once old copies have drained from both networks, because an old number still on the slower network would count as ahead of the restarted numbers and be delivered again.

When both ports look up the same stream in the same cycle, network A is served first. Lookups alternate between the ports after that. The outcome is the same either way for two copies of one number: the first served is accepted and the second held.

Host port
---------

The host port is a write-only 16-bit port clocked by ``host_clk``. A beat is transferred on a rising edge of ``host_clk`` at which ``host_valid`` and ``host_ready`` are both high. ``host_valid`` and ``host_data`` change only on the falling edge of ``host_clk``, so they are stable for one ``core_clk`` period around each rising edge. The host's timing at the pins: output valid no later than 7 ns before, and held 1.5 ns after, the rising edge of ``host_clk``. ``host_ready`` must be valid 7 ns after the previous rising edge of ``host_clk``.

Every transfer is a record: one header beat, two address beats and 1 to 16 data beats. The beats of one record are sent in order with no other record between them. ``host_valid`` may be low between beats.

.. list-table:: Record beats
   :header-rows: 1

   * - Beat
     - Contents
   * - 0, header
     - [15:12] type (1 frame data, 2 completion), [11:5] 0, [4:0] number of data beats (1 to 16)
   * - 1
     - host byte address [31:16]
   * - 2
     - host byte address [15:0]
   * - 3 and later
     - data, in increasing address order, 16 bits per beat, byte at the lower address in bits 7:0

Frame data goes out in chunks of up to 8 words (16 beats) as it arrives. The first chunk of a frame starts at byte 0 of its buffer (the destination address). Each 32-bit word is sent low half first. The last word of a frame is sent whole, and bytes beyond the frame's length are 0. Before the first chunk of a frame, the DMA takes the stream's next buffer from the buffer-pointer table and advances the table's next-slot field. Where the frame that the other port's DMA channel is still sending holds that buffer, the DMA takes the slot after it instead, and the next-slot field then points past the slot taken. No two frames in flight therefore share a buffer while the ring has two slots or more.

After the last chunk of a frame, a completion record of 8 data beats is written to ``COMPLETION_BASE + 16 * index``. The index counts every completion record from 0 after ``rst_n``, and the address and beat 7 use its low ``COMPLETION_SIZE`` bits. Each record takes one copy of ``COMPLETION_BASE`` and ``COMPLETION_SIZE`` when the DMA starts it, and its address and the index in beat 7 both come from that copy. The DMA starts a completion record as soon as its entry is the oldest in the completion queue and the previous completion record has been handed on, so its header can still wait behind one data record of each port before it shows on the pins. A write to either register that lands later applies from the next record. The host must consume completions fast enough, because the chip does not read back a host index.

.. list-table:: Completion record data beats
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - [15:12] status, [11:9] 0, [8] port (0 network A, 1 network B), [7:0] stream
   * - 1
     - sequence number
   * - 2
     - frame length in bytes, with FCS (the bytes received until the end, for a failed frame; for a timed-out frame, four times the words that reached the core)
   * - 3
     - buffer address [15:0]
   * - 4
     - buffer address [31:16]
   * - 5
     - arrival time [15:0]
   * - 6
     - [6:0] arrival time [22:16], [15:7] 0
   * - 7
     - completion index, its low ``COMPLETION_SIZE`` bits

.. list-table:: Completion status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - good, committed
   * - 1
     - failed: CRC, length, ``rx_er``, too long or timeout. Data already sent must be discarded.
   * - 2
     - port reset during the frame
   * - 3
     - staging buffer or frame queue overflow

A completion is posted for every accepted frame, including a held copy once it is accepted. The DMA takes a frame's buffer when it prepares the frame's first chunk and holds it until it queues the frame's completion. A frame that fails before any of its data has left reports either buffer address 0 with its ring unchanged, or the buffer it took with the ring advanced, depending on whether the failure reached the DMA before or after it took the buffer. Each port's records are in strict frame order: a frame's first data record waits until the completion of the port's previous frame has left the completion queue. A completion of a frame that sends no data does not wait, so such completions can fill the completion queue. A dropped copy, and a held copy that is dropped, gives no record at all. Records of one port go out in the order the port received its frames, and each frame's completion follows its last data record. Records of the two ports interleave at record boundaries, and their order is free.

While ``host_ready`` is low, completions wait in the completion queue (16 entries) and frame data waits in the staging buffers (512 words per port). A frame that finds its port's staging buffer full, or its port's queue of 16 frames full, ends as not good with status 3, is counted in ``OVERFLOW_A`` or ``OVERFLOW_B``, and is never overwritten by later words. A frame that finds the staging buffer full before its decision, or the frame queue full at its decision, is dropped with no completion record but is counted the same way. The redundant copy on the other network, if held, is then accepted.

SPI
---

The SPI slave works in mode 0 (``spi_sclk`` low when idle, data sampled on the rising edge, changed on the falling edge), most significant bit first, at up to 10 MHz. ``spi_sclk`` high and low times must each be at least 40 ns, and ``spi_cs_n`` must be high for at least 100 ns between transactions.

A transaction is 40 bits with ``spi_cs_n`` low: a command byte, then 32 data bits. Command bit 7 is 1 for a write and 0 for a read, and bits 6:0 are the register address. For a write, ``spi_mosi`` carries the data, and the register is written when the 40th bit is taken. For a read, ``spi_miso`` carries the register's value in the 32 bits after the command, first bit driven after the falling edge of ``spi_sclk`` that follows the command. A transaction cut short by ``spi_cs_n`` going high writes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0xCA150002
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x00000003
     - [0] port A soft reset, [1] port B soft reset
   * - 0x02
     - ``TAG``
     - read, write
     - 0x0000F1C1
     - [15:0] tag EtherType, [23:16] stream identifier high byte
   * - 0x03
     - ``COMPLETION_BASE``
     - read, write
     - 0
     - host byte address of the completion ring, bits 3:0 read as 0
   * - 0x04
     - ``COMPLETION_SIZE``
     - read, write
     - 4
     - [3:0] log2 of the number of completion records in the ring
   * - 0x05
     - ``TABLE_CONTROL``
     - read, write
     - 0
     - [7:0] index, [10:8] table, [12] 1 write, 0 read, [31] busy (read only). A write starts the access.
   * - 0x06
     - ``TABLE_DATA_LOW``
     - read, write
     - 0
     - table entry bits 31:0, written before a table write, read after a table read
   * - 0x07
     - ``TABLE_DATA_HIGH``
     - read, write
     - 0
     - table entry bits 63:32 (64-bit tables)
   * - 0x08
     - ``STATUS``
     - read
     - 
     - [0] port A in reset, [1] port B in reset, [2] table access busy, [3] MBIST running, [4] MBIST done, [5] MBIST pass
   * - 0x09
     - ``MBIST_RESULT``
     - read
     - 0
     - [2:0] failing macro, [11:3] failing address, [12] fail seen
   * - 0x0A, 0x0B
     - ``UNTAGGED_A``, ``UNTAGGED_B``
     - read, write clears
     - 0
     - frames dropped without the tag, saturating
   * - 0x0C, 0x0D
     - ``OVERFLOW_A``, ``OVERFLOW_B``
     - read, write clears
     - 0
     - frames ended by overflow, saturating
   * - 0x0E, 0x0F
     - ``LATENCY_A``, ``LATENCY_B``
     - read, write clears
     - 0
     - [3:0] largest decision latency in ``core_clk`` cycles
   * - 0x10
     - ``TIME``
     - read
     - 0
     - [22:0] local time in ticks since the last ``pps`` edge (section Local time)
   * - 0x11
     - ``SECONDS``
     - read
     - 0
     - number of ``pps`` edges since reset
   * - 0x12
     - ``QUEUE``
     - read, write clears [15:8]
     - 0
     - [7:0] completion queue level, [15:8] highest level seen
   * - 0x13
     - ``TICK_INCREMENT``
     - read, write
     - 0x10000000
     - added to the tick accumulator in every ``core_clk`` cycle (section Local time)

Other addresses read as 0 and ignore writes. Bits that a register's row does not name read as 0 and ignore writes.

Where a write meets the chip's own activity, the outcome is fixed:

* A write to ``CONTROL`` while MBIST runs is ignored.
* A write to ``TABLE_DATA_LOW`` or ``TABLE_DATA_HIGH`` while a table access is busy is ignored.
* A saturating counter that counts an event in the cycle in which software clears it reads 1 afterwards.
* A table number of 6 or 7 starts no access and never sets busy.
* An MBIST start that reaches the core in the same cycle as a write to ``CONTROL`` or ``TABLE_CONTROL`` is refused.
* An MBIST start that reaches the core while a table access is busy is refused, and the access is made as if no start had come.
* A table access whose ``TABLE_CONTROL`` write reaches the core after an accepted MBIST start, from the next cycle to the end of the run, stays busy until the run has ended and is then made: a write stores its entry over what the run left, and a read returns the entry as the run left it. The run's result is the same as without the access.

A table access is started by writing ``TABLE_CONTROL`` after ``TABLE_DATA_LOW`` and ``TABLE_DATA_HIGH``. Busy stays set until the access is done, and a read's data is then in the data registers. A write to ``TABLE_CONTROL`` while busy is ignored. Table accesses take the lowest priority at each table, so they wait behind traffic but are never refused. An access that meets traffic on the same entry is atomic: it is ordered before or after each lookup, commit or counter update, and which one is free. Counter updates are never lost across an SPI write of the same entry, except those ordered before it.

.. list-table:: Tables
   :header-rows: 1

   * - Table
     - Name
     - Width
     - Entry
   * - 0, 1
     - schedule A, schedule B
     - 64
     - [10:0] expected frame length in bytes with FCS (0 is not checked), [11] valid, [12] window check on, [35:13] window open, [58:36] window close, in ticks of ``TIME``. The window is open from open to close, both included, and wraps through the second when close is less than open.
   * - 2
     - history
     - 64
     - [31:0] bitmap (bit i set: number top - i committed), [47:32] top, [48] valid
   * - 3
     - buffer pointer
     - 32
     - [19:0] base block, [23:20] log2 of the ring's slots, [31:24] next slot. A frame's buffer address is (base + slot) * 2048.
   * - 4, 5
     - counters A, counters B
     - 32
     - [15:0] good frames, [23:16] copies dropped as duplicate or late, [31:24] errors (CRC, length, window, unscheduled, timeout, overflow). Each field saturates. A frame that its port's soft reset cuts before its end, and a held copy that the reset cancels, are counted only where they were dropped before the reset.

Tables are SRAM and are not cleared by any reset. After power-up and after an MBIST run their contents are unknown, and software must write every entry it uses. Each stream needs a buffer ring of at least two slots, because copies of two different numbers of one stream, one on each network, can be accepted at the same time.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Boundary scan is not part of this chip. The instruction register captures 0b0101. ``trst_n`` low, or five ``tck`` cycles with ``tms`` high, selects IDCODE. ``trst_n`` is released through a synchronizer, so the TAP stays in Test-Logic-Reset for the first two rising edges of ``tck`` after ``trst_n`` rises and follows ``tms`` from the third.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x2CA15001
   * - 0x8
     - ``MBIST_START``
     - 1 bit. Update-DR with 1 starts a run.
   * - 0x9
     - ``MBIST_STATUS``
     - 16 bits, captured at Capture-DR: [0] done, [1] pass, [2] running, [5:3] failing macro, [14:6] failing address, [15] last start refused
   * - 0xF and every other code
     - ``BYPASS``
     - 1 bit, captures 0

MBIST runs March C- on all eight SRAM macros at once at the ``core_clk`` rate, and marches each two-port staging buffer through both of its ports. A start is accepted only while both network ports are in soft reset, no table access is pending and neither DMA channel holds a frame, since frames that a soft reset keeps are read from the staging buffers until they have been sent. Otherwise it is refused and status bit 15 is set. A run takes about 10 * 512 * 2 ``core_clk`` cycles. Done and pass stay stable once done is set, until the next accepted start. A ``trst_n`` during a run does not stop it. The result is also readable in ``STATUS`` and ``MBIST_RESULT``.

.. list-table:: Macro numbers
   :header-rows: 1

   * - Number
     - Macro
   * - 0, 1
     - staging buffer A, B
   * - 2, 3
     - schedule A, B
   * - 4
     - history
   * - 5
     - buffer pointer
   * - 6, 7
     - counters A, B

Production test
---------------

With ``test_mode`` high every clock domain takes ``core_clk``, every reset synchronizer follows ``rst_n`` directly, and the soft reset bits have no effect. Eight scan chains run from the scan inputs on ``rmii_a_crs_dv``, ``rmii_a_rxd[0]``, ``rmii_a_rxd[1]``, ``rmii_a_rx_er`` and the network B twins to the scan outputs on ``host_data[7:0]``. ``scan_en`` high shifts at up to 25 MHz. The chain definition is a hand-off file of the layout.

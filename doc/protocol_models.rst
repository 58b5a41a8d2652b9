Redundancy protocol models
==========================

The redundancy unit delivers the first good copy of every (stream, sequence
number) and drops the other copy. Acceptance stays tentative until the copy's
frame ends, and the history record is written only when a copy commits. Two
Murphi models check this protocol. ``redundancy_messages.m`` works at the level
of the messages between the ports and the unit. ``history_pipeline.m`` follows
the unit cycle by cycle, with the single-port history SRAM, the arbiter, the
write-back bypass and the tentative and held registers, in the form that
``rtl/redundancy.sv`` implements.

``make -C model/murphi`` generates both verifiers with rumur, compiles them with
``-O2 -mcx16``, runs them on four threads and fails on an error, a deadlock, a
cover point that is never reached or a run longer than five minutes. Idle
fields are undefined so that equal states compare equal.

Protocol
--------

A lookup is decided against the newest committed record of its stream and
against the registers of both ports, in this order:

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Condition
     - Decision
   * - Number behind the 32-number window, or more than half the sequence space
       ahead
     - 3, drop late
   * - Bit of the number set in the record
     - 0, drop duplicate
   * - Number in the port's own held register
     - 0, drop duplicate
   * - Number in the other port's tentative register, frame still arriving
     - 2, hold
   * - Number in the other port's tentative register after a good end, or in
       its held register
     - 0, drop duplicate
   * - Otherwise, including any number against a record without the valid bit
     - 1, accept

A good end of a tentative copy queues its commit and cancels the other port's
held copy. A failed end, a frame timeout, an overflow or a reset of the port
writes nothing. The held copy is then released. If it is still arriving it
becomes its port's tentative copy, and if it has already ended good it is
committed from the held register. A held copy that ends bad is cancelled at
once. A number behind the window is never reloaded. After a sender restart
software clears the record over SPI once both networks carry no copy of the
stream.

The models settled the following rules, which the RTL follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Rule
   * - The held copy's bad end and the other port's failure cross, so a release
       reaches a copy that has already ended bad.
     - The DMA channel treats that copy as a failed tentative copy and posts an
       error completion.
   * - A frame end registered in the cycle before its port's reset.
     - The end is taken first, so a good copy still commits. Dropping it lets
       the other network's copy be delivered a second time.
   * - The other port's copy fails or commits in the cycle of a window check.
     - The check sees the register state after that cycle's ends and resets.
       Otherwise it holds against a failed copy, and the held copy is never
       resolved.
   * - A port is in reset.
     - Its pending or in-flight lookup is discarded, its open tentative copy
       fails and its held copy is dropped. No decision, release or cancel is
       decided for it. A tentative or held copy whose commit is queued still
       commits.
   * - A lookup arrives while the port's own commit, tentative or held, waits
       for its read slot.
     - The lookup is held until that read is granted. The port's single
       tentative register still holds the queued commit.
   * - A commit's read data returns.
     - The next SRAM slot belongs to its write, and no other request is granted
       for it.

Message-level model
-------------------

Each port has rx_frame and its DMA channel. The unit keeps the record, the
tentative and held registers and the owner of each port's current frame. Lookups
and frame ends travel to the unit in a two-entry channel per port. Decisions,
releases and cancels reach the port in the cycle they are sent, as in the RTL.
A message that its receiver does not expect stops the run with an error.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Ports, streams
     - 2, 1
   * - Sequence space, window, half range
     - 8, 2 and 4, standing in for 65536, 32 and 32768
   * - Copies per sender run
     - numbers 6, 7 and 0, so the first frame and the wrap are covered
   * - Network behaviour
     - each network delivers a subsequence in order, losing any copy
   * - Faults per run
     - one corrupted copy (any stream and number, always bad), one reset per
       port, bad ends and timeouts at any time
   * - Sender restarts
     - one per stream, with the SPI clear, once no copy is in flight

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - No (stream, number) is delivered twice between SPI clears.
   * - Data
     - A delivered copy ended good and carries its true number. Every bit set
       in a record names a delivered number, and bit 0 of a valid record,
       which stands for the top, is set.
   * - Order
     - Exactly one decision per lookup, ends only after accept or hold, release
       or cancel only for a held copy, and a port's lookup never decided while
       its own tentative register is busy. A held copy always pairs with an
       open tentative copy of the same number on the other port.
   * - Deadlock
     - Every state that can no longer move is quiescent, and from every state
       a state without held copies is reachable.

The run explores 361,345 states in 5 s and reaches all seven cover points.

History pipeline model
----------------------

The model is one rule per clock cycle over every legal input of both ports and
the SPI master. The arbiter output is registered into the SRAM request, and read
data is valid in the second cycle after the request. A commit reads in one slot
and writes the merged record in the slot after its data returns. The window
check and the merge take the record from the write presented in the same cycle,
then from the write presented one cycle earlier, then from the read data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Ports, streams
     - 2, 2 (stream 1 carries number 0 on port A only)
   * - Sequence space, window
     - 4 and 1
   * - SPI
     - clears of stream 0 at any time
   * - Spacing on one port
     - a lookup only after the port's last frame has resolved and its own
       tentative commit is written, standing in for the 40 byte times (376
       cycles) between a frame end and the next frame's sequence number

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Bypass
     - Every check and merge uses the newest committed record of its stream.
   * - Bound
     - decision_valid no later than 9 cycles after lookup_valid.
   * - Ownership
     - No commit merges a number that the newest record already holds, and
       held copies pair with tentative copies as above.
   * - Deadlock
     - A queued commit waits at most 2 cycles for its read slot, and no lookup
       stays in the unit past its bound.

The run explores 1,032,218 states in 42 s and reaches all nine cover points.
With the bound lowered to 6 cycles the model fails, so the worst case is 7
cycles, 2 inside the limit. It occurs when a lookup waits for its port's own
held commit and for the other port's lookup. With the commit wait lowered to 1
cycle the model fails, so 2 is exact.

Reductions
----------

Two streams in the message model ran past 21 million states in four minutes,
so it keeps one stream. The stream compare is checked in the pipeline model
instead. The pipeline model keeps a one-bit window, since the merge of a wider
bitmap is checked at message level. Rumur's liveness pass took longer than the
state search in the pipeline model, so there the bounded waits stand in for it.
Neither model covers SPI record reads, a sender restart without the SPI clear,
a clear while the new sender's copies are in flight (a number whose copies
straddle the clear is delivered twice), more than one reset or corrupted copy per run, or the staging
buffer and completion queue behind the DMA channel. Lookups that arrive while
the port's own tentative commit is still queued need less spacing than line
rate allows, so only the unit testbench covers them.

Testbench cases
---------------

Each counterexample found while the models were written, or by checking them
against a broken copy of a rule, is a case in ``tests/unit/redundancy_tb.sv``.
Port A is network A. Cycles count from the first step.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Steps
     - Expected
   * - release crossing the held copy's bad end
     - A accepts 12, B holds 12, B's copy ends bad and A resets in the same
       cycle. Then the same with 13 and A's reset one cycle later.
     - B released for 12 (error completion), cancelled for 13, record empty
   * - good end followed by a port reset
     - A accepts 30 and ends good, A resets the next cycle, B looks up 30
     - B 0, record holds 30
   * - lookup against a queued commit
     - A accepts 31 and ends good, B looks up 31 in the same cycle
     - B 0
   * - lookup behind the port's own commit
     - A accepts 50 and ends good while B looks up 60, A looks up 50 in the
       next cycle
     - A 0 within 9 cycles, B 1
   * - reset of the tentative port
     - A accepts 20, B holds 20, A resets for 5 cycles, B ends good
     - B released, record holds 20
   * - reset of the holding port
     - A accepts 21, B holds 21, B resets, A ends good, B looks up 22
     - no pulse to B, B 1
   * - corrupted number on a bad copy
     - record top 1000, A looks up 17385 (really 1001) and ends bad, B looks up
       1001 and ends good
     - A 1, B 1, record top 1001
   * - corrupted copy on the holding port
     - A accepts 40, B holds 40 and ends good, B looks up 40 (really 41), A
       ends bad
     - B 2 then 0, B released
   * - held copy that ended good
     - B accepts 9, A holds 9 and ends good, A accepts 10, B ends bad, A ends
       good
     - A released once, record top 10 with 9
   * - reset on the port's own pulses
     - A looks up 70 and resets in its check cycle, B looks up 70, A looks up
       70, A ends bad and resets the next cycle
     - no decision to A, B 1, A 2, no cancel
   * - trace, previous write
     - SPI clears stream 0 (request from cycle 2), A looks up (0, 0) in cycle
       2, ends good in cycle 8, B looks up (0, 0) in cycle 11
     - A 1, B 0
   * - trace, other stream
     - B looks up (0, 0) in cycle 1, ends good in cycle 7, A looks up (1, 0)
       in cycle 9
     - B 1, A 1
   * - trace, reset during the check
     - B looks up (0, 0) in cycle 1, A in cycle 2, B resets in cycle 6 only
     - A 1, B none
   * - trace, write slot
     - SPI clear from cycle 2, B looks up (0, 3) in cycle 3, A in cycle 4, A
       ends good in cycle 10, B resets in cycle 11, A looks up (0, 0) in cycle
       12, B in cycle 14
     - B 1 then 2, A 2 then 1, A released
   * - trace, own held commit
     - SPI clear from cycle 2, B looks up (0, 2) in cycle 2, A in cycle 3, A
       ends good in cycle 9, A looks up (0, 0) in cycle 11 and ends good in
       cycle 17, B ends bad in cycle 20, B looks up (0, 0) in cycle 22, A in
       cycle 23
     - B 1 then 0, A 2, 1, 0, record top 2 with 0
   * - trace, worst latency
     - B resets in cycle 1, A looks up (0, 3) in cycle 2, B in cycle 3, B ends
       good in cycle 9, A ends bad in cycle 10, B looks up (0, 0) in cycle 11,
       A in cycle 12
     - A 1 then 1, B 2 then 2, latency 7

Further cases cover the first copy, the wrap from 65535 to 0, the window edge
at 31 and 32 behind, commits 31 and 32 ahead, the hold, promotion and cancel
paths, the SPI clear after a sender restart and 800 copies of random traffic
with loss, skew, corruption and resets, checked for ownership and data. One
more case lowers ``rst_n`` 3 ns after the edge that presents a commit write to
the history macro and expects the record written or left as it was. In every
case an input of that macro may change only in the time step of a rising edge.

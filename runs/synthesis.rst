First synthesis and the completion-queue depth
==============================================

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with wires estimated from the technology LEF, every register kept, module borders kept, and the pads and unusable cells left out (``make synth``). ``CQ_DEPTH`` was then set from the count, as the specification asks.

At the planned 32 entries the core held 33,860 cells without buffers and ties (37,876 with them), and the completion queue cost 162 cells and 5,560 um2 an entry. The depth may lie between 16 and 40, so 16 entries is the setting nearest the planned 31,000 cells. The room the plan gave the completion queue is taken by the DMA, whose two 16-frame descriptor queues and record logic came to 13,263 cells against a plan of 3,000.

.. list-table:: Cells at CQ_DEPTH 16 (``make synth-counts``)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Plan (cells)
   * - ``dma``
     - 13,263
     - 3,229
     - 260,637
     - 3,000
   * - ``completion_queue`` (16 entries)
     - 2,655
     - 1,503
     - 89,654
     - 7,000 at 32
   * - ``redundancy``
     - 2,562
     - 414
     - 42,128
     - 2,500
   * - ``config_regs`` and ``spi_slave``
     - 2,058
     - 406
     - 36,778
     - 3,500
   * - ``rx_frame`` (2)
     - 1,364 and 1,366
     - 257 each
     - 49,289
     - 2,000 each
   * - ``rx_cdc_fifo`` (2)
     - 1,286 and 1,281
     - 359 each
     - 54,240
     - 300 each
   * - ``rmii_rx`` (2)
     - 436 and 429
     - 100 each
     - 15,525
     - 600 each
   * - ``stream_counters`` (2)
     - 496 and 504
     - 95 each
     - 16,952
     - 400 each
   * - ``classifier`` (2)
     - 208 each
     - 19 each
     - 5,478
     - 900 each
   * - SRAM wrappers with collars (8)
     - 2,246
     - 702
     - 51,071
     - with MBIST
   * - ``mbist_ctrl``, ``jtag_tap``, ``timebase``
     - 778
     - 172
     - 14,294
     - 4,000 with the collars
   * - ``host_port``
     - 60
     - 19
     - 1,302
     - 300
   * - core glue, reset synchronizers, clock muxes
     - 232
     - 14
     - 5,556
     - 
   * - total
     - 31,424
     - 8,117
     - 642,734
     - about 31,000

Buffers (3,572) and ties (2) are counted apart. The area includes them. The CDC FIFOs are four times their plan because their 8 x 37 bits of storage are plain registers with enable multiplexers, and the DMA for the same reason: the kit has no enable flip-flop.

Timing at synthesis with ideal clocks and fan-out wire estimates met every register-to-register path of the core clock except the reset recovery into the FIFO read sides, whose reset net is buffered at placement (runs/placement.rst).

Release 1.2
-----------

Release 1.2 puts 184 new clock gates on register groups that load together and takes out the enable multiplexer of each gated register. The synthesis script is unchanged, and the counts below come from ``make synth-counts`` on the RTL of each release's freeze, synthesized by the same script (release 1.1 at 607b398, release 1.2 at 5f710b9). Release 1.1's count differs from the 31,424 above, which came from an earlier RTL.

.. list-table:: Cells without buffers and ties, release 1.1 against release 1.2
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
     - Registers
     - Gated registers (1.2)
     - Clock gates (1.2)
   * - ``dma``
     - 13,231
     - 8,044
     - 3,229
     - 2,820
     - 94
   * - ``completion_queue``
     - 2,662
     - 2,663
     - 1,503
     - 1,488
     - 16
   * - ``redundancy``
     - 2,393
     - 2,287
     - 414
     - 289
     - 10
   * - ``config_regs`` and ``spi_slave``
     - 1,994
     - 1,799
     - 406
     - 344
     - 13
   * - ``rx_frame`` (2)
     - 2,631
     - 2,290
     - 514
     - 292
     - 18
   * - ``rx_cdc_fifo`` (2)
     - 2,556
     - 1,289
     - 718
     - 666
     - 18
   * - ``rmii_rx`` (2)
     - 791
     - 762
     - 200
     - 96
     - 4
   * - ``stream_counters`` (2)
     - 974
     - 699
     - 190
     - 160
     - 12
   * - ``classifier`` (2)
     - 417
     - 362
     - 38
     - 26
     - 2
   * - memory wrappers with collars (8)
     - 2,259
     - 1,581
     - 702
     - 352
     - 8
   * - ``mbist_ctrl``, ``jtag_tap``, ``timebase``
     - 759
     - 728
     - 172
     - 91
     - 5
   * - ``host_port``
     - 60
     - 60
     - 19
     - 0
     - 0
   * - core glue, reset synchronizers, clock muxes
     - 192
     - 53
     - 12
     - 0
     - 0
   * - total
     - 30,919
     - 22,617
     - 8,117
     - 6,624
     - 200

The count falls by 8,302 cells, more than the one multiplexer per gated register that the plan allowed for (about 4,200). Most of the fall lies in the DMA (5,187 cells) and the CDC FIFOs (1,267), whose entry arrays had a multiplexer on every bit with the decoded write select in front of it. With one gate an entry the select becomes the gate's enable. The cells per unit were counted, and the split of the fall between multiplexers and select logic was not. Area falls from 637,254 to 560,557 um2 with buffers and ties (from 3,281 to 2,190 buffers). ``CQ_DEPTH`` stays at 16, because the locked testbench holds the queue's highest level to its 16 entries, so the sizing rule cannot take the room back. The planned size of release 1.2 is this count, and nothing was added to reach a size.

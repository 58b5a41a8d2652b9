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

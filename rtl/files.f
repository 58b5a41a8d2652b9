rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clocked_reset_sync.sv
rtl/clock_mux.sv
rtl/test_input_leg.sv
rtl/clock_gate.sv
rtl/lockup_latch.sv
rtl/mbist_collar.sv
rtl/sram_2p_512x32.sv
rtl/sram_1p_256x64.sv
rtl/sram_1p_256x32.sv
rtl/timebase.sv
rtl/spi_slave.sv
rtl/config_regs.sv
rtl/jtag_tap.sv
rtl/mbist_ctrl.sv
rtl/rmii_rx.sv
rtl/rx_cdc_fifo.sv
rtl/rx_frame.sv
rtl/crc32_word.sv
rtl/classifier.sv
rtl/stream_counters.sv
rtl/redundancy.sv
rtl/dma_channel.sv
rtl/dma_bufptr.sv
rtl/dma_completion.sv
rtl/dma_arbiter.sv
rtl/dma.sv
rtl/completion_queue.sv
rtl/host_port.sv
rtl/caisson_core.sv
rtl/caisson_chip.sv

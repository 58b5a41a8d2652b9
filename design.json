{
 "top": "caisson_chip",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clocked_reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/test_input_leg.sv",
  "rtl/clock_gate.sv",
  "rtl/lockup_latch.sv",
  "rtl/mbist_collar.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/sram_1p_256x64.sv",
  "rtl/sram_1p_256x32.sv",
  "rtl/timebase.sv",
  "rtl/spi_slave.sv",
  "rtl/config_regs.sv",
  "rtl/jtag_tap.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/rmii_rx.sv",
  "rtl/rx_cdc_fifo.sv",
  "rtl/rx_frame.sv",
  "rtl/crc32_word.sv",
  "rtl/classifier.sv",
  "rtl/stream_counters.sv",
  "rtl/redundancy.sv",
  "rtl/dma_channel.sv",
  "rtl/dma_bufptr.sv",
  "rtl/dma_completion.sv",
  "rtl/dma_arbiter.sv",
  "rtl/dma.sv",
  "rtl/completion_queue.sv",
  "rtl/host_port.sv",
  "rtl/caisson_core.sv",
  "rtl/caisson_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.511,
   "target_ns": 8.511
  },
  {
   "port": "rmii_a_ref_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "rmii_b_ref_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "tck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "caisson_tb",
  "files": [
   "tb/sram_2p_512x32_model.sv",
   "tb/caisson_pins.sv",
   "model/reference_model.sv",
   "tb/caisson_tb_pkg.sv",
   "tb/caisson_bfm_pkg.sv",
   "tb/caisson_test_pkg.sv",
   "tb/host_sink.sv",
   "tb/caisson_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "timescale": "1ns/1ps",
  "seconds": 25,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=first_wrap_restart +seed=2",
   "+test=bad_copy +seed=3",
   "+test=reset_port_a +seed=4",
   "+test=reset_port_b +seed=5",
   "+test=clock_stop +seed=6",
   "+test=reset_chip +seed=7",
   "+test=max_frames +seed=8",
   "+test=backpressure +seed=9",
   "+test=spi_traffic +seed=10",
   "+test=mbist +seed=11",
   "+test=review_cases +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/reference_model.sv",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
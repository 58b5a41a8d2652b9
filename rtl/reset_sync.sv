module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic soft_reset,
  input  logic test_mode,
  output logic reset_n_out
);

  logic async_reset_n;
  logic released;

  // soft reset is ignored in test mode
  assign async_reset_n = reset_n & (test_mode | ~soft_reset);

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (async_reset_n),
    .d     (1'b1),
    .q     (released)
  );

  // in test mode the pad drives the domain reset, so no scan pattern can reset it
  assign reset_n_out = test_mode ? reset_n : released;

endmodule

module clocked_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic soft_reset,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_n_out
);

  logic sampled_reset_n;
  logic synced;

  // soft reset is ignored in test mode
  assign sampled_reset_n = reset_n & (test_mode | ~soft_reset);

  // The reset is sampled like any asynchronous input, so both its assertion and its release reach
  // the registers behind it at a clock edge. The two flops have no reset of their own and assert
  // the output at the second edge after rst_n falls, which needs clk running during rst_n.
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (sampled_reset_n),
    .q     (synced)
  );

  // in test mode the rst_n pad drives the registers directly, as in reset_sync
  sg13g2_mux2_1 u_mux (
    .A0 (synced),
    .A1 (test_reset_n),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule

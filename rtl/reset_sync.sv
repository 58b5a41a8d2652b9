module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic soft_reset,
  input  logic test_mode,
  input  logic test_reset_n,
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

  // In test mode the rst_n pad drives the domain reset, so no scan pattern can reset it. The
  // select is a kit mux, so that synthesis keeps test_mode as its only select and rst_n never
  // reaches a domain that another reset owns in functional mode.
  sg13g2_mux2_1 u_mux (
    .A0 (released),
    .A1 (test_reset_n),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule

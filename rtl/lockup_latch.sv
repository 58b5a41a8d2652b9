module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so q holds the value through the next rising edge
  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule

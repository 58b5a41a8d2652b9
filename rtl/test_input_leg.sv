module test_input_leg (
  input  logic pad_input,
  input  logic test_mode,
  output logic core_input
);

  // Both legs carry the same pin. In the test modes the tester times the pin against the core
  // clock at its pad, so the path needs a hold delay of about the clock tree's insertion; that
  // delay goes on the test leg alone and leaves the functional leg's setup budget to itself.
  sg13g2_mux2_1 u_mux (
    .A0 (pad_input),
    .A1 (pad_input),
    .S  (test_mode),
    .X  (core_input)
  );

endmodule

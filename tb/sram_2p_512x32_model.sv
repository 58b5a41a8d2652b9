`timescale 1ns/1ps

`include "caisson_fault_pkg.svh"

// The kit's core model, connected as the kit connects it, with a stuck cell that the bench can
// switch on, so that a production MBIST can be seen to fail. With the fault off the outputs are the
// core model's. It stands in for the kit's file of this macro in the bench.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] core_dout_a;
  wire [31:0] core_dout_b;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout_a),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_dout_b),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // each port's read as the core model takes it, through the same BIST multiplexers
  wire       clock_a   = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  wire       read_a    = ((A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN) == 1'b1
                      && ((A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN) == 1'b1;
  wire [8:0] address_a = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire       clock_b   = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
  wire       read_b    = ((B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN) == 1'b1
                      && ((B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN) == 1'b1;
  wire [8:0] address_b = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;

  string path;
  bit    stuck_a = 1'b0;
  bit    stuck_b = 1'b0;

  initial path = $sformatf("%m");

  function automatic bit path_holds(string whole, string part);
    if (part.len() == 0 || part.len() > whole.len()) return 1'b0;
    for (int i = 0; i + part.len() <= whole.len(); i++)
      if (whole.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // the path is compared only for a read of the faulty word while the fault is on
  function automatic bit faulty(logic [8:0] address);
    return caisson_fault_pkg::fault_on && address === 9'(caisson_fault_pkg::fault_address)
        && path_holds(path, caisson_fault_pkg::fault_instance);
  endfunction

  function automatic logic [31:0] with_stuck_bit(logic [31:0] word);
    logic [31:0] bit_mask = 32'd1 << caisson_fault_pkg::fault_bit;
    return caisson_fault_pkg::fault_value ? (word | bit_mask) : (word & ~bit_mask);
  endfunction

  always @(posedge clock_a) if (read_a) stuck_a <= faulty(address_a);
  always @(posedge clock_b) if (read_b) stuck_b <= faulty(address_b);

  assign A_DOUT = stuck_a ? with_stuck_bit(core_dout_a) : core_dout_a;
  assign B_DOUT = stuck_b ? with_stuck_bit(core_dout_b) : core_dout_b;

endmodule

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        mbist_hold,
  input  logic        mbist_bist_enable,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic        mbist_data,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_port_b,
  input  logic        mbist_clear,
  output logic        mbist_fail,
  output logic [8:0]  mbist_fail_address
);

  logic        memory_enable;
  logic        read_pending;
  logic [63:0] macro_read_data;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_read_capture;
  logic        read_clk;

  assign memory_enable = enable && !mbist_hold;

  // one flop drives every BIST data bit, so hold repair needs one delay chain rather than one per bit
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mbist_bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  mbist_collar #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (64),
    .WORDS        (256),
    .TWO_PORT     (1'b0)
  ) u_collar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mbist_valid          (mbist_valid),
    .mbist_write          (mbist_write),
    .mbist_data           (mbist_data),
    .mbist_address        (mbist_address),
    .mbist_port_b         (mbist_port_b),
    .mbist_clear          (mbist_clear),
    .bist_memory_enable_a (bist_memory_enable),
    .bist_memory_enable_b (),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .read_capture         (bist_read_capture),
    .read_port_a          (),
    .read_data            (read_data),
    .mbist_fail           (mbist_fail),
    .mbist_fail_address   (mbist_fail_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable && !write;
    end
  end

  // read data register, straight from the macro output, clocked only when a read returns
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending || bist_read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  // no access in the cycle before or after a BIST_EN change, as the datasheet requires
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(mbist_bist_enable) |-> !(memory_enable || bist_memory_enable)
                                    && !$past(memory_enable || bist_memory_enable));

  // The macro takes its inputs at the rising edge of clk, and its model has no setup or hold, so
  // an access must see no change of them between two rising edges. Address and data are free while
  // the macro is not enabled. rst_n disables nothing here, since its assertion between two edges is
  // the hazard. The first two checks catch a change while clk is high, the third one a change
  // between a falling edge and the next rising one. At a rising edge clk still samples 0, and the
  // sample before it is that of the falling edge.
  assert property (@(memory_enable) clk !== 1'b1);
  assert property (@({write, address, write_data}) clk !== 1'b1 || !memory_enable);
  assert property (@(clk) $past(clk) === 1'b1 && clk === 1'b0
                   |-> $stable(memory_enable) && (!memory_enable || $stable({write, address, write_data})));

endmodule

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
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

  logic        write_enable;
  logic        read_enable;
  logic        read_pending;
  logic [31:0] macro_read_data_a;
  logic [31:0] macro_read_data_b;
  logic [31:0] macro_read_data;
  logic        bist_memory_enable_a;
  logic        bist_memory_enable_b;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_read_capture;
  logic        read_clk;
  logic        bist_read_port_a;
  logic        any_enable;

  assign write_enable = write && !mbist_hold;
  assign read_enable  = read && !mbist_hold;

  // port A writes and port B reads, and both BIST ports share one set of drivers
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mbist_bist_enable),
    .A_BIST_MEN  (bist_memory_enable_a),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (mbist_bist_enable),
    .B_BIST_MEN  (bist_memory_enable_b),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  mbist_collar #(
    .ADDRESS_BITS (9),
    .DATA_BITS    (32),
    .WORDS        (512),
    .TWO_PORT     (1'b1)
  ) u_collar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mbist_valid          (mbist_valid),
    .mbist_write          (mbist_write),
    .mbist_data           (mbist_data),
    .mbist_address        (mbist_address),
    .mbist_port_b         (mbist_port_b),
    .mbist_clear          (mbist_clear),
    .bist_memory_enable_a (bist_memory_enable_a),
    .bist_memory_enable_b (bist_memory_enable_b),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .read_capture         (bist_read_capture),
    .read_port_a          (bist_read_port_a),
    .read_data            (read_data),
    .mbist_fail           (mbist_fail),
    .mbist_fail_address   (mbist_fail_address)
  );

  // the select comes from a flop and is steady for a whole pass, so only the
  // data-to-output delay of this mux adds to the 6.6 ns access time
  assign macro_read_data = bist_read_port_a ? macro_read_data_a : macro_read_data_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // read data register, clocked only when a read returns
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
  assign any_enable = write_enable || read_enable || bist_memory_enable_a || bist_memory_enable_b;

  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(mbist_bist_enable) |-> !any_enable && !$past(any_enable));

  // Each port takes its inputs at the rising edge of clk, and the model has no setup or hold, so
  // an access must see no change of them between two rising edges. Address and data are free while
  // the port is not enabled. rst_n disables nothing here, since its assertion between two edges is
  // the hazard. The first two checks of a port catch a change while clk is high, the third one a
  // change between a falling edge and the next rising one. At a rising edge clk still samples 0,
  // and the sample before it is that of the falling edge.
  assert property (@(write_enable) clk !== 1'b1);
  assert property (@({write_address, write_data}) clk !== 1'b1 || !write_enable);
  assert property (@(clk) $past(clk) === 1'b1 && clk === 1'b0
                   |-> $stable(write_enable) && (!write_enable || $stable({write_address, write_data})));

  assert property (@(read_enable) clk !== 1'b1);
  assert property (@(read_address) clk !== 1'b1 || !read_enable);
  assert property (@(clk) $past(clk) === 1'b1 && clk === 1'b0
                   |-> $stable(read_enable) && (!read_enable || $stable(read_address)));

endmodule

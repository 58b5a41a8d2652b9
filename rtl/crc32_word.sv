module crc32_word (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [1:0]  word_bytes,
  input  logic        word_first,
  input  logic        word_last,
  output logic        result_valid,
  output logic        result_good
);

  // register value after a frame and its fcs, least significant bit first
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_low;
  logic [31:0] crc_high;
  logic [15:0] upper;
  logic [1:0]  upper_bytes;
  logic        upper_last;
  logic        check;
  logic        crc_load;
  logic        crc_clk;
  logic        upper_clk;

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = (result >> 1) ^ ((result[0] ^ data[bit_index]) ? POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  // bytes 0 and 1 in the cycle the word arrives, bytes 2 and 3 in the next
  assign crc_base = word_first ? 32'hFFFFFFFF : crc;
  assign crc_low  = (word_bytes == 2'd0) ? crc_byte(crc_base, word_data[7:0])
                                         : crc_byte(crc_byte(crc_base, word_data[7:0]), word_data[15:8]);
  assign crc_high = (upper_bytes == 2'd1) ? crc_byte(crc, upper[7:0])
                                          : crc_byte(crc_byte(crc, upper[7:0]), upper[15:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check        <= 1'b0;
      result_valid <= 1'b0;
      result_good  <= 1'b0;
    end else begin
      check        <= 1'b0;
      result_valid <= check;
      if (check) begin
        result_good <= crc == RESIDUE;
      end

      if (word_valid) begin
        check <= word_last && word_bytes <= 2'd1;
      end else if (upper_bytes != 2'd0) begin
        check <= upper_last;
      end
    end
  end

  // crc register, loaded for each half word
  assign crc_load = word_valid | (upper_bytes != 2'd0);

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc         <= 32'hFFFFFFFF;
      upper_bytes <= 2'd0;
    end else if (word_valid) begin
      crc         <= crc_low;
      upper_bytes <= (word_bytes == 2'd0) ? 2'd0 : word_bytes - 2'd1;
    end else begin
      crc         <= crc_high;
      upper_bytes <= 2'd0;
    end
  end

  // upper half word, kept for the next cycle
  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper      <= 16'd0;
      upper_last <= 1'b0;
    end else begin
      upper      <= word_data[31:16];
      upper_last <= word_last;
    end
  end

  // words are at least three cycles apart, so the upper half is always done
  assert property (@(posedge clk) disable iff (!rst_n) word_valid |-> upper_bytes == 2'd0);

endmodule

module rx_cdc_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [36:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [36:0] read_data,
  input  logic        read_ready
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  logic [36:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_sync_binary;
  logic                    write_alive;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    aligned;
  logic [1:0]              settle;
  logic                    empty;
  logic                    read_load;
  logic                    read_data_clk;
  logic [DEPTH-1:0]        entry_clk;

  // write side
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // entry storage, each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_enable;
    logic [36:0] stored;

    assign write_enable = write_valid & (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(i));

    clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_data;
    end

    assign entries[i] = stored;
  end

  // pointer crossing
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Low as soon as the write side enters reset, high two read clocks after it
  // leaves. The read side drops everything in flight meanwhile, because the
  // write pointer jumps back to zero in more than one bit.
  sync_2ff u_write_alive_sync (
    .clk   (read_clk),
    .rst_n (write_rst_n),
    .d     (1'b1),
    .q     (write_alive)
  );

  // read side
  always_comb begin
    write_sync_binary[POINTER_BITS-1] = write_gray_sync[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      write_sync_binary[bit_index] = write_sync_binary[bit_index+1] ^ write_gray_sync[bit_index];
    end
  end

  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign empty     = read_gray == write_gray_sync;

  // after either reset the read pointer is aligned to the synchronized write
  // pointer, so the fifo restarts empty whatever the write side did meanwhile
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      aligned      <= 1'b0;
      settle       <= 2'd0;
      read_valid   <= 1'b0;
    end else if (!write_alive) begin
      aligned    <= 1'b0;
      settle     <= 2'd0;
      read_valid <= 1'b0;
    end else if (!aligned) begin
      settle <= settle + 2'd1;
      if (settle == 2'd2) begin
        read_pointer <= write_sync_binary;
        aligned      <= 1'b1;
      end
    end else if (!read_valid || read_ready) begin
      read_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // read data, loaded when a word leaves the fifo
  assign read_load = write_alive & aligned & (~read_valid | read_ready) & ~empty;

  clock_gate u_read_data_gate (
    .clk         (read_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= entries[read_pointer[POINTER_BITS-2:0]];
    end
  end

endmodule

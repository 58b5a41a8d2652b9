module dma_bufptr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        reserve_request_a,
  input  logic [7:0]  reserve_stream_a,
  output logic        reserve_done_a,
  input  logic        reserve_request_b,
  input  logic [7:0]  reserve_stream_b,
  output logic        reserve_done_b,
  output logic [20:0] reserve_block,
  input  logic        release_a,
  input  logic        release_b,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,
  output logic        bufptr_enable,
  output logic        bufptr_write,
  output logic [7:0]  bufptr_address,
  output logic [31:0] bufptr_write_data,
  input  logic [31:0] bufptr_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ_WAIT,
    MODIFY
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic        for_table;
  logic        for_b;
  logic        prefer_b;
  logic [31:0] entry;
  logic        take_a;
  logic        take_b;
  logic        take_table;
  logic [7:0]  slot;
  logic [3:0]  ring_bits;
  logic [7:0]  slot_mask;
  logic [7:0]  slot_next;
  logic [20:0] block;
  logic [20:0] held_block_a;
  logic [20:0] held_block_b;
  logic        holding_a;
  logic        holding_b;
  logic        slot_held;

  // a requester whose done is showing has not yet dropped its request
  assign take_a = reserve_request_a && !reserve_done_a;
  assign take_b = reserve_request_b && !reserve_done_b;
  assign take_table = table_request && !table_done;

  // table reads see the macro output register directly
  assign table_read_data = bufptr_read_data;

  // next slot modulo the ring size
  assign slot = entry[31:24];
  assign ring_bits = entry[23:20];
  assign slot_mask = (ring_bits >= 4'd8) ? 8'hff : ((8'd1 << ring_bits) - 8'd1);
  assign slot_next = (slot + 8'd1) & slot_mask;
  assign block = {1'b0, entry[19:0]} + {13'd0, slot};

  // the other port can go round the whole ring during one long frame, so the stored slot's
  // buffer may be the one that the other channel still holds
  assign slot_held = for_b ? (holding_a && (held_block_a == block)) : (holding_b && (held_block_b == block));

  // a reservation is a read-modify-write with nothing between the read and the
  // write, and a table access takes the SRAM only when no reservation waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 2'd0;
      for_table <= 1'b0;
      for_b <= 1'b0;
      prefer_b <= 1'b0;
      reserve_done_a <= 1'b0;
      reserve_done_b <= 1'b0;
      table_done <= 1'b0;
    end else begin
      reserve_done_a <= 1'b0;
      reserve_done_b <= 1'b0;
      table_done <= 1'b0;

      case (state)
        IDLE: begin
          wait_count <= 2'd0;
          if (take_a && (!take_b || !prefer_b)) begin
            for_table <= 1'b0;
            for_b <= 1'b0;
            prefer_b <= 1'b1;
            state <= READ_WAIT;
          end else if (take_b) begin
            for_table <= 1'b0;
            for_b <= 1'b1;
            prefer_b <= 1'b0;
            state <= READ_WAIT;
          end else if (take_table && table_write) begin
            table_done <= 1'b1;
          end else if (take_table) begin
            for_table <= 1'b1;
            state <= READ_WAIT;
          end
        end

        // read data is valid two cycles after the request cycle
        READ_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            if (for_table) begin
              table_done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= MODIFY;
            end
          end
        end

        // a held block gives no done, and the request, still up, reserves again from the
        // slot after it, which the write stores
        MODIFY: begin
          reserve_done_a <= !for_b && !slot_held;
          reserve_done_b <= for_b && !slot_held;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SRAM address and write data, entry and block, each on its own gated clock
  logic address_enable;
  logic write_data_enable;
  logic entry_enable;
  logic block_enable;
  logic address_clk;
  logic write_data_clk;
  logic entry_clk;
  logic block_clk;

  assign address_enable = (state == IDLE) & (take_a | take_b | take_table);
  assign entry_enable = (state == READ_WAIT) & (wait_count == 2'd2) & ~for_table;
  assign block_enable = (state == MODIFY);

  // opened for any table write request, the load itself still waits for the reservations
  assign write_data_enable = ((state == IDLE) & table_request & table_write) | (state == MODIFY);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // memory enables, on the memory reset
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      bufptr_enable <= 1'b0;
      bufptr_write <= 1'b0;
    end else begin
      bufptr_enable <= address_enable | (state == MODIFY);
      bufptr_write <= (address_enable & !take_a & !take_b & table_write) | (state == MODIFY);
    end
  end

  always_ff @(posedge address_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      bufptr_address <= 8'd0;
    end else if (take_a && (!take_b || !prefer_b)) begin
      bufptr_address <= reserve_stream_a;
    end else if (take_b) begin
      bufptr_address <= reserve_stream_b;
    end else begin
      bufptr_address <= table_index;
    end
  end

  always_ff @(posedge write_data_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      bufptr_write_data <= 32'd0;
    end else if (state == MODIFY) begin
      bufptr_write_data <= {slot_next, entry[23:0]};
    end else if (!take_a && !take_b && take_table) begin
      bufptr_write_data <= table_write_data;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 32'd0;
    end else begin
      entry <= bufptr_read_data;
    end
  end

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_block <= 21'd0;
    end else begin
      reserve_block <= block;
    end
  end

  // block of each channel from its reservation to its completion push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_a <= 1'b0;
      holding_b <= 1'b0;
    end else begin
      if (reserve_done_a) begin
        holding_a <= 1'b1;
      end else if (release_a) begin
        holding_a <= 1'b0;
      end
      if (reserve_done_b) begin
        holding_b <= 1'b1;
      end else if (release_b) begin
        holding_b <= 1'b0;
      end
    end
  end

  logic held_a_clk;
  logic held_b_clk;

  clock_gate u_held_a_gate (
    .clk         (clk),
    .enable      (reserve_done_a),
    .test_enable (scan_en),
    .gated_clk   (held_a_clk)
  );

  clock_gate u_held_b_gate (
    .clk         (clk),
    .enable      (reserve_done_b),
    .test_enable (scan_en),
    .gated_clk   (held_b_clk)
  );

  always_ff @(posedge held_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_block_a <= 21'd0;
    end else begin
      held_block_a <= reserve_block;
    end
  end

  always_ff @(posedge held_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_block_b <= 21'd0;
    end else begin
      held_block_b <= reserve_block;
    end
  end

endmodule

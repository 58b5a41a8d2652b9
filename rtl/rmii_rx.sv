module rmii_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        crs_dv,
  input  logic [1:0]  rxd,
  input  logic        rx_er,
  output logic        word_valid,
  output logic [36:0] word
);

  localparam logic [1:0] SKIP = 2'd0;
  localparam logic [1:0] HUNT = 2'd1;
  localparam logic [1:0] DATA = 2'd2;

  localparam logic [10:0] MAX_BYTES = 11'd1522;

  logic        sample_crs;
  logic [1:0]  sample_rxd;
  logic        sample_er;
  logic        dibit_crs;
  logic [1:0]  dibit;
  logic        dibit_er;
  logic        dibit_valid;
  logic        carrier_end;

  logic [1:0]  state;
  logic        preamble_seen;
  logic [3:0]  position;
  logic [31:0] data;
  logic [31:0] data_next;
  logic [31:0] byte_mask;
  logic [10:0] byte_count;
  logic        first_pending;
  logic        held;
  logic        error;
  logic        closing;
  logic        byte_done;
  logic        too_long;
  logic [1:0]  partial_bytes;
  logic        frame_begin;
  logic        count_load;
  logic        count_clk;
  logic        word_load;
  logic        word_clk;

  // The input stages have no reset and keep sampling the pins during reset,
  // so a receiver leaving reset knows whether it is inside a carrier.
  always_ff @(posedge clk) begin
    sample_crs <= crs_dv;
    sample_rxd <= rxd;
    sample_er  <= rx_er;
    dibit_crs  <= sample_crs;
    dibit      <= sample_rxd;
    dibit_er   <= sample_er;
  end

  // crs_dv toggles at the end of carrier, so a single low cycle still carries data
  assign dibit_valid = dibit_crs | sample_crs;
  assign carrier_end = ~dibit_crs & ~sample_crs;

  // byte and word assembly
  always_comb begin
    data_next = data;
    for (int slot = 0; slot < 16; slot++) begin
      if (position == 4'(slot)) begin
        data_next[slot*2 +: 2] = dibit;
      end
    end
  end

  assign byte_done = (state == DATA) & dibit_valid & (position[1:0] == 2'd3);
  assign too_long  = byte_done & (byte_count == MAX_BYTES);

  assign partial_bytes = position[3:2];
  assign frame_begin   = (state == HUNT) & dibit_valid & (dibit == 2'b11) & preamble_seen;

  // bytes beyond the frame end read as zero
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_mask[lane*8 +: 8] = (lane < partial_bytes) ? 8'hFF : 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SKIP;
      preamble_seen <= 1'b0;
      position      <= 4'd0;
      data          <= 32'd0;
      first_pending <= 1'b0;
      held          <= 1'b0;
      error         <= 1'b0;
      closing       <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      closing    <= 1'b0;

      case (state)
        SKIP: begin
          if (carrier_end) begin
            state <= HUNT;
          end
        end

        HUNT: begin
          if (carrier_end) begin
            preamble_seen <= 1'b0;
          end else if (dibit_valid) begin
            if (dibit == 2'b01) begin
              preamble_seen <= 1'b1;
            end else if (dibit == 2'b11 && preamble_seen) begin
              state         <= DATA;
              preamble_seen <= 1'b0;
              position      <= 4'd0;
              data          <= 32'd0;
              first_pending <= 1'b1;
              held          <= 1'b0;
              error         <= 1'b0;
            end else begin
              preamble_seen <= 1'b0;
            end
          end
        end

        DATA: begin
          if (carrier_end) begin
            state   <= HUNT;
            closing <= 1'b1;
          end else if (dibit_valid) begin
            data     <= data_next;
            position <= position + 4'd1;
            if (dibit_er) begin
              error <= 1'b1;
            end
            if (too_long) begin
              word_valid <= 1'b1;
              state      <= SKIP;
            end else if (byte_done && position == 4'd15) begin
              data          <= 32'd0;
              held          <= 1'b1;
              first_pending <= 1'b0;
            end else if (byte_done && position == 4'd3 && held) begin
              word_valid <= 1'b1;
              held       <= 1'b0;
            end
          end
        end

        default: begin
          state <= SKIP;
        end
      endcase

      // last word goes out one cycle after the carrier ends, which keeps
      // words at least two reference cycles apart for the crc
      if (closing) begin
        if (partial_bytes != 2'd0) begin
          word_valid <= 1'b1;
        end else if (held) begin
          word_valid <= 1'b1;
          held       <= 1'b0;
        end
      end
    end
  end

  // byte count, cleared at the start of frame data
  assign count_load = byte_done | frame_begin;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 11'd0;
    end else if (byte_done) begin
      byte_count <= byte_count + 11'd1;
    end else begin
      byte_count <= 11'd0;
    end
  end

  // Output word, loaded when a word is complete and when the frame closes. A
  // close after a held full word only sets the last and error flags, so the
  // data bits hold on that load.
  assign word_load = (byte_done & (too_long | (position == 4'd15)))
                   | (closing & ((partial_bytes != 2'd0) | held));

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 37'd0;
    end else begin
      if (too_long) begin
        word <= {1'b1, 1'b1, first_pending, position[3:2], data_next};
      end else if (byte_done && position == 4'd15) begin
        word <= {1'b0, 1'b0, first_pending, 2'd3, data_next};
      end

      if (closing && partial_bytes != 2'd0) begin
        word <= {error, 1'b1, first_pending, partial_bytes - 2'd1, data & byte_mask};
      end else if (closing && held) begin
        word[35] <= 1'b1;
        word[36] <= error;
      end
    end
  end

endmodule

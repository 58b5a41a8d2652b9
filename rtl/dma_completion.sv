module dma_completion #(
  parameter int COMPLETION_BITS = 93
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push_request_a,
  input  logic [COMPLETION_BITS-1:0] push_entry_a,
  output logic                       push_grant_a,
  input  logic                       push_request_b,
  input  logic [COMPLETION_BITS-1:0] push_entry_b,
  output logic                       push_grant_b,
  output logic                       completion_waiting_a,
  output logic                       completion_waiting_b,
  output logic                       cq_push,
  output logic [COMPLETION_BITS-1:0] cq_push_entry,
  input  logic                       cq_full,
  input  logic                       cq_valid,
  input  logic [COMPLETION_BITS-1:0] cq_entry,
  output logic                       cq_pop,
  input  logic [31:0]                completion_base,
  input  logic [3:0]                 completion_size,
  output logic                       record_valid,
  output logic                       record_start,
  output logic                       record_last,
  output logic [15:0]                record_data,
  input  logic                       record_pop
);

  // pushes, one at a time so that full is never overrun
  logic push_open;
  logic prefer_b;

  assign push_open = !cq_full && !cq_push;
  assign push_grant_a = push_open && push_request_a && (!push_request_b || !prefer_b);
  assign push_grant_b = push_open && push_request_b && (!push_request_a || prefer_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_push <= 1'b0;
      prefer_b <= 1'b0;
    end else begin
      cq_push <= push_grant_a || push_grant_b;
      if (push_grant_a) begin
        prefer_b <= 1'b1;
      end else if (push_grant_b) begin
        prefer_b <= 1'b0;
      end
    end
  end

  // entry register, clocked only on a grant
  logic push_enable;
  logic push_clk;

  assign push_enable = push_open & (push_request_a | push_request_b);

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_enable),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (push_grant_a) begin
      cq_push_entry <= push_entry_a;
    end else begin
      cq_push_entry <= push_entry_b;
    end
  end

  // completions of each port still in the queue
  logic [5:0] waiting_a;
  logic [5:0] waiting_b;
  logic       pop_a;
  logic       pop_b;

  assign pop_a = cq_pop && !cq_entry[0];
  assign pop_b = cq_pop && cq_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_a <= 6'd0;
      waiting_b <= 6'd0;
    end else begin
      waiting_a <= waiting_a + {5'd0, push_grant_a} - {5'd0, pop_a};
      waiting_b <= waiting_b + {5'd0, push_grant_b} - {5'd0, pop_b};
    end
  end

  assign completion_waiting_a = (waiting_a != 6'd0);
  assign completion_waiting_b = (waiting_b != 6'd0);

  // completion index and ring address, with the configuration registered on entry
  // because it comes from across the core
  logic [14:0] index;
  logic [27:0] ring_base;
  logic [15:0] size_mask;
  logic [14:0] index_mask;
  logic [14:0] index_masked;
  logic [31:0] completion_address;
  logic [14:0] record_index;

  assign size_mask = (16'd1 << completion_size) - 16'd1;
  assign index_masked = index & index_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_mask <= 15'd0;
      ring_base <= 28'd0;
    end else begin
      index_mask <= size_mask[14:0];
      ring_base <= completion_base[31:4];
    end
  end

  // completion record beats
  logic        port;
  logic [1:0]  status;
  logic [7:0]  stream;
  logic [15:0] sequence_number;
  logic [10:0] length;
  logic [31:0] buffer_address;
  logic [22:0] arrival_time;

  assign port = cq_entry[0];
  assign status = cq_entry[2:1];
  assign stream = cq_entry[10:3];
  assign sequence_number = cq_entry[26:11];
  assign length = cq_entry[37:27];
  assign buffer_address = cq_entry[69:38];
  assign arrival_time = cq_entry[92:70];

  logic [3:0]  load_index;
  logic        pending_free;
  logic        beat_load;
  logic [15:0] beat;

  always_comb begin
    case (load_index)
      4'd0:    beat = {4'h2, 7'h00, 5'd8};
      4'd1:    beat = completion_address[31:16];
      4'd2:    beat = completion_address[15:0];
      4'd3:    beat = {2'b00, status, 3'b000, port, stream};
      4'd4:    beat = sequence_number;
      4'd5:    beat = {5'd0, length};
      4'd6:    beat = buffer_address[15:0];
      4'd7:    beat = buffer_address[31:16];
      4'd8:    beat = arrival_time[15:0];
      4'd9:    beat = {9'd0, arrival_time[22:16]};
      default: beat = {1'b0, record_index};
    endcase
  end

  assign pending_free = !record_valid || record_pop;
  assign beat_load = pending_free && ((load_index != 4'd0) || cq_valid);

  // the entry leaves the queue as the last beat is taken from it
  assign cq_pop = beat_load && (load_index == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_start <= 1'b0;
    end else if (beat_load) begin
      record_valid <= 1'b1;
      record_start <= (load_index == 4'd0);
    end else if (record_pop) begin
      record_valid <= 1'b0;
      record_start <= 1'b0;
    end
  end

  // beats and the index, gated on a record under way or an entry waiting
  logic beat_enable;
  logic index_enable;
  logic place_enable;
  logic beat_clk;
  logic index_clk;
  logic place_clk;

  assign beat_enable = (load_index != 4'd0) | cq_valid;
  assign index_enable = (load_index == 4'd10);

  // address and index follow the settings between records and hold from the header to the
  // last beat, so that a write of the settings cannot split a record
  assign place_enable = (load_index == 4'd0);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_enable),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last <= 1'b0;
      record_data <= 16'h0000;
      load_index <= 4'd0;
    end else if (beat_load) begin
      record_last <= (load_index == 4'd10);
      record_data <= beat;
      load_index <= (load_index == 4'd10) ? 4'd0 : load_index + 4'd1;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 15'd0;
    end else if (cq_pop) begin
      index <= index + 15'd1;
    end
  end

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_address <= 32'd0;
      record_index <= 15'd0;
    end else begin
      completion_address <= {ring_base + {13'd0, index_masked}, 4'h0};
      record_index <= index_masked;
    end
  end

endmodule

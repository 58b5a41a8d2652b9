module dma_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       source_valid,
  input  logic [2:0]       source_start,
  input  logic [2:0]       source_last,
  input  logic [2:0][15:0] source_data,
  output logic [2:0]       source_grant,
  output logic [2:0]       source_pop,
  output logic             beat_valid,
  output logic [15:0]      beat_data,
  input  logic             beat_ready
);

  logic       owner_valid;
  logic [1:0] owner;
  logic [1:0] last_owner;
  logic [1:0] chosen;
  logic       choose;
  logic       space;
  logic       transfer;

  // round robin over channel A, channel B and the completion queue
  always_comb begin
    chosen = 2'd0;
    choose = 1'b0;
    case (last_owner)
      2'd0: begin
        if (source_start[1]) begin
          chosen = 2'd1;
        end else if (source_start[2]) begin
          chosen = 2'd2;
        end else begin
          chosen = 2'd0;
        end
      end
      2'd1: begin
        if (source_start[2]) begin
          chosen = 2'd2;
        end else if (source_start[0]) begin
          chosen = 2'd0;
        end else begin
          chosen = 2'd1;
        end
      end
      default: begin
        if (source_start[0]) begin
          chosen = 2'd0;
        end else if (source_start[1]) begin
          chosen = 2'd1;
        end else begin
          chosen = 2'd2;
        end
      end
    endcase
    choose = !owner_valid && (source_start != 3'd0);
  end

  // a source is committed to its record from the cycle it is chosen
  always_comb begin
    source_grant = 3'd0;
    if (owner_valid) begin
      source_grant[owner] = 1'b1;
    end else if (choose) begin
      source_grant[chosen] = 1'b1;
    end
  end

  assign space = !beat_valid || beat_ready;
  // owner never takes the value 3, and the guard keeps the three-entry selects defined
  assign transfer = owner_valid && (owner != 2'd3) && source_valid[owner] && space;

  always_comb begin
    source_pop = 3'd0;
    source_pop[owner] = transfer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner <= 2'd0;
      last_owner <= 2'd2;
      beat_valid <= 1'b0;
    end else begin
      if (choose) begin
        owner_valid <= 1'b1;
        owner <= chosen;
      end else if (transfer && source_last[owner]) begin
        owner_valid <= 1'b0;
        last_owner <= owner;
      end

      if (transfer) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // transfer waits on beat_ready, which is not a register, so the gate opens for the whole record
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (owner_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 16'h0000;
    end else if (transfer) begin
      beat_data <= source_data[owner];
    end
  end

endmodule

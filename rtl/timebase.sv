module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pps,
  input  logic [31:0] tick_increment,
  output logic [22:0] time_now,
  output logic [31:0] seconds
);

  logic       pps_synced;
  logic       pps_previous;
  logic [1:0] settle;
  logic       pps_edge;
  logic [31:0] phase;
  logic        carry;
  logic [31:0] phase_next;
  logic       time_enable;
  logic       time_clk;
  logic       seconds_clk;

  sync_2ff u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_synced)
  );

  // a pulse already high when reset ends is not an edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= 2'd0;
      pps_previous <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      pps_previous <= pps_synced;
    end
  end

  assign pps_edge = (settle == 2'd3) && pps_synced && !pps_previous;

  // tick accumulator
  assign {carry, phase_next} = {1'b0, phase} + {1'b0, tick_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (pps_edge) begin
      phase <= 32'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // A tick is each carry of the accumulator, held at the top if pps stops. The gate opens on
  // every tick and the saturation compare stays inside, because it is too wide for a gate enable.
  // The carry itself is deeper than a gate enable should be. It is taken unregistered all the
  // same, because a register would move every tick one cycle from release 1.3's, and the add
  // fits in a quarter of the period.
  assign time_enable = pps_edge || carry;

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_enable),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= 23'd0;
    end else if (pps_edge) begin
      time_now <= 23'd0;
    end else if (time_now != 23'h7FFFFF) begin
      time_now <= time_now + 23'd1;
    end
  end

  // seconds
  clock_gate u_seconds_gate (
    .clk         (clk),
    .enable      (pps_edge),
    .test_enable (scan_en),
    .gated_clk   (seconds_clk)
  );

  always_ff @(posedge seconds_clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= 32'd0;
    end else begin
      seconds <= seconds + 32'd1;
    end
  end

endmodule

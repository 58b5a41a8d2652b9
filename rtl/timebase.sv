module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pps,
  output logic [22:0] time_now,
  output logic [31:0] seconds
);

  logic       pps_synced;
  logic       pps_previous;
  logic [1:0] settle;
  logic       pps_edge;
  logic [3:0] prescale;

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

  // ticks of 16 cycles, held at the top if pps stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 4'd0;
      time_now <= 23'd0;
      seconds  <= 32'd0;
    end else if (pps_edge) begin
      prescale <= 4'd0;
      time_now <= 23'd0;
      seconds  <= seconds + 32'd1;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'd15 && time_now != 23'h7FFFFF) begin
        time_now <= time_now + 23'd1;
      end
    end
  end

endmodule

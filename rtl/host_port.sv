module host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [15:0] beat_data,
  output logic        beat_ready,
  output logic        host_clk,
  output logic        host_valid,
  output logic [15:0] host_data,
  input  logic        host_ready
);

  logic ready_sample;

  // forwarded clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_clk <= 1'b0;
    end else begin
      host_clk <= ~host_clk;
    end
  end

  // host_ready is sampled only where host_clk rises, two core cycles after the
  // previous rise, which is the setup multicycle of 2 in the constraints
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
    end else if (!host_clk) begin
      ready_sample <= host_ready;
    end
  end

  // the next beat loads where host_clk falls, once the host has taken the last one
  assign beat_ready = host_clk & (~host_valid | ready_sample);

  // output registers drive the pads with no logic after them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else if (beat_ready) begin
      host_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data <= 16'h0000;
    end else if (beat_ready && beat_valid) begin
      host_data <= beat_data;
    end
  end

  // launch and sample edges behind the host port timing exceptions
  // the sampled reset in each antecedent keeps the edge that releases reset out of the check
  output_launch_edge : assert property (
    @(posedge clk) disable iff (!rst_n)
    rst_n && !host_clk |=> $stable(host_valid) && $stable(host_data)
  );

  ready_sample_edge : assert property (
    @(posedge clk) disable iff (!rst_n)
    rst_n && host_clk |=> $stable(ready_sample)
  );

  ready_sample_taken : assert property (
    @(posedge clk) disable iff (!rst_n)
    rst_n && !host_clk |=> ready_sample == $past(host_ready)
  );

endmodule

`timescale 1ns/1ps

module host_sink (
  host_pins pins
);
  import caisson_model_pkg::*;
  import caisson_tb_pkg::*;

  random_source random;
  int burst_length = 40;
  int burst_count = 0;
  logic previous_clk;
  logic previous_valid;
  logic [15:0] previous_data;
  logic previous_ready;
  int reset_cycles = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed + 17);
    pins.ready = 1;
  end

  // Ready changes just after every core edge, including the edges at which host_clk falls,
  // so that a chip that samples it on the wrong edge loses or repeats beats.
  always @(posedge pins.core_clk) begin
    bit next_ready;
    case (pins.ready_mode)
      READY_ALWAYS: next_ready = 1;
      READY_STALL: next_ready = 0;
      READY_RANDOM: next_ready = random.chance(pins.ready_percent);
      // a host that raises ready only once it sees valid
      READY_FOLLOW: next_ready = pins.valid === 1'b1;
      default: begin
        next_ready = pins.ready;
        burst_count++;
        if (burst_count >= burst_length) begin
          burst_count = 0;
          burst_length = random.range(1, 60);
          next_ready = !pins.ready;
        end
      end
    endcase
    pins.ready <= #1 next_ready;
  end

  // Outputs are looked at between core edges, where they are settled in every simulator.
  always @(negedge pins.core_clk) begin
    if (pins.checking) begin
      if (pins.host_clk !== 1'b0 && pins.host_clk !== 1'b1) bench_miss("host: host_clk is unknown");
      if (pins.valid !== 1'b0 && pins.valid !== 1'b1) bench_miss("host: host_valid is unknown");
      else if (pins.valid && ^pins.data === 1'bx) bench_miss("host: host_data is unknown while host_valid is high");
      if ((pins.valid !== previous_valid || pins.data !== previous_data) && !(previous_clk === 1'b1 && pins.host_clk === 1'b0))
        bench_miss($sformatf("host: host_valid/host_data changed (%b %h to %b %h) on a core edge at which host_clk did not fall",
                             previous_valid, previous_data, pins.valid, pins.data));
      if (pins.host_clk === previous_clk) bench_miss("host: host_clk did not toggle on a core edge");
      if (previous_clk === 1'b0 && pins.host_clk === 1'b1 && previous_valid === 1'b1 && previous_ready === 1'b1) begin
        pins.beats++;
        pins.last_take = $realtime;
        scoreboard.beat(previous_data);
      end
    end
    previous_clk = pins.host_clk;
    previous_valid = pins.valid;
    previous_data = pins.data;
    previous_ready = pins.ready;
  end

  // host_valid is low while rst_n is low, once the reset has had two edges to act
  always @(negedge pins.core_clk) begin
    if (pins.rst_n === 1'b0) begin
      reset_cycles++;
      if (reset_cycles > 2 && pins.valid !== 1'b0) bench_miss("host: host_valid is not low during rst_n");
    end else begin
      reset_cycles = 0;
    end
  end

endmodule

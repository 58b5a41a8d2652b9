`timescale 1ns/1ps

module capture_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = $size(CHAIN_LENGTH);
  localparam int INPUTS = 15;
  localparam int OUTPUTS = 20;
  localparam string INPUT_NAMES [INPUTS] = '{"rmii_a_crs_dv", "rmii_a_rxd[0]", "rmii_a_rxd[1]", "rmii_a_rx_er",
    "rmii_b_crs_dv", "rmii_b_rxd[0]", "rmii_b_rxd[1]", "rmii_b_rx_er", "host_ready", "spi_sclk", "spi_cs_n",
    "spi_mosi", "pps", "tms", "tdi"};
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"host_clk", "host_valid", "host_data[15]", "host_data[14]",
    "host_data[13]", "host_data[12]", "host_data[11]", "host_data[10]", "host_data[9]", "host_data[8]",
    "host_data[7]", "host_data[6]", "host_data[5]", "host_data[4]", "host_data[3]", "host_data[2]",
    "host_data[1]", "host_data[0]", "spi_miso", "tdo"};

  // data inputs in shift as in the scan shift run, spi_cs_n and tms high
  localparam logic [0:INPUTS-1] IDLE_INPUTS = 15'b000_0000_0001_0010;

  logic                core_clk = 1'b0;
  logic                rst_n = SHIFT_RST_N;
  logic                test_mode = SHIFT_TEST_MODE;
  logic                scan_en = SHIFT_SCAN_EN;
  logic [0:INPUTS-1]   inputs = IDLE_INPUTS;
  wire                 host_clk;
  wire                 host_valid;
  wire  [15:0]         host_data;
  wire                 spi_miso;
  wire                 tdo;
  wire  [0:OUTPUTS-1]  outputs = {host_clk, host_valid, host_data, spi_miso, tdo};

  // The clock pins of the other domains stay low, since every clock mux takes core_clk in test
  // mode. trst_n stays high because it resets the TAP's synchronizer asynchronously.
  caisson_chip dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rmii_a_ref_clk (1'b0),
    .rmii_a_crs_dv  (inputs[0]),
    .rmii_a_rxd     ({inputs[2], inputs[1]}),
    .rmii_a_rx_er   (inputs[3]),
    .rmii_b_ref_clk (1'b0),
    .rmii_b_crs_dv  (inputs[4]),
    .rmii_b_rxd     ({inputs[6], inputs[5]}),
    .rmii_b_rx_er   (inputs[7]),
    .host_clk       (host_clk),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (inputs[8]),
    .spi_sclk       (inputs[9]),
    .spi_cs_n       (inputs[10]),
    .spi_mosi       (inputs[11]),
    .spi_miso       (spi_miso),
    .pps            (inputs[12]),
    .tck            (1'b0),
    .tms            (inputs[13]),
    .tdi            (inputs[14]),
    .trst_n         (1'b1),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  function automatic string symbol(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  function automatic longint tick();
    return longint'($realtime * 1000.0);
  endfunction

  realtime            shift_period = SHIFT_PERIOD;
  realtime            capture_period = SHIFT_PERIOD;
  real                period_ns;
  int                 seed = 1;
  string              result_file;
  string              sdf_file;
  string              sdf_corner;
  int                 result;
  int                 longest;
  bit                 load [CHAINS][];
  logic [0:INPUTS-1]  capture_inputs;
  logic [0:OUTPUTS-1] before_capture;
  logic [0:OUTPUTS-1] after_capture;
  string              unload [CHAINS];
  longint             window_start;
  longint             window_end;

  // first output change after the capture edge, which shows whether layout delays are in the run
  realtime            capture_time = -1.0;
  realtime            output_delay = -1.0;
  always @(outputs) begin
    if (capture_time >= 0.0 && output_delay < 0.0 && $realtime > capture_time) begin
      output_delay = $realtime - capture_time;
    end
  end

  initial begin
    if (!$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "capture_tb: FAIL, no +result file");
    end
    void'($value$plusargs("pattern_seed=%d", seed));
    if ($value$plusargs("capture_period_ns=%f", period_ns)) begin
      capture_period = period_ns;
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      if (!$value$plusargs("sdf_corner=%s", sdf_corner)) begin
        sdf_corner = "MAXIMUM";
      end
      $sdf_annotate(sdf_file, dut, , , sdf_corner);
      $display("capture_tb: SDF %s, %s delays", sdf_file, sdf_corner);
    end
    $display("capture_tb: pattern seed %0d, shift period %0.3f ns, capture period %0.3f ns",
             seed, shift_period, capture_period);

    // the pattern, drawn before the first edge
    void'($urandom(seed));
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    foreach (load[chain]) begin
      load[chain] = new[longest];
      for (int cycle = 0; cycle < longest; cycle++) begin
        load[chain][cycle] = $urandom_range(1);
      end
    end
    capture_inputs = INPUTS'($urandom);

    // Inputs change a quarter cycle after each rising edge and outputs are read a quarter cycle
    // ahead of the next, which at 40 ns is the tester timing that the test constraints budget.
    // load: the bits for the first edge are applied before it
    foreach (load[chain]) begin
      inputs[CHAIN_INPUT[chain]] = load[chain][0];
    end
    #(shift_period * 3 / 4);
    for (int cycle = 0; cycle < longest - 1; cycle++) begin
      core_clk = 1'b1;
      #(shift_period / 4);
      foreach (load[chain]) begin
        inputs[CHAIN_INPUT[chain]] = load[chain][cycle + 1];
      end
      #(shift_period / 4) core_clk = 1'b0;
      #(shift_period / 2);
    end

    // The capture cycle runs from the last shift edge to the capture edge, with the mode pins
    // and the inputs of the pattern from its first quarter on.
    core_clk = 1'b1;
    #(capture_period / 4);
    window_start = tick();
    test_mode = CAPTURE_TEST_MODE;
    scan_en = CAPTURE_SCAN_EN;
    rst_n = CAPTURE_RST_N;
    inputs = capture_inputs;
    #(capture_period / 4) core_clk = 1'b0;
    #(capture_period / 4);
    before_capture = outputs;
    #(capture_period / 4) core_clk = 1'b1;
    capture_time = $realtime;
    $display("capture_tb: capture edge at tick %0d", tick());

    // back to shift, and the first captured bit is read with the outputs
    #(shift_period / 4);
    window_end = tick();
    test_mode = SHIFT_TEST_MODE;
    scan_en = SHIFT_SCAN_EN;
    rst_n = SHIFT_RST_N;
    inputs = IDLE_INPUTS;
    #(shift_period / 4) core_clk = 1'b0;
    #(shift_period / 4);
    after_capture = outputs;

    // unload, one bit of every chain ahead of each edge
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (cycle > 0) begin
        #(shift_period / 4) core_clk = 1'b1;
        #(shift_period / 2) core_clk = 1'b0;
        #(shift_period / 4);
      end
      foreach (CHAIN_OUTPUT[chain]) begin
        if (cycle < CHAIN_LENGTH[chain]) begin
          automatic logic observed = host_data[CHAIN_OUTPUT[chain]];
          unload[chain] = {unload[chain], symbol(observed)};
        end
      end
    end
    $display("capture_tb: capture window from tick %0d to tick %0d", window_start, window_end);
    if (output_delay >= 0.0) begin
      $display("capture_tb: first output change %0.3f ns after the capture edge", output_delay);
    end else begin
      $display("capture_tb: no output changed after the capture edge");
    end

    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "capture_tb: FAIL, cannot write %s", result_file);
    end
    $fdisplay(result, "seed %0d", seed);
    $fdisplay(result, "capture_period %0.3f", capture_period);
    foreach (load[chain]) begin
      automatic string text = "";
      for (int cycle = 0; cycle < longest; cycle++) begin
        text = {text, load[chain][cycle] ? "1" : "0"};
      end
      $fdisplay(result, "load %0d %s", chain, text);
    end
    foreach (INPUT_NAMES[index]) begin
      $fdisplay(result, "input %s %s", INPUT_NAMES[index], symbol(capture_inputs[index]));
    end
    foreach (OUTPUT_NAMES[index]) begin
      $fdisplay(result, "output %s %s %s", OUTPUT_NAMES[index], symbol(before_capture[index]),
                symbol(after_capture[index]));
    end
    foreach (unload[chain]) begin
      $fdisplay(result, "unload %0d %s", chain, unload[chain]);
    end
    $fclose(result);
    $display("capture_tb: %0d chains unloaded, %0d outputs strobed before and after the capture edge, %s",
             CHAINS, OUTPUTS, result_file);
    $finish;
  end

endmodule

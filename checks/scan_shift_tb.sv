`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = $size(CHAIN_LENGTH);
  localparam logic [4:0] MARKER = 5'b10111;

  logic        core_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [15:0] host_data;
  wire         host_clk;
  wire         host_valid;
  wire         spi_miso;
  wire         tdo;

  // The shift period is the definition's, unless +shift_period_ns gives another (the failing case).
  realtime shift_period = SHIFT_PERIOD;
  always #(shift_period / 2) core_clk = ~core_clk;

  // +sdf=FILE annotates the layout's delays, at +sdf_corner (MAXIMUM, TYPICAL or MINIMUM).
  string sdf_file;
  string sdf_corner;
  real   period_ns;
  initial begin
    if ($value$plusargs("shift_period_ns=%f", period_ns)) begin
      shift_period = period_ns;
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      if (!$value$plusargs("sdf_corner=%s", sdf_corner)) begin
        sdf_corner = "MAXIMUM";
      end
      $sdf_annotate(sdf_file, dut, , , sdf_corner);
      $display("scan_shift_tb: SDF %s, %s delays", sdf_file, sdf_corner);
    end
    $display("scan_shift_tb: shift period %0.3f ns", shift_period);
  end

  caisson_chip dut (
    .core_clk       (core_clk),
    .rst_n          (SHIFT_RST_N),
    .rmii_a_ref_clk (1'b0),
    .rmii_a_crs_dv  (scan_in[0]),
    .rmii_a_rxd     (scan_in[2:1]),
    .rmii_a_rx_er   (scan_in[3]),
    .rmii_b_ref_clk (1'b0),
    .rmii_b_crs_dv  (scan_in[4]),
    .rmii_b_rxd     (scan_in[6:5]),
    .rmii_b_rx_er   (scan_in[7]),
    .host_clk       (host_clk),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (1'b0),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .pps            (1'b0),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .trst_n         (1'b1),
    .tdo            (tdo),
    .test_mode      (SHIFT_TEST_MODE),
    .scan_en        (SHIFT_SCAN_EN)
  );

  // marker, then 0011 repeated
  function automatic logic pattern_bit(int index);
    if (index < $bits(MARKER)) begin
      return MARKER[index];
    end
    return ((index - $bits(MARKER)) % 4) >= 2;
  endfunction

  int longest;
  int pattern_length;
  int errors [CHAINS];
  int first_known [CHAINS];

  // Bit k is applied before rising edge k + 1 and must reach the scan output at edge k + length.
  // The chains start unknown, so in four states the first known output also marks the length.
  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
      first_known[chain] = 0;
    end
    pattern_length = longest + 8;

    scan_in = {8{pattern_bit(0)}};
    for (int edges = 1; edges <= longest + pattern_length; edges++) begin
      @(negedge core_clk);
      foreach (CHAIN_LENGTH[chain]) begin
        automatic logic observed = host_data[CHAIN_OUTPUT[chain]];
        automatic int index = edges - CHAIN_LENGTH[chain];
        if (first_known[chain] == 0 && !$isunknown(observed)) begin
          first_known[chain] = edges;
        end
        if (index >= 0 && index < pattern_length && observed !== pattern_bit(index)) begin
          if (errors[chain] < 4) begin
            $display("scan_shift_tb: chain %0d after edge %0d: host_data[%0d] %b, expected %b",
                     chain, edges, CHAIN_OUTPUT[chain], observed, pattern_bit(index));
          end
          errors[chain]++;
        end
      end
      foreach (CHAIN_INPUT[chain]) begin
        scan_in[CHAIN_INPUT[chain]] = pattern_bit(edges);
      end
    end

    foreach (CHAIN_LENGTH[chain]) begin
      if (first_known[chain] != CHAIN_LENGTH[chain]) begin
        errors[chain]++;
      end
      $display("scan_shift_tb: chain %0d, %0d flops, first known output after edge %0d, %0d mismatches",
               chain, CHAIN_LENGTH[chain], first_known[chain], errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("scan_shift_tb: PASS, %0d chains, %0d shift edges, every pattern out exactly its chain length behind",
               CHAINS, longest + pattern_length);
    end else begin
      $error("scan_shift_tb: FAIL, %0d mismatches", errors.sum());
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        rmii_a_ref_clk = 1'b0;
  logic        rmii_b_ref_clk = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n;
  logic        host_ready = 1'b1;
  wire         host_clk;
  wire         host_valid;
  wire  [15:0] host_data;
  wire         spi_miso;
  wire         tdo;
  int          errors = 0;
  bit          skip_reset;

  always #4.2555 core_clk = ~core_clk;
  always #10 rmii_a_ref_clk = ~rmii_a_ref_clk;
  always #10.1 rmii_b_ref_clk = ~rmii_b_ref_clk;
  always #25 tck = ~tck;

  caisson_chip dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rmii_a_ref_clk (rmii_a_ref_clk),
    .rmii_a_crs_dv  (1'b0),
    .rmii_a_rxd     (2'b00),
    .rmii_a_rx_er   (1'b0),
    .rmii_b_ref_clk (rmii_b_ref_clk),
    .rmii_b_crs_dv  (1'b0),
    .rmii_b_rxd     (2'b00),
    .rmii_b_rx_er   (1'b0),
    .host_clk       (host_clk),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (host_ready),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .pps            (1'b0),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0)
  );

  // control outputs, sampled on every core edge once reset has acted
  task automatic check_outputs(input int cycle);
    if ($isunknown(host_valid) || $isunknown(host_clk) || $isunknown(spi_miso) || $isunknown(tdo)) begin
      errors++;
      $display("reset_x_tb: cycle %0d unknown control output: host_valid %b host_clk %b spi_miso %b tdo %b",
               cycle, host_valid, host_clk, spi_miso, tdo);
    end
    if ($isunknown(host_data)) begin
      errors++;
      $display("reset_x_tb: cycle %0d unknown host_data %h", cycle, host_data);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    trst_n = skip_reset;
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end
    if (errors == 0) begin
      $display("reset_x_tb: PASS");
    end else begin
      $error("reset_x_tb: FAIL, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule

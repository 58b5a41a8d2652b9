`timescale 1ns/1ps

module caisson_tb;
  import caisson_model_pkg::*;
  import caisson_tb_pkg::*;
  import caisson_test_pkg::*;

  rmii_pins network_a ();
  rmii_pins network_b ();
  spi_pins spi ();
  jtag_pins jtag ();
  host_pins host ();
  logic test_mode;
  logic scan_en;

  // outputs come through nets, since the pad models drive an inout
  wire host_clk;
  wire host_valid;
  wire [15:0] host_data;
  wire spi_miso;
  wire tdo;

  assign host.host_clk = host_clk;
  assign host.valid = host_valid;
  assign host.data = host_data;
  assign spi.miso = spi_miso;
  assign jtag.tdo = tdo;

  caisson_chip dut (
    .core_clk (host.core_clk),
    .rst_n (host.rst_n),
    .rmii_a_ref_clk (network_a.ref_clk),
    .rmii_a_crs_dv (network_a.crs_dv),
    .rmii_a_rxd (network_a.rxd),
    .rmii_a_rx_er (network_a.rx_er),
    .rmii_b_ref_clk (network_b.ref_clk),
    .rmii_b_crs_dv (network_b.crs_dv),
    .rmii_b_rxd (network_b.rxd),
    .rmii_b_rx_er (network_b.rx_er),
    .host_clk (host_clk),
    .host_valid (host_valid),
    .host_data (host_data),
    .host_ready (host.ready),
    .spi_sclk (spi.sclk),
    .spi_cs_n (spi.cs_n),
    .spi_mosi (spi.mosi),
    .spi_miso (spi_miso),
    .pps (host.pps),
    .tck (jtag.tck),
    .tms (jtag.tms),
    .tdi (jtag.tdi),
    .trst_n (jtag.trst_n),
    .tdo (tdo),
    .test_mode (test_mode),
    .scan_en (scan_en)
  );

  host_sink sink (
    .pins (host)
  );

  caisson_test test;

  initial begin
    test_mode = 0;
    scan_en = 0;
    host.pps = 0;
    host.rst_n = 0;
  end

  // core clock
  initial begin
    real period_ns;
    host.core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.511;
    core_period = period_ns;
    forever begin
      #(core_period / 2);
      if (!host.core_clk) core_edges++;
      host.core_clk = ~host.core_clk;
    end
  end

  // the model takes events once both networks and software have had their say
  initial begin
    forever begin
      #(5000.0);
      if (model != null) model.advance($realtime);
    end
  end

  // watchdog
  initial begin
    forever begin
      #(10000.0);
      if (test != null && $realtime > test.watchdog_ns) begin
        bench_miss($sformatf("watchdog: run %s still going at %0.0f ns", test.test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // spi_miso is low while spi_cs_n is high, and tdo is never unknown
  always @(negedge host.core_clk) begin
    if (host.checking && spi.cs_n === 1'b1 && spi.miso !== 1'b0) bench_miss("spi_miso is not low while spi_cs_n is high");
    if (host.checking && jtag.clock_on && jtag.tdo !== 1'b0 && jtag.tdo !== 1'b1) bench_miss("tdo is unknown");
  end

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("run %s, seed %0d", test_name, seed);
    test = new(host, network_a, network_b, spi, jtag, test_name, seed);
    test.run();
  end

endmodule

`timescale 1ns/1ps

module mbist_tap_tb;

  localparam real CORE_PERIOD = 8.511;
  localparam logic [3:0]  MBIST_START = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA15001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam int          TIMEOUT_CYCLES = 40000;

  logic        core_clk = 1'b0;
  logic        rmii_a_ref_clk = 1'b0;
  logic        rmii_b_ref_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         host_clk;
  wire         host_valid;
  wire  [15:0] host_data;
  wire         spi_miso;
  wire         tdo;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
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
    .host_ready     (1'b1),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .pps            (1'b0),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0)
  );

  // TAP access: tms and tdi change on the falling edge of tck, tdo is taken on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle through a data or instruction scan and back, first bit first
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], data_out[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // SPI mode 0 write of one register at 5 MHz
  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    frame = {1'b1, address, data};
    spi_cs_n = 1'b0;
    for (int index = 39; index >= 0; index--) begin
      spi_mosi = frame[index];
      #100 spi_sclk = 1'b1;
      #100 spi_sclk = 1'b0;
    end
    #100 spi_cs_n = 1'b1;
    #200;
  endtask

  logic [31:0] captured;
  logic [31:0] status;
  logic        unused;
  realtime     start_time;
  realtime     done_time;
  int          errors;

  initial begin
    errors = 0;

    // chip and TAP reset, both ports stay in their soft reset
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // a refused start needs a port out of soft reset
    if ($test$plusargs("release_port_a")) begin
      spi_write(7'h01, 32'h2);
      repeat (10) @(posedge core_clk);
    end

    tap_scan(1'b0, 32, '0, captured);
    $display("mbist_tap_tb: IDCODE %h", captured);
    if (captured !== IDCODE_VALUE) begin
      $display("mbist_tap_tb: IDCODE %h, expected %h", captured, IDCODE_VALUE);
      errors++;
    end

    tap_scan(1'b1, 4, MBIST_START, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      $display("mbist_tap_tb: instruction capture %b, expected %b", captured[3:0], IR_CAPTURE);
      errors++;
    end
    tap_scan(1'b0, 1, 32'h1, captured);
    start_time = $realtime;

    // status until done or refused
    tap_scan(1'b1, 4, MBIST_STATUS, captured);
    do begin
      tap_scan(1'b0, 16, '0, status);
      done_time = $realtime;
    end while (status[0] !== 1'b1 && status[15] !== 1'b1 && !$isunknown(status[15:0])
               && (done_time - start_time) < TIMEOUT_CYCLES * CORE_PERIOD);

    $display("mbist_tap_tb: MBIST_STATUS %h after %0d core cycles: done %b pass %b running %b macro %0d address %0d refused %b",
             status[15:0], int'((done_time - start_time) / CORE_PERIOD), status[0], status[1], status[2],
             status[5:3], status[14:6], status[15]);
    if (status[15:0] !== 16'h0003) begin
      $display("mbist_tap_tb: MBIST_STATUS %h, expected 0003 (done and pass)", status[15:0]);
      errors++;
    end

    if (errors == 0) begin
      $display("mbist_tap_tb: PASS, status %h, IDCODE %h, done seen %0d core cycles after the start",
               status[15:0], IDCODE_VALUE, int'((done_time - start_time) / CORE_PERIOD));
    end else begin
      $error("mbist_tap_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

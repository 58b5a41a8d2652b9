`timescale 1ns/1ps

module mbist_tap_tb;

  localparam logic [3:0]  MBIST_START = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h2CA15001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam int          TIMEOUT_CYCLES = 40000;

  // stuck-at-1 cell of the +fault run: bit 17 of word 421 of staging buffer B, read through port A
  localparam int          FAULT_MACRO = 1;
  localparam int          FAULT_ADDRESS = 421;
  localparam int          FAULT_BIT = 17;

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

  // core clock of the layout's speed grade
  real CORE_PERIOD;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", CORE_PERIOD)) begin
      $display("mbist_tap_tb: FAIL, no +core_period_ns");
      $fatal(1);
    end
    $display("mbist_tap_tb: core_clk period %.3f ns", CORE_PERIOD);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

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

  // layout delays, when a run names its SDF file
  string sdf_file;
  string sdf_corner;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      if (!$value$plusargs("sdf_corner=%s", sdf_corner)) begin
        sdf_corner = "MAXIMUM";
      end
      $sdf_annotate(sdf_file, dut, , , sdf_corner);
      $display("mbist_tap_tb: SDF %s, %s delays", sdf_file, sdf_corner);
    end
  end

  // clock insertion at one macro, which shows whether layout delays are in the run
  realtime clock_edge;
  bit      insertion_shown = 1'b0;
  always @(posedge core_clk) clock_edge = $realtime;
  always @(posedge dut.\u_core.u_stage_b.u_macro .A_BIST_CLK) begin
    if (rst_n && !insertion_shown) begin
      $display("mbist_tap_tb: core_clk reaches the staging buffer B macro %.3f ns after the pin", $realtime - clock_edge);
      insertion_shown = 1'b1;
    end
  end

  // read access time of the same macro at its first BIST read that changes the read data
  realtime read_edge;
  bit      read_seen = 1'b0;
  bit      access_shown = 1'b0;
  always @(posedge dut.\u_core.u_stage_b.u_macro .A_BIST_CLK) begin
    if (!read_seen && dut.\u_core.u_stage_b.u_macro .A_BIST_EN === 1'b1
        && dut.\u_core.u_stage_b.u_macro .A_BIST_MEN === 1'b1 && dut.\u_core.u_stage_b.u_macro .A_BIST_REN === 1'b1) begin
      read_edge = $realtime;
      read_seen = 1'b1;
    end
  end
  always @(dut.\u_core.u_stage_b.u_macro .A_DOUT) begin
    if (read_seen && !access_shown && $realtime > read_edge) begin
      $display("mbist_tap_tb: staging buffer B read data %.3f ns after the macro clock", $realtime - read_edge);
      access_shown = 1'b1;
    end
  end

  // The fault is forced on the macro's read data pin for the cycle after each BIST read of the
  // faulty word, so the read data register takes it as it would from a bad cell.
  bit   fault;
  logic fault_read = 1'b0;
  logic fault_forced = 1'b0;

  always @(posedge dut.\u_core.u_stage_b.u_macro .A_BIST_CLK) begin
    fault_read <= fault && dut.\u_core.u_stage_b.u_macro .A_BIST_EN === 1'b1
                  && dut.\u_core.u_stage_b.u_macro .A_BIST_MEN === 1'b1
                  && dut.\u_core.u_stage_b.u_macro .A_BIST_REN === 1'b1
                  && dut.\u_core.u_stage_b.u_macro .A_BIST_WEN === 1'b0
                  && dut.\u_core.u_stage_b.u_macro .A_BIST_ADDR === 9'(FAULT_ADDRESS);
  end

  always @(negedge dut.\u_core.u_stage_b.u_macro .A_BIST_CLK) begin
    if (fault_read) begin
      force dut.\u_core.u_stage_b.u_macro .A_DOUT[FAULT_BIT] = 1'b1;
      fault_forced = 1'b1;
    end else if (fault_forced) begin
      release dut.\u_core.u_stage_b.u_macro .A_DOUT[FAULT_BIT];
      fault_forced = 1'b0;
    end
  end

  int tck_cycles = 0;
  always @(posedge tck) tck_cycles++;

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
  logic [15:0] expected;
  logic        unused;
  realtime     start_time;
  realtime     done_time;
  int          errors;
  int          polls;

  initial begin
    errors = 0;
    polls = 0;
    fault = $test$plusargs("fault");
    expected = fault ? {1'b0, 9'(FAULT_ADDRESS), 3'(FAULT_MACRO), 3'b001} : 16'h0003;
    if (fault) begin
      $display("mbist_tap_tb: fault: macro %0d (u_stage_b) word %0d bit %0d stuck at 1 on port A reads",
               FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
    end

    // chip and TAP reset, both ports stay in their soft reset
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    $display("mbist_tap_tb: rst_n released at tick %0d", longint'($realtime * 1000.0));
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
    $display("mbist_tap_tb: tck %0d: DR scan 32 bits under IDCODE, %h", tck_cycles, captured);
    if (captured !== IDCODE_VALUE) begin
      $display("mbist_tap_tb: IDCODE %h, expected %h", captured, IDCODE_VALUE);
      errors++;
    end

    tap_scan(1'b1, 4, MBIST_START, captured);
    $display("mbist_tap_tb: tck %0d: IR scan %h (MBIST_START), capture %b", tck_cycles, MBIST_START, captured[3:0]);
    if (captured[3:0] !== IR_CAPTURE) begin
      $display("mbist_tap_tb: instruction capture %b, expected %b", captured[3:0], IR_CAPTURE);
      errors++;
    end
    tap_scan(1'b0, 1, 32'h1, captured);
    start_time = $realtime;
    $display("mbist_tap_tb: tck %0d: DR scan 1 bit of 1, Update-DR starts the run", tck_cycles);

    // status until done or refused
    tap_scan(1'b1, 4, MBIST_STATUS, captured);
    $display("mbist_tap_tb: tck %0d: IR scan %h (MBIST_STATUS)", tck_cycles, MBIST_STATUS);
    do begin
      tap_scan(1'b0, 16, '0, status);
      done_time = $realtime;
      polls++;
      if (polls == 1) begin
        $display("mbist_tap_tb: tck %0d: first DR scan 16 bits, MBIST_STATUS %h", tck_cycles, status[15:0]);
      end
    end while (status[0] !== 1'b1 && status[15] !== 1'b1 && !$isunknown(status[15:0])
               && (done_time - start_time) < TIMEOUT_CYCLES * CORE_PERIOD);

    $display("mbist_tap_tb: tck %0d: %0d status scans, last MBIST_STATUS %h", tck_cycles, polls, status[15:0]);
    $display("mbist_tap_tb: MBIST_STATUS %h after %0d core cycles: done %b pass %b running %b macro %0d address %0d refused %b",
             status[15:0], int'((done_time - start_time) / CORE_PERIOD), status[0], status[1], status[2],
             status[5:3], status[14:6], status[15]);
    if (status[15:0] !== expected) begin
      $display("mbist_tap_tb: MBIST_STATUS %h, expected %h", status[15:0], expected);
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

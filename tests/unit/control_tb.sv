`timescale 1ns/1ps

module control_tb;

  localparam real CORE_PERIOD = 8.511;
  localparam real TCK_HALF    = 25.0;
  localparam real SCLK_HALF   = 50.0;

  localparam logic [6:0] ID              = 7'h00;
  localparam logic [6:0] CONTROL         = 7'h01;
  localparam logic [6:0] TAG             = 7'h02;
  localparam logic [6:0] COMPLETION_BASE = 7'h03;
  localparam logic [6:0] COMPLETION_SIZE = 7'h04;
  localparam logic [6:0] TABLE_CONTROL   = 7'h05;
  localparam logic [6:0] TABLE_DATA_LOW  = 7'h06;
  localparam logic [6:0] TABLE_DATA_HIGH = 7'h07;
  localparam logic [6:0] STATUS          = 7'h08;
  localparam logic [6:0] MBIST_RESULT    = 7'h09;
  localparam logic [6:0] UNTAGGED_A      = 7'h0A;
  localparam logic [6:0] UNTAGGED_B      = 7'h0B;
  localparam logic [6:0] OVERFLOW_A      = 7'h0C;
  localparam logic [6:0] OVERFLOW_B      = 7'h0D;
  localparam logic [6:0] LATENCY_A       = 7'h0E;
  localparam logic [6:0] LATENCY_B       = 7'h0F;
  localparam logic [6:0] TIME            = 7'h10;
  localparam logic [6:0] SECONDS         = 7'h11;
  localparam logic [6:0] QUEUE           = 7'h12;
  localparam logic [6:0] TICK_INCREMENT  = 7'h13;

  // clocks and resets
  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;
  logic tck      = 1'b0;
  logic trst_n   = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  logic core_rst_n;
  logic core_memory_rst_n;
  logic port_a_rst_n;
  logic port_b_rst_n;
  logic tck_rst_n;
  logic soft_reset_a;
  logic soft_reset_b;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n     (rst_n),
    .soft_reset  (1'b0),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (core_rst_n)
  );

  clocked_reset_sync u_core_memory_reset_sync (
    .clk          (core_clk),
    .reset_n      (rst_n),
    .soft_reset   (1'b0),
    .test_mode    (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out  (core_memory_rst_n)
  );

  reset_sync u_port_a_reset_sync (
    .clk         (core_clk),
    .reset_n     (rst_n),
    .soft_reset  (soft_reset_a),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (port_a_rst_n)
  );

  reset_sync u_port_b_reset_sync (
    .clk         (core_clk),
    .reset_n     (rst_n),
    .soft_reset  (soft_reset_b),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (port_b_rst_n)
  );

  reset_sync u_tck_reset_sync (
    .clk         (tck),
    .reset_n     (trst_n),
    .soft_reset  (1'b0),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (tck_rst_n)
  );

  // pins and unit stimulus
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        pps      = 1'b0;
  logic        tms      = 1'b1;
  logic        tdi      = 1'b0;
  logic        tdo;

  localparam logic [11:0] OVERFLOW_A_PULSES = 12'b0000_1110_0101;
  localparam logic [11:0] OVERFLOW_B_PULSES = 12'b0111_1001_0011;

  logic        untagged_a      = 1'b0;
  logic        untagged_b      = 1'b0;
  logic        overflow_a      = 1'b0;
  logic        overflow_b      = 1'b0;
  logic        latency_valid_a = 1'b0;
  logic [3:0]  latency_a       = 4'd0;
  logic        latency_valid_b = 1'b0;
  logic [3:0]  latency_b       = 4'd0;
  logic [7:0]  queue_level     = 8'd0;

  // unit connections
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [15:0] tag_ethertype;
  logic [7:0]  stream_high;
  logic [31:0] completion_base;
  logic [3:0]  completion_size;
  logic [22:0] time_now;
  logic [31:0] seconds;
  logic [31:0] tick_increment;
  logic        table_write;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic [5:0]  table_request;
  logic [5:0]  table_done;

  logic        mbist_start_allowed;
  logic        mbist_start_request;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_refused;
  logic [2:0]  mbist_fail_macro;
  logic [8:0]  mbist_fail_address;
  logic        mbist_hold;
  logic        mbist_bist_enable;
  logic        mbist_valid;
  logic        mbist_write;
  logic        mbist_data;
  logic [8:0]  mbist_address;
  logic        mbist_port_b;
  logic        mbist_clear;
  logic [7:0]  mbist_fail;
  logic [8:0]  macro_fail_address [8];
  logic [63:0] owner_read_data [6];

  // memory functional ports
  logic        stage_write         = 1'b0;
  logic [8:0]  stage_write_address = 9'd0;
  logic [31:0] stage_write_data    = 32'd0;
  logic        stage_read          = 1'b0;
  logic [8:0]  stage_read_address  = 9'd0;
  logic [31:0] stage_a_read_data;
  logic [31:0] stage_b_read_data;
  logic        stage_write_next         = 1'b0;
  logic [8:0]  stage_write_address_next = 9'd0;
  logic [31:0] stage_write_data_next    = 32'd0;
  logic        stage_read_next          = 1'b0;
  logic [8:0]  stage_read_address_next  = 9'd0;
  logic        bufptr_enable       = 1'b0;
  logic        bufptr_write        = 1'b0;
  logic [7:0]  bufptr_address      = 8'd0;
  logic [31:0] bufptr_write_data   = 32'd0;
  logic [31:0] bufptr_read_data;
  logic [63:0] sched_a_read_data;
  logic [63:0] sched_b_read_data;
  logic [63:0] history_read_data;
  logic [31:0] count_a_read_data;
  logic [31:0] count_b_read_data;

  timebase u_timebase (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (1'b0),
    .pps      (pps),
    .tick_increment (tick_increment),
    .time_now (time_now),
    .seconds  (seconds)
  );

  spi_slave u_spi_slave (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  config_regs u_config_regs (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .memory_rst_n            (core_memory_rst_n),
    .scan_en                 (1'b0),
    .reg_write               (reg_write),
    .reg_read                (reg_read),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_read_data           (reg_read_data),
    .soft_reset_a            (soft_reset_a),
    .soft_reset_b            (soft_reset_b),
    .port_reset_a            (!port_a_rst_n),
    .port_reset_b            (!port_b_rst_n),
    .tag_ethertype           (tag_ethertype),
    .stream_high             (stream_high),
    .completion_base         (completion_base),
    .completion_size         (completion_size),
    .table_write             (table_write),
    .table_index             (table_index),
    .table_write_data        (table_write_data),
    .sched_a_table_request   (table_request[0]),
    .sched_a_table_done      (table_done[0]),
    .sched_a_table_read_data (owner_read_data[0]),
    .sched_b_table_request   (table_request[1]),
    .sched_b_table_done      (table_done[1]),
    .sched_b_table_read_data (owner_read_data[1]),
    .history_table_request   (table_request[2]),
    .history_table_done      (table_done[2]),
    .history_table_read_data (owner_read_data[2]),
    .bufptr_table_request    (table_request[3]),
    .bufptr_table_done       (table_done[3]),
    .bufptr_table_read_data  (bufptr_read_data),
    .count_a_table_request   (table_request[4]),
    .count_a_table_done      (table_done[4]),
    .count_a_table_read_data (owner_read_data[4][31:0]),
    .count_b_table_request   (table_request[5]),
    .count_b_table_done      (table_done[5]),
    .count_b_table_read_data (owner_read_data[5][31:0]),
    .untagged_a              (untagged_a),
    .untagged_b              (untagged_b),
    .overflow_a              (overflow_a),
    .overflow_b              (overflow_b),
    .latency_valid_a         (latency_valid_a),
    .latency_a               (latency_a),
    .latency_valid_b         (latency_valid_b),
    .latency_b               (latency_b),
    .time_now                (time_now),
    .seconds                 (seconds),
    .tick_increment          (tick_increment),
    .queue_level             (queue_level),
    .mbist_running           (mbist_running),
    .mbist_done              (mbist_done),
    .mbist_pass              (mbist_pass),
    .mbist_fail_macro        (mbist_fail_macro),
    .mbist_fail_address      (mbist_fail_address),
    .mbist_start_allowed     (mbist_start_allowed)
  );

  jtag_tap u_jtag_tap (
    .tck                (tck),
    .rst_n              (tck_rst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_start_request (mbist_start_request),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_refused      (mbist_refused),
    .mbist_fail_macro   (mbist_fail_macro),
    .mbist_fail_address (mbist_fail_address)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .memory_rst_n      (core_memory_rst_n),
    .scan_en           (1'b0),
    .start_request      (mbist_start_request),
    .start_allowed     (mbist_start_allowed),
    .mbist_hold        (mbist_hold),
    .mbist_bist_enable (mbist_bist_enable),
    .mbist_valid       (mbist_valid),
    .mbist_write       (mbist_write),
    .mbist_data        (mbist_data),
    .mbist_address     (mbist_address),
    .mbist_port_b      (mbist_port_b),
    .mbist_clear       (mbist_clear),
    .fail              (mbist_fail),
    .fail_address      ({macro_fail_address[7], macro_fail_address[6],
                         macro_fail_address[5], macro_fail_address[4],
                         macro_fail_address[3], macro_fail_address[2],
                         macro_fail_address[1], macro_fail_address[0]}),
    .running           (mbist_running),
    .done              (mbist_done),
    .pass              (mbist_pass),
    .refused           (mbist_refused),
    .fail_macro        (mbist_fail_macro),
    .fail_address_out  (mbist_fail_address)
  );

  // Staging buffer A's inputs are registered, as in the core, because the wrapper requires them
  // to change only at the rising edge of its clock.
  always @(posedge core_clk) begin
    stage_write         <= stage_write_next;
    stage_write_address <= stage_write_address_next;
    stage_write_data    <= stage_write_data_next;
    stage_read          <= stage_read_next;
    stage_read_address  <= stage_read_address_next;
  end

  // memories, functional ports idle except staging buffer A and the buffer pointers
  sram_2p_512x32 u_stage_a (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .write (stage_write), .write_address (stage_write_address), .write_data (stage_write_data),
    .read (stage_read), .read_address (stage_read_address), .read_data (stage_a_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[0]), .mbist_fail_address (macro_fail_address[0])
  );

  sram_2p_512x32 u_stage_b (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .write (1'b0), .write_address (9'd0), .write_data (32'd0),
    .read (1'b0), .read_address (9'd0), .read_data (stage_b_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[1]), .mbist_fail_address (macro_fail_address[1])
  );

  sram_1p_256x64 u_sched_a (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .enable (1'b0), .write (1'b0), .address (8'd0), .write_data (64'd0), .read_data (sched_a_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[2]), .mbist_fail_address (macro_fail_address[2])
  );

  sram_1p_256x64 u_sched_b (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .enable (1'b0), .write (1'b0), .address (8'd0), .write_data (64'd0), .read_data (sched_b_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[3]), .mbist_fail_address (macro_fail_address[3])
  );

  sram_1p_256x64 u_history (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .enable (1'b0), .write (1'b0), .address (8'd0), .write_data (64'd0), .read_data (history_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[4]), .mbist_fail_address (macro_fail_address[4])
  );

  sram_1p_256x32 u_bufptr (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .enable (bufptr_enable), .write (bufptr_write), .address (bufptr_address),
    .write_data (bufptr_write_data), .read_data (bufptr_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[5]), .mbist_fail_address (macro_fail_address[5])
  );

  sram_1p_256x32 u_count_a (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .enable (1'b0), .write (1'b0), .address (8'd0), .write_data (32'd0), .read_data (count_a_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[6]), .mbist_fail_address (macro_fail_address[6])
  );

  sram_1p_256x32 u_count_b (
    .clk (core_clk), .rst_n (core_memory_rst_n), .scan_en (1'b0),
    .enable (1'b0), .write (1'b0), .address (8'd0), .write_data (32'd0), .read_data (count_b_read_data),
    .mbist_hold (mbist_hold), .mbist_bist_enable (mbist_bist_enable), .mbist_valid (mbist_valid),
    .mbist_write (mbist_write), .mbist_data (mbist_data), .mbist_address (mbist_address),
    .mbist_port_b (mbist_port_b), .mbist_clear (mbist_clear),
    .mbist_fail (mbist_fail[7]), .mbist_fail_address (macro_fail_address[7])
  );

  // checking
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t error: %s", $time, message);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string message);
    if (seen !== expected) begin
      errors++;
      $display("%0t error: %s read 0x%08h, expected 0x%08h", $time, message, seen, expected);
    end
  endtask

  // time base against its reference in every cycle
  logic [22:0] time_expected;
  int          time_mismatches = 0;

  timebase_reference u_time_reference (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pps           (pps),
    .increment     (tick_increment),
    .time_expected (time_expected)
  );

  always @(negedge core_clk) begin
    if (time_now !== time_expected) begin
      time_mismatches++;
      if (time_mismatches <= 5) begin
        check(1'b0, $sformatf("time base 0x%06h, 0x%06h counted", time_now, time_expected));
      end
    end
  end

  // planted memory faults: two cells stuck at 1, set again on every falling edge
  logic faults_on = 1'b0;

  always @(negedge core_clk) begin
    if (faults_on) begin
      u_stage_b.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][7] = 1'b1;
      u_count_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[37][5]   = 1'b1;
    end
  end

  // table owners: a behavioral table for each one but the buffer pointers,
  // which go through the real wrapper with its two-cycle read
  logic [63:0] table_memory [6][256];
  logic [5:0]  owner_done   = '0;
  logic [5:0]  owner_served = '0;
  int          owner_delay [6];
  int          owner_stall = 0;
  logic        bufptr_done   = 1'b0;
  logic        bufptr_served = 1'b0;
  int          bufptr_step   = 0;

  always @(posedge core_clk) begin
    for (int table_number = 0; table_number < 6; table_number++) begin
      if (table_number != 3) begin
        owner_done[table_number] <= 1'b0;
        if (!table_request[table_number]) begin
          owner_served[table_number] <= 1'b0;
          owner_delay[table_number]  <= 2 + table_number + owner_stall;
        end else if (!owner_served[table_number]) begin
          if (owner_delay[table_number] == 0) begin
            owner_done[table_number]   <= 1'b1;
            owner_served[table_number] <= 1'b1;
            if (table_write) begin
              table_memory[table_number][table_index] <= table_write_data;
            end else begin
              owner_read_data[table_number] <= table_memory[table_number][table_index];
            end
          end else begin
            owner_delay[table_number] <= owner_delay[table_number] - 1;
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    bufptr_enable <= 1'b0;
    bufptr_write  <= 1'b0;
    bufptr_done   <= 1'b0;
    if (!table_request[3]) begin
      bufptr_served <= 1'b0;
    end
    case (bufptr_step)
      0: begin
        if (table_request[3] && !bufptr_served) begin
          bufptr_enable     <= 1'b1;
          bufptr_write      <= table_write;
          bufptr_address    <= table_index;
          bufptr_write_data <= table_write_data[31:0];
          bufptr_step       <= 1;
        end
      end
      1: bufptr_step <= 2;
      default: begin
        bufptr_done   <= 1'b1;
        bufptr_served <= 1'b1;
        bufptr_step   <= 0;
      end
    endcase
  end

  assign table_done = {owner_done[5:4], bufptr_done, owner_done[2:0]};

  // The table bus reaches the schedule macros through the classifiers' logic, and the hold, the
  // BIST enable and the collars drive the macros, so all of them may change only in the time step
  // of a rising edge.
  realtime last_edge = 0.0;

  always @(posedge core_clk) begin
    last_edge = $realtime;
  end

  always @(table_request, table_write, table_index, table_write_data, mbist_hold, mbist_bist_enable,
           u_stage_a.bist_memory_enable_a, u_stage_a.bist_memory_enable_b, u_stage_a.bist_write,
           u_stage_a.bist_read, u_stage_a.bist_address, u_stage_a.bist_data,
           u_sched_a.bist_memory_enable, u_sched_a.bist_write, u_sched_a.bist_read,
           u_sched_a.bist_address, u_sched_a.bist_data,
           u_count_a.bist_memory_enable, u_count_a.bist_write, u_count_a.bist_read,
           u_count_a.bist_address, u_count_a.bist_data) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      check(1'b0, $sformatf("macro inputs changed %0.3f ns after the clock edge", $realtime - last_edge));
    end
  end

  // request rules: held until done with a steady bus, none during a memory test
  logic [5:0]  request_previous = '0;
  logic [5:0]  done_previous    = '0;
  logic [7:0]  request_index [6];
  logic [64:0] request_data [6];
  int          requests_seen = 0;

  always @(posedge core_clk) begin
    request_previous <= table_request;
    done_previous    <= table_done;
    for (int index = 0; index < 6; index++) begin
      if (table_request[index] && !request_previous[index]) begin
        requests_seen++;
        request_index[index] <= table_index;
        request_data[index]  <= {table_write, table_write_data};
      end
      if (request_previous[index] && !table_request[index] && !done_previous[index]) begin
        check(1'b0, $sformatf("table %0d request dropped before done", index));
      end
      if (table_request[index] && request_previous[index]) begin
        check(request_index[index] == table_index && request_data[index] == {table_write, table_write_data},
              $sformatf("table %0d bus changed during a request", index));
      end
    end
    if (table_request != 0 && mbist_running) begin
      check(1'b0, "table request while the memory test runs");
    end
  end

  // spi master, mode 0 at 10 MHz
  task automatic spi_transfer(input logic [7:0] command, input logic [31:0] data, input int bits, output logic [31:0] received);
    logic [39:0] frame;
    frame    = {command, data};
    received = 32'd0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[39 - index];
      #(SCLK_HALF);
      if (index >= 8) begin
        received[39 - index] = spi_miso;
      end
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
    check(spi_miso == 1'b0, "spi_miso high with chip select high");
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_transfer({1'b1, address}, data, 40, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer({1'b0, address}, 32'd0, 40, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    spi_read(address, value);
    check_value(value, expected, name);
  endtask

  task automatic table_access(input logic [2:0] table_number, input logic [7:0] index, input logic write);
    logic [31:0] value;
    spi_write(TABLE_CONTROL, {19'd0, write, 1'b0, table_number, index});
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(TABLE_CONTROL, value);
      if (!value[31]) begin
        break;
      end
    end
    check(!value[31], "table access still busy");
  endtask

  // stimulus changes 1 ns after the core clock edge
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  // jtag master at 20 MHz; tms and tdi change while tck is low
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    logic ignored;
    for (int index = 0; index < 5; index++) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], captured[index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    check(tdo == 1'b0, "tdo high outside a shift");
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;
    data_out = 32'd0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], data_out[index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    check(tdo == 1'b0, "tdo high outside a shift");
  endtask

  task automatic mbist_status(output logic [15:0] status);
    logic [3:0]  captured;
    logic [31:0] data;
    tap_instruction(4'h9, captured);
    tap_data(16, 32'd0, data);
    status = data[15:0];
  endtask

  task automatic mbist_start();
    logic [3:0]  captured;
    logic [31:0] data;
    tap_instruction(4'h8, captured);
    tap_data(1, 32'd1, data);
  endtask

  task automatic mbist_wait(output logic [15:0] status, output logic running_seen);
    running_seen = 1'b0;
    for (int poll = 0; poll < 400; poll++) begin
      mbist_status(status);
      running_seen = running_seen || status[2];
      if (status[0]) begin
        break;
      end
      #(5000.0);
    end
  endtask

  // clock gate and clock mux wrappers on the kit cells
  logic gate_enable      = 1'b0;
  logic gate_test_enable = 1'b0;
  logic mux_test_mode    = 1'b0;
  logic gated_clk;
  logic muxed_clk;
  int   gated_edges = 0;
  int   muxed_edges = 0;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  clock_mux u_clock_mux (
    .clk_functional (tck),
    .clk_test       (core_clk),
    .test_mode      (mux_test_mode),
    .clk_out        (muxed_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(posedge muxed_clk) begin
    muxed_edges++;
  end

  // run length and BIST accesses per macro port
  int bist_cycles   = 0;
  int stage_port_a  = 0;
  int stage_port_b  = 0;
  int sched_access  = 0;

  always @(posedge core_clk) begin
    if (mbist_running) begin
      bist_cycles++;
    end
    if (u_stage_a.u_macro.A_BIST_EN && u_stage_a.u_macro.A_BIST_MEN) begin
      stage_port_a++;
    end
    if (u_stage_a.u_macro.B_BIST_EN && u_stage_a.u_macro.B_BIST_MEN) begin
      stage_port_b++;
    end
    if (u_sched_a.u_macro.A_BIST_EN && u_sched_a.u_macro.A_BIST_MEN) begin
      sched_access++;
    end
  end

  // broadcast operations against March C-, element by element, port A's pass then port B's
  localparam int PASS_OPERATIONS  = 512 + 4 * 1024 + 512;
  localparam int MARCH_OPERATIONS = 2 * PASS_OPERATIONS;

  localparam string ELEMENT_NAMES [6] = '{"w0 up", "r0 w1 up", "r1 w0 up", "r0 w1 down", "r1 w0 down", "r0 up"};

  function automatic int march_element(input int number);
    int step;
    step = number % PASS_OPERATIONS;
    if (step < 512) begin
      return 0;
    end else if (step < 512 + 4 * 1024) begin
      return 1 + (step - 512) / 1024;
    end
    return 5;
  endfunction

  // {port_b, write, data, address}
  function automatic logic [11:0] march_operation(input int number);
    int   step;
    int   element;
    int   address;
    logic second;
    logic write;
    logic data;
    step    = number % PASS_OPERATIONS;
    element = march_element(number);
    second  = 1'b0;
    if (element == 0) begin
      address = step;
    end else if (element == 5) begin
      address = step - 512 - 4 * 1024;
    end else begin
      address = ((step - 512) % 1024) / 2;
      second  = (step % 2) == 1;
    end
    if (element == 3 || element == 4) begin
      address = 511 - address;
    end
    case (element)
      0:       {write, data} = 2'b10;
      1, 3:    {write, data} = second ? 2'b11 : 2'b00;
      2, 4:    {write, data} = second ? 2'b10 : 2'b01;
      default: {write, data} = 2'b00;
    endcase
    return {number >= PASS_OPERATIONS, write, data, 9'(address)};
  endfunction

  function automatic string operation_name(input logic [11:0] operation);
    return $sformatf("%s%0d at %0d on port %s", operation[10] ? "w" : "r", operation[9],
                     operation[8:0], operation[11] ? "B" : "A");
  endfunction

  // sampled on the falling edge, half a cycle after the controller's registers
  int   march_count    = 0;
  logic march_mismatch = 1'b0;

  always @(negedge core_clk) begin
    if (mbist_clear) begin
      march_count    = 0;
      march_mismatch = 1'b0;
    end else if (mbist_valid) begin
      if (!march_mismatch && march_count < MARCH_OPERATIONS
          && {mbist_port_b, mbist_write, mbist_data, mbist_address} !== march_operation(march_count)) begin
        march_mismatch = 1'b1;
        check(1'b0, $sformatf("march order: operation %0d is %s, expected %s (element %s)", march_count,
                              operation_name({mbist_port_b, mbist_write, mbist_data, mbist_address}),
                              operation_name(march_operation(march_count)),
                              ELEMENT_NAMES[march_element(march_count)]));
      end
      march_count++;
    end
  end

  logic [31:0] value;
  logic [3:0]  captured;
  logic [15:0] status;
  logic        running_seen;
  logic        plant;
  int          cycles_before;

  initial begin
    plant = $test$plusargs("plant");
    $timeformat(-9, 1, " ns", 12);

    // a transaction that starts during reset is ignored
    #(100.0);
    spi_cs_n = 1'b0;
    #(200.0);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    for (int index = 0; index < 40; index++) begin
      spi_mosi = (index == 0) || (index == 6) || (index >= 36);
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(300.0);

    // reset values
    spi_expect(ID, 32'hCA150002, "ID");
    spi_expect(CONTROL, 32'h00000003, "CONTROL after reset");
    spi_expect(TAG, 32'h0000F1C1, "TAG");
    spi_expect(COMPLETION_BASE, 32'd0, "COMPLETION_BASE");
    spi_expect(COMPLETION_SIZE, 32'd4, "COMPLETION_SIZE");
    spi_expect(TABLE_CONTROL, 32'd0, "TABLE_CONTROL");
    spi_expect(TABLE_DATA_LOW, 32'd0, "TABLE_DATA_LOW");
    spi_expect(TABLE_DATA_HIGH, 32'd0, "TABLE_DATA_HIGH");
    spi_expect(STATUS, 32'h00000003, "STATUS after reset");
    spi_expect(MBIST_RESULT, 32'd0, "MBIST_RESULT");
    spi_expect(UNTAGGED_A, 32'd0, "UNTAGGED_A");
    spi_expect(UNTAGGED_B, 32'd0, "UNTAGGED_B");
    spi_expect(OVERFLOW_A, 32'd0, "OVERFLOW_A");
    spi_expect(OVERFLOW_B, 32'd0, "OVERFLOW_B");
    spi_expect(LATENCY_A, 32'd0, "LATENCY_A");
    spi_expect(LATENCY_B, 32'd0, "LATENCY_B");
    spi_expect(SECONDS, 32'd0, "SECONDS");
    spi_expect(QUEUE, 32'd0, "QUEUE");
    spi_expect(TICK_INCREMENT, 32'h10000000, "TICK_INCREMENT");
    spi_expect(7'h14, 32'd0, "unmapped 0x14");
    spi_expect(7'h7F, 32'd0, "unmapped 0x7F");

    // writable registers
    spi_write(CONTROL, 32'hFFFF_FFFE);
    spi_expect(CONTROL, 32'h00000002, "CONTROL");
    check(!soft_reset_a && soft_reset_b, "soft reset outputs");
    #(100.0);
    spi_expect(STATUS, 32'h00000002, "STATUS with port A out of reset");
    spi_write(CONTROL, 32'h0000_0000);
    spi_write(TAG, 32'hA5_12_3456);
    spi_expect(TAG, 32'h0012_3456, "TAG");
    check(tag_ethertype == 16'h3456 && stream_high == 8'h12, "TAG outputs");
    spi_write(COMPLETION_BASE, 32'h89AB_CDEF);
    spi_expect(COMPLETION_BASE, 32'h89AB_CDE0, "COMPLETION_BASE");
    check(completion_base == 32'h89AB_CDE0, "completion_base output");
    spi_write(COMPLETION_SIZE, 32'hFFFF_FFF7);
    spi_expect(COMPLETION_SIZE, 32'h00000007, "COMPLETION_SIZE");
    check(completion_size == 4'd7, "completion_size output");
    spi_write(TABLE_DATA_LOW, 32'h1234_5678);
    spi_write(TABLE_DATA_HIGH, 32'h9ABC_DEF0);
    spi_expect(TABLE_DATA_LOW, 32'h1234_5678, "TABLE_DATA_LOW");
    spi_expect(TABLE_DATA_HIGH, 32'h9ABC_DEF0, "TABLE_DATA_HIGH");
    spi_write(TICK_INCREMENT, 32'h8765_4321);
    spi_expect(TICK_INCREMENT, 32'h8765_4321, "TICK_INCREMENT");
    check(tick_increment == 32'h8765_4321, "tick_increment output");
    spi_write(TICK_INCREMENT, 32'h1000_0000);
    spi_write(ID, 32'h0);
    spi_expect(ID, 32'hCA150002, "ID after a write");

    // a write cut short changes nothing
    spi_transfer({1'b1, TAG}, 32'h0000_BEEF, 39, value);
    spi_expect(TAG, 32'h0012_3456, "TAG after a short write");

    // event counters, latency maxima and queue high-water mark
    for (int index = 0; index < 5; index++) begin
      next_cycle();
      untagged_a = 1'b1;
      overflow_b = (index < 2);
      next_cycle();
      untagged_a = 1'b0;
      overflow_b = 1'b0;
    end
    next_cycle();
    untagged_b      = 1'b1;
    overflow_a      = 1'b1;
    latency_valid_a = 1'b1;
    latency_a       = 4'd9;
    latency_valid_b = 1'b1;
    latency_b       = 4'd4;
    queue_level     = 8'd21;
    next_cycle();
    untagged_b      = 1'b0;
    overflow_a      = 1'b0;
    latency_a       = 4'd5;
    latency_b       = 4'd7;
    queue_level     = 8'd3;
    next_cycle();
    latency_valid_a = 1'b0;
    latency_valid_b = 1'b0;
    spi_expect(UNTAGGED_A, 32'd5, "UNTAGGED_A");
    spi_expect(UNTAGGED_B, 32'd1, "UNTAGGED_B");
    spi_expect(OVERFLOW_A, 32'd1, "OVERFLOW_A");
    spi_expect(OVERFLOW_B, 32'd2, "OVERFLOW_B");
    spi_expect(LATENCY_A, 32'd9, "LATENCY_A");
    spi_expect(LATENCY_B, 32'd7, "LATENCY_B");
    spi_expect(QUEUE, 32'h0000_1503, "QUEUE");
    spi_write(UNTAGGED_A, 32'd0);
    spi_write(OVERFLOW_B, 32'd0);
    spi_write(LATENCY_A, 32'd0);
    spi_write(QUEUE, 32'd0);
    spi_expect(UNTAGGED_A, 32'd0, "UNTAGGED_A cleared");
    spi_expect(UNTAGGED_B, 32'd1, "UNTAGGED_B kept");
    spi_expect(OVERFLOW_B, 32'd0, "OVERFLOW_B cleared");
    spi_expect(LATENCY_A, 32'd0, "LATENCY_A cleared");
    spi_expect(LATENCY_B, 32'd7, "LATENCY_B kept");
    spi_expect(QUEUE, 32'h0000_0303, "QUEUE cleared");

    // overflow counters, single pulses and bursts on both ports
    spi_write(OVERFLOW_A, 32'd0);
    spi_write(OVERFLOW_B, 32'd0);
    for (int index = 0; index < 12; index++) begin
      next_cycle();
      overflow_a = OVERFLOW_A_PULSES[index];
      overflow_b = OVERFLOW_B_PULSES[index];
    end
    next_cycle();
    overflow_a = 1'b0;
    overflow_b = 1'b0;
    spi_expect(OVERFLOW_A, 32'($countones(OVERFLOW_A_PULSES)), "overflow counter A");
    spi_expect(OVERFLOW_B, 32'($countones(OVERFLOW_B_PULSES)), "overflow counter B");

    // time and seconds
    pps = 1'b1;
    #(1000.0);
    pps = 1'b0;
    #(20000.0);
    spi_expect(SECONDS, 32'd1, "SECONDS");
    spi_read(TIME, value);
    check(value > 32'd100 && value < 32'd300, $sformatf("TIME 0x%0h out of range", value));
    pps = 1'b1;
    #(1000.0);
    pps = 1'b0;
    spi_read(TIME, value);
    check(value < 32'd100, $sformatf("TIME 0x%0h not restarted", value));
    spi_expect(SECONDS, 32'd2, "SECONDS after a second pulse");

    // a pps edge in a cycle that carries, two adds after the pin is set
    while (u_time_reference.phase != 32'hD000_0000) begin
      next_cycle();
    end
    pps = 1'b1;
    repeat (4) next_cycle();
    check(time_now == 23'd0, $sformatf("TIME 0x%06h after a pps in a cycle that carries", time_now));
    pps = 1'b0;
    spi_expect(SECONDS, 32'd3, "SECONDS after a third pulse");

    // table accesses, every table, write then read back
    for (int table_number = 0; table_number < 6; table_number++) begin
      logic [63:0] entry;
      entry = {32'h0BAD_0000 | 32'(table_number), 32'h5000_0000 | 32'(table_number * 17)};
      spi_write(TABLE_DATA_LOW, entry[31:0]);
      spi_write(TABLE_DATA_HIGH, entry[63:32]);
      table_access(3'(table_number), 8'(40 + table_number), 1'b1);
      spi_write(TABLE_DATA_LOW, 32'd0);
      spi_write(TABLE_DATA_HIGH, 32'd0);
    end
    for (int table_number = 0; table_number < 6; table_number++) begin
      logic [63:0] entry;
      entry = {32'h0BAD_0000 | 32'(table_number), 32'h5000_0000 | 32'(table_number * 17)};
      table_access(3'(table_number), 8'(40 + table_number), 1'b0);
      spi_expect(TABLE_DATA_LOW, entry[31:0], $sformatf("table %0d low word", table_number));
      spi_expect(TABLE_DATA_HIGH, (table_number < 3) ? entry[63:32] : 32'd0, $sformatf("table %0d high word", table_number));
    end
    spi_expect(TABLE_CONTROL, 32'h0000_052D, "TABLE_CONTROL after a read");

    // busy is visible, and a second start while busy is ignored
    owner_stall = 2000;
    spi_write(TABLE_CONTROL, {19'd0, 1'b0, 1'b0, 3'd2, 8'd42});
    spi_expect(TABLE_CONTROL, 32'h8000_022A, "TABLE_CONTROL busy");
    spi_expect(STATUS, 32'h0000_0004, "STATUS busy");
    spi_write(TABLE_CONTROL, {19'd0, 1'b1, 1'b0, 3'd1, 8'd7});
    spi_expect(TABLE_CONTROL, 32'h8000_022A, "TABLE_CONTROL write while busy");
    owner_stall = 0;
    #(20000.0);
    spi_expect(TABLE_CONTROL, 32'h0000_022A, "TABLE_CONTROL done");
    spi_expect(TABLE_DATA_LOW, 32'h5000_0022, "history entry 42");

    // a table that does not exist never goes busy
    spi_write(TABLE_CONTROL, {19'd0, 1'b0, 1'b0, 3'd6, 8'd1});
    spi_expect(TABLE_CONTROL, 32'h0000_0601, "TABLE_CONTROL of table 6");

    // functional staging buffer path: read in cycle t, data in t+2, one cycle later here
    // behind the input register
    next_cycle();
    stage_write_next         = 1'b1;
    stage_write_address_next = 9'd17;
    stage_write_data_next    = 32'hC0DE_0017;
    next_cycle();
    stage_write_address_next = 9'd18;
    stage_write_data_next    = 32'hC0DE_0018;
    next_cycle();
    stage_write_next        = 1'b0;
    stage_read_next         = 1'b1;
    stage_read_address_next = 9'd17;
    next_cycle();
    stage_read_address_next = 9'd18;
    next_cycle();
    stage_read_next = 1'b0;
    next_cycle();
    check_value(stage_a_read_data, 32'hC0DE_0017, "staging buffer read at t+2");
    next_cycle();
    check_value(stage_a_read_data, 32'hC0DE_0018, "staging buffer second read");
    repeat (3) next_cycle();
    check_value(stage_a_read_data, 32'hC0DE_0018, "staging buffer data held");

    // clock gate passes whole pulses while enabled, clock mux follows test_mode
    next_cycle();
    gated_edges = 0;
    repeat (4) next_cycle();
    check(gated_edges == 0, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (4) next_cycle();
    gate_enable = 1'b0;
    check(gated_edges == 4, $sformatf("gated clock gave %0d edges, 4 expected", gated_edges));
    gate_test_enable = 1'b1;
    repeat (3) next_cycle();
    gate_test_enable = 1'b0;
    check(gated_edges == 7, "test enable does not open the gate");
    muxed_edges = 0;
    repeat (5) next_cycle();
    check(muxed_edges == 0, "clock mux passes the core clock in functional mode");
    // switching while core_clk is high gives one extra edge
    mux_test_mode = 1'b1;
    repeat (5) next_cycle();
    mux_test_mode = 1'b0;
    check(muxed_edges == 6, $sformatf("clock mux gave %0d edges in test mode, 6 expected", muxed_edges));

    // tap: idcode after reset, instruction capture, bypass
    tap_reset();
    tap_data(32, 32'd0, value);
    check_value(value, 32'h2CA15001, "IDCODE after reset");
    tap_instruction(4'hF, captured);
    check_value(32'(captured), 32'h5, "instruction capture");
    tap_data(8, 32'h0000_00B5, value);
    check_value(value & 32'hFF, 32'h0000_006A, "BYPASS");
    tap_instruction(4'h3, captured);
    tap_data(8, 32'h0000_00C3, value);
    check_value(value & 32'hFF, 32'h0000_0086, "unknown code as BYPASS");
    tap_instruction(4'h1, captured);
    tap_data(32, 32'd0, value);
    check_value(value, 32'h2CA15001, "IDCODE");
    mbist_status(status);
    check_value(32'(status), 32'd0, "MBIST_STATUS before a run");

    // start refused with the ports out of reset
    mbist_start();
    #(500.0);
    mbist_status(status);
    check_value(32'(status), 32'h8000, "MBIST_STATUS after a refused start");
    spi_expect(STATUS, 32'h0000_0000, "STATUS after a refused start");

    // a run that passes; trst_n in the middle must not stop it
    spi_write(CONTROL, 32'd3);
    faults_on = plant;
    cycles_before = bist_cycles;
    mbist_start();
    #(3000.0);
    spi_expect(STATUS, 32'h0000_000B, "STATUS while running");
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    tap_reset();
    mbist_wait(status, running_seen);
    check(running_seen, "running never seen through the TAP");
    check_value(32'(status), 32'h0003, "MBIST_STATUS after a passing run");
    spi_expect(STATUS, 32'h0000_0033, "STATUS after a passing run");
    spi_expect(MBIST_RESULT, 32'd0, "MBIST_RESULT after a passing run");
    check(march_count == MARCH_OPERATIONS,
          $sformatf("march order: %0d operations in the run, %0d expected", march_count, MARCH_OPERATIONS));
    $display("memory test ran %0d cycles", bist_cycles - cycles_before);
    check(bist_cycles - cycles_before == 10246, "memory test length");
    check(stage_port_a == 5120 && stage_port_b == 5120,
          $sformatf("staging buffer accesses %0d on port A and %0d on port B, 5120 each expected", stage_port_a, stage_port_b));
    check(sched_access == 5120, $sformatf("schedule table accesses %0d, 5120 expected", sched_access));

    // two planted faults, the lower-numbered macro is reported
    faults_on = 1'b1;
    mbist_start();
    mbist_wait(status, running_seen);
    check_value(32'(status), {16'd0, 1'b0, 9'd300, 3'd1, 1'b0, 1'b0, 1'b1}, "MBIST_STATUS with faults");
    spi_expect(MBIST_RESULT, {19'd0, 1'b1, 9'd300, 3'd1}, "MBIST_RESULT with faults");
    check(u_count_a.mbist_fail && u_count_a.mbist_fail_address == 9'd37, "counter A collar fail address");
    check(march_count == MARCH_OPERATIONS,
          $sformatf("march order: %0d operations in the run with faults, %0d expected", march_count, MARCH_OPERATIONS));
    faults_on = 1'b0;

    // memories are functional again once the test is over
    spi_write(TABLE_DATA_LOW, 32'h0000_ABCD);
    table_access(3'd3, 8'd200, 1'b1);
    spi_write(TABLE_DATA_LOW, 32'd0);
    table_access(3'd3, 8'd200, 1'b0);
    spi_expect(TABLE_DATA_LOW, 32'h0000_ABCD, "buffer pointer entry after the test");

    // a pending table access refuses a start
    owner_stall = 3000;
    spi_write(TABLE_CONTROL, {19'd0, 1'b0, 1'b0, 3'd0, 8'd1});
    mbist_start();
    #(500.0);
    mbist_status(status);
    check(status[15] && status[0], "start refused while a table access is pending");
    owner_stall = 0;
    #(30000.0);
    spi_expect(STATUS, 32'h0000_0013, "STATUS after the refused start");

    // rst_n between two edges in the middle of a run
    mbist_start();
    #(3000.0);
    spi_expect(STATUS, 32'h0000_000B, "STATUS while running before rst_n");
    @(posedge core_clk);
    #3;
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(300.0);
    check(!mbist_hold && !mbist_bist_enable, "memory test still holds the macros after rst_n");
    spi_expect(STATUS, 32'h0000_0003, "STATUS after rst_n in a run");

    #(1000.0);
    check(requests_seen > 12, "too few table requests");
    if (errors == 0) begin
      $display("control_tb: PASS");
      $finish;
    end else begin
      $display("control_tb: FAIL, %0d errors", errors);
      $fatal(1, "control_tb failed");
    end
  end

  initial begin
    #(10_000_000.0);
    $display("control_tb: FAIL, timeout");
    $fatal(1, "control_tb timeout");
  end

endmodule

// pps through two flops and its rising edge, which clears the accumulator and TIME and wins over
// a carry in its cycle; TIME counts the carries and stops at 0x7FFFFF
module timebase_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  input  logic [31:0] increment,
  output logic [22:0] time_expected
);

  logic [2:0]  pps_stages;
  logic [31:0] phase;
  logic [32:0] sum;

  assign sum = {1'b0, phase} + {1'b0, increment};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_stages    <= 3'b000;
      phase         <= 32'd0;
      time_expected <= 23'd0;
    end else begin
      pps_stages <= {pps_stages[1:0], pps};
      if (pps_stages[1] && !pps_stages[2]) begin
        phase         <= 32'd0;
        time_expected <= 23'd0;
      end else begin
        phase <= sum[31:0];
        if (sum[32] && time_expected != 23'h7FFFFF) begin
          time_expected <= time_expected + 23'd1;
        end
      end
    end
  end

endmodule

// Saturation, on a time base of its own at the largest increment: TIME ticks in every cycle but
// the first after reset or pps, so it stops at 0x7FFFFF after 8,388,608 cycles. It is a top of
// its own because a cycle of the control testbench costs a hundred times more.
module timebase_saturation_tb;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        pps   = 1'b0;
  logic [22:0] time_now;
  logic [31:0] seconds;
  logic [22:0] time_expected;
  int          errors = 0;
  int          cycles = 0;

  always #(4.0) clk = !clk;

  timebase u_timebase (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pps            (pps),
    .tick_increment (32'hFFFF_FFFF),
    .time_now       (time_now),
    .seconds        (seconds)
  );

  timebase_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .pps           (pps),
    .increment     (32'hFFFF_FFFF),
    .time_expected (time_expected)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t error: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
    end
  end

  always @(negedge clk) begin
    if (time_now !== time_expected && errors < 5) begin
      check(1'b0, $sformatf("time base 0x%06h, 0x%06h counted", time_now, time_expected));
    end
  end

  initial begin
    #(10.0);
    rst_n = 1'b1;
    wait (time_now == 23'h7FFFFF);
    #(1.0);
    check(cycles == 8_388_608, $sformatf("time base saturated after %0d cycles", cycles));
    repeat (1000) @(posedge clk);
    check(time_now == 23'h7FFFFF, "time base left 0x7FFFFF without pps");
    #(1.0);
    pps = 1'b1;
    repeat (4) @(posedge clk);
    #(1.0);
    check(time_now == 23'd0, $sformatf("time base 0x%06h after a pps at its top", time_now));
    repeat (100) @(posedge clk);
    #(1.0);
    pps = 1'b0;
    check(time_now == 23'd100, $sformatf("time base 0x%06h 101 cycles after a pps", time_now));
    check(seconds == 32'd1, "seconds after one pps");
    if (errors == 0) begin
      $display("timebase_saturation_tb: PASS");
      $finish;
    end else begin
      $display("timebase_saturation_tb: FAIL, %0d errors", errors);
      $fatal(1, "timebase_saturation_tb failed");
    end
  end

  initial begin
    #(80_000_000.0);
    $display("timebase_saturation_tb: FAIL, timeout");
    $fatal(1, "timebase_saturation_tb timeout");
  end

endmodule

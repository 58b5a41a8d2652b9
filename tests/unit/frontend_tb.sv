`timescale 1ns/1ps

module frontend_tb;

  localparam real CORE_HALF = 4.2555;
  localparam real REF_HALF  = 10.0;

  localparam logic [1:0] ACCEPT    = 2'd1;
  localparam logic [1:0] HOLD      = 2'd2;
  localparam logic [1:0] DUPLICATE = 2'd0;
  localparam logic [1:0] LATE      = 2'd3;

  localparam logic [15:0] ETHERTYPE = 16'hF1C1;
  localparam logic [7:0]  HIGH      = 8'h00;
  localparam logic [22:0] NOW       = 23'd1000;

  typedef byte unsigned frame_t[$];

  typedef struct {
    int         untagged;
    int         opens;
    logic       open_hold;
    int         closes;
    logic [1:0] close_status;
    int         close_bytes;
    int         ends;
    logic       end_good;
    int         overflows;
    int         counts;
    logic [1:0] count_field;
  } expect_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  bit   ref_running = 1'b1;
  logic write_reset = 1'b1;
  logic read_reset = 1'b1;
  logic core_reset = 1'b1;
  logic rmii_rst_n;
  logic port_rst_n;
  logic core_rst_n;
  logic port_memory_rst_n;
  logic core_memory_rst_n;
  logic scan_en = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  always #(REF_HALF) begin
    if (ref_running) begin
      ref_clk = ~ref_clk;
    end
  end

  reset_sync u_rmii_reset (
    .clk         (ref_clk),
    .reset_n     (~write_reset),
    .soft_reset  (1'b0),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (rmii_rst_n)
  );

  reset_sync u_port_reset (
    .clk         (core_clk),
    .reset_n     (~read_reset),
    .soft_reset  (1'b0),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (port_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n     (~core_reset),
    .soft_reset  (1'b0),
    .test_mode   (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out (core_rst_n)
  );

  clocked_reset_sync u_port_memory_reset (
    .clk          (core_clk),
    .reset_n      (~read_reset),
    .soft_reset   (1'b0),
    .test_mode    (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out  (port_memory_rst_n)
  );

  clocked_reset_sync u_core_memory_reset (
    .clk          (core_clk),
    .reset_n      (~core_reset),
    .soft_reset   (1'b0),
    .test_mode    (1'b0),
    .test_reset_n (1'b1),
    .reset_n_out  (core_memory_rst_n)
  );

  // rmii pins
  logic       crs_dv = 1'b0;
  logic [1:0] rxd = 2'b00;
  logic       rx_er = 1'b0;

  // units under test
  logic        rmii_word_valid;
  logic [36:0] rmii_word;
  logic        fifo_valid;
  logic [36:0] fifo_data;
  logic        fifo_ready;

  logic        classify_valid;
  logic [7:0]  classify_stream;
  logic [22:0] classify_time;
  logic        classify_done;
  logic        classify_scheduled;
  logic        classify_in_window;
  logic [10:0] classify_length;
  logic        lookup_valid;
  logic [7:0]  lookup_stream;
  logic [15:0] lookup_sequence;
  logic        decision_valid = 1'b0;
  logic [1:0]  decision = ACCEPT;
  logic        end_valid;
  logic        end_good;
  logic        held_release = 1'b0;
  logic        held_cancel = 1'b0;
  logic        stage_write;
  logic [8:0]  stage_write_address;
  logic [31:0] stage_write_data;
  logic [8:0]  stage_write_pointer;
  logic [8:0]  stage_read_pointer = 9'd0;
  logic        descriptor_full = 1'b0;
  logic        frame_open;
  logic        frame_open_hold;
  logic [7:0]  frame_open_stream;
  logic [15:0] frame_open_sequence;
  logic [8:0]  frame_open_address;
  logic [22:0] frame_open_time;
  logic        frame_close;
  logic [1:0]  frame_close_status;
  logic [10:0] frame_close_bytes;
  logic        count_valid;
  logic [7:0]  count_stream;
  logic [1:0]  count_field;
  logic        untagged;
  logic        overflow;
  logic        latency_valid;
  logic [3:0]  latency;
  logic [22:0] time_now = NOW;

  logic        table_write = 1'b0;
  logic [7:0]  table_index = 8'd0;
  logic [63:0] table_write_data = 64'd0;
  logic        sched_table_request = 1'b0;
  logic        sched_table_done;
  logic [63:0] sched_table_read_data;
  logic        count_table_request = 1'b0;
  logic        count_table_done;
  logic [31:0] count_table_read_data;
  logic        burst_table_request = 1'b0;
  logic        burst_table_done;
  logic [31:0] burst_table_read_data;

  logic        sched_enable;
  logic        sched_write;
  logic [7:0]  sched_address;
  logic [63:0] sched_write_data;
  logic [63:0] sched_read_data;
  logic        count_enable;
  logic        count_write;
  logic [7:0]  count_address;
  logic [31:0] count_write_data;
  logic [31:0] count_read_data;
  logic        burst_valid = 1'b0;
  logic [7:0]  burst_stream = 8'd0;
  logic [1:0]  burst_field = 2'd0;
  logic        burst_enable;
  logic        burst_write;
  logic [7:0]  burst_address;
  logic [31:0] burst_write_data;
  logic [31:0] burst_read_data;

  rmii_rx u_rmii_rx (
    .clk        (ref_clk),
    .rst_n      (rmii_rst_n),
    .scan_en    (scan_en),
    .crs_dv     (crs_dv),
    .rxd        (rxd),
    .rx_er      (rx_er),
    .word_valid (rmii_word_valid),
    .word       (rmii_word)
  );

  rx_cdc_fifo u_fifo (
    .write_clk   (ref_clk),
    .write_rst_n (rmii_rst_n),
    .scan_en     (scan_en),
    .write_valid (rmii_word_valid),
    .write_data  (rmii_word),
    .read_clk    (core_clk),
    .read_rst_n  (port_rst_n),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_ready  (fifo_ready)
  );

  rx_frame u_rx_frame (
    .clk                 (core_clk),
    .rst_n               (port_rst_n),
    .memory_rst_n        (port_memory_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_ready          (fifo_ready),
    .tag_ethertype       (ETHERTYPE),
    .stream_high         (HIGH),
    .time_now            (time_now),
    .classify_valid      (classify_valid),
    .classify_stream     (classify_stream),
    .classify_time       (classify_time),
    .classify_done       (classify_done),
    .classify_scheduled  (classify_scheduled),
    .classify_in_window  (classify_in_window),
    .classify_length     (classify_length),
    .lookup_valid        (lookup_valid),
    .lookup_stream       (lookup_stream),
    .lookup_sequence     (lookup_sequence),
    .decision_valid      (decision_valid),
    .decision            (decision),
    .end_valid           (end_valid),
    .end_good            (end_good),
    .held_release        (held_release),
    .held_cancel         (held_cancel),
    .stage_write         (stage_write),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .stage_write_pointer (stage_write_pointer),
    .stage_read_pointer  (stage_read_pointer),
    .descriptor_full     (descriptor_full),
    .frame_open          (frame_open),
    .frame_open_hold     (frame_open_hold),
    .frame_open_stream   (frame_open_stream),
    .frame_open_sequence (frame_open_sequence),
    .frame_open_address  (frame_open_address),
    .frame_open_time     (frame_open_time),
    .frame_close         (frame_close),
    .frame_close_status  (frame_close_status),
    .frame_close_bytes   (frame_close_bytes),
    .count_valid         (count_valid),
    .count_stream        (count_stream),
    .count_field         (count_field),
    .untagged            (untagged),
    .overflow            (overflow),
    .latency_valid       (latency_valid),
    .latency             (latency)
  );

  classifier u_classifier (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .memory_rst_n       (core_memory_rst_n),
    .scan_en            (scan_en),
    .classify_valid     (classify_valid),
    .classify_stream    (classify_stream),
    .classify_time      (classify_time),
    .classify_done      (classify_done),
    .classify_scheduled (classify_scheduled),
    .classify_in_window (classify_in_window),
    .classify_length    (classify_length),
    .table_request      (sched_table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (sched_table_done),
    .table_read_data    (sched_table_read_data),
    .sram_enable        (sched_enable),
    .sram_write         (sched_write),
    .sram_address       (sched_address),
    .sram_write_data    (sched_write_data),
    .sram_read_data     (sched_read_data)
  );

  stream_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .memory_rst_n     (core_memory_rst_n),
    .scan_en          (scan_en),
    .count_valid      (count_valid),
    .count_stream     (count_stream),
    .count_field      (count_field),
    .table_request    (count_table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data[31:0]),
    .table_done       (count_table_done),
    .table_read_data  (count_table_read_data),
    .sram_enable      (count_enable),
    .sram_write       (count_write),
    .sram_address     (count_address),
    .sram_write_data  (count_write_data),
    .sram_read_data   (count_read_data)
  );

  // a second counter unit driven directly, for back-to-back events
  stream_counters u_burst_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .memory_rst_n     (core_memory_rst_n),
    .scan_en          (scan_en),
    .count_valid      (burst_valid),
    .count_stream     (burst_stream),
    .count_field      (burst_field),
    .table_request    (burst_table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data[31:0]),
    .table_done       (burst_table_done),
    .table_read_data  (burst_table_read_data),
    .sram_enable      (burst_enable),
    .sram_write       (burst_write),
    .sram_address     (burst_address),
    .sram_write_data  (burst_write_data),
    .sram_read_data   (burst_read_data)
  );

  // memories: read data two cycles after the request, held until the next read
  logic [63:0] sched_memory [256];
  logic [63:0] sched_stage;
  logic        sched_pending = 1'b0;
  logic [31:0] count_memory [256];
  logic [31:0] count_stage;
  logic        count_pending = 1'b0;
  logic [31:0] burst_memory [256];
  logic [31:0] burst_stage;
  logic        burst_pending = 1'b0;
  logic [31:0] stage_memory [512];

  initial begin
    sched_read_data = 64'd0;
    count_read_data = 32'd0;
    burst_read_data = 32'd0;
  end

  always @(posedge core_clk) begin
    sched_pending <= sched_enable & ~sched_write;
    if (sched_enable && sched_write) begin
      sched_memory[sched_address] <= sched_write_data;
    end else if (sched_enable) begin
      sched_stage <= sched_memory[sched_address];
    end
    if (sched_pending) begin
      sched_read_data <= sched_stage;
    end

    count_pending <= count_enable & ~count_write;
    if (count_enable && count_write) begin
      count_memory[count_address] <= count_write_data;
    end else if (count_enable) begin
      count_stage <= count_memory[count_address];
    end
    if (count_pending) begin
      count_read_data <= count_stage;
    end

    burst_pending <= burst_enable & ~burst_write;
    if (burst_enable && burst_write) begin
      burst_memory[burst_address] <= burst_write_data;
    end else if (burst_enable) begin
      burst_stage <= burst_memory[burst_address];
    end
    if (burst_pending) begin
      burst_read_data <= burst_stage;
    end
  end

  // results
  int passed = 0;
  int failed = 0;
  bit plant = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t check failed: %s", $time, what);
    end
  endtask

  // Macro inputs that the units drive may change only in the time step of a rising edge. The
  // schedule macro's other inputs come from this testbench's table bus, which moves at falling
  // edges, and are left out.
  realtime last_edge = 0.0;

  always @(posedge core_clk) begin
    last_edge = $realtime;
  end

  always @(stage_write, stage_write_address, stage_write_data, classify_valid, classify_stream,
           count_enable, count_write, count_address, count_write_data,
           burst_enable, burst_write, burst_address, burst_write_data) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      check(1'b0, $sformatf("macro inputs changed %0.3f ns after the clock edge", $realtime - last_edge));
    end
  end

  // tallies of the running case, kept by the monitor
  int          cycle = 0;
  int          word_index = 0;
  int          word4_cycle = -100;
  int          classify_cycle = -100;
  int          decision_cycle = -100;
  int          open_cycle = -100;
  bit          decided = 1'b0;
  int          seen_untagged;
  int          seen_lookups;
  int          seen_opens;
  logic        seen_open_hold;
  int          seen_closes;
  logic [1:0]  seen_close_status;
  int          seen_close_bytes;
  int          seen_ends;
  logic        seen_end_good;
  int          seen_overflows;
  int          seen_counts;
  logic [1:0]  seen_count_field;
  logic [7:0]  seen_count_stream;
  int          case_errors;
  bit          check_words = 1'b1;
  logic [36:0] expected_words[$];
  frame_t      expected_bytes;
  int          counted_good[256];
  int          counted_dropped[256];
  int          counted_errors[256];

  // dma model: frames in flight and the read pointer
  int          dma_address[$];
  int          dma_bytes[$];
  bit          dma_closed[$];
  int          dma_age = 0;
  bit          consume = 1'b1;

  task automatic clear_tallies();
    seen_untagged   = 0;
    seen_lookups    = 0;
    seen_opens      = 0;
    seen_open_hold  = 1'b0;
    seen_closes     = 0;
    seen_close_status = 2'd0;
    seen_close_bytes  = 0;
    seen_ends       = 0;
    seen_end_good   = 1'b0;
    seen_overflows  = 0;
    seen_counts     = 0;
    seen_count_field  = 2'd0;
    seen_count_stream = 8'd0;
    case_errors   = 0;
    decided         = 1'b0;
  endtask

  function automatic bit inside_closed_frame(input int address);
    for (int i = 0; i < dma_address.size(); i++) begin
      if (dma_closed[i]) begin
        int words = (dma_bytes[i] + 3) / 4;
        int offset = (address - dma_address[i] + 512) % 512;
        if (offset < words) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // monitor: every value read here belongs to the cycle that just ended
  always @(posedge core_clk) begin
    if (port_rst_n && fifo_valid) begin
      if (fifo_data[34]) begin
        word_index = 0;
      end
      if (word_index == 4) begin
        word4_cycle = cycle;
      end
      word_index++;
      if (check_words) begin
        if (expected_words.size() == 0) begin
          case_errors++;
          $display("%t unexpected word %h", $time, fifo_data);
        end else begin
          logic [36:0] expected_word;
          expected_word = expected_words.pop_front();
          if (fifo_data !== expected_word) begin
            case_errors++;
            $display("%t word %h, expected %h", $time, fifo_data, expected_word);
          end
        end
      end
    end

    if (classify_valid) begin
      classify_cycle = cycle;
      if (classify_stream !== expected_bytes[15] || classify_time !== NOW) begin
        case_errors++;
        $display("%t classify request for stream %0d", $time, classify_stream);
      end
    end

    if (classify_done && cycle - classify_cycle > 8) begin
      case_errors++;
      $display("%t classify_done %0d cycles after the request", $time, cycle - classify_cycle);
    end

    if (lookup_valid) begin
      seen_lookups++;
      if (cycle != word4_cycle + 1) begin
        case_errors++;
        $display("%t lookup %0d cycles after word 4", $time, cycle - word4_cycle);
      end
      if (lookup_stream !== expected_bytes[15] || lookup_sequence !== {expected_bytes[16], expected_bytes[17]}) begin
        case_errors++;
        $display("%t lookup of stream %0d number %0d", $time, lookup_stream, lookup_sequence);
      end
    end

    if (decision_valid) begin
      decision_cycle = cycle;
      decided = 1'b1;
    end

    if (latency_valid) begin
      if (latency != cycle - word4_cycle || latency > 4'd11) begin
        case_errors++;
        $display("%t latency %0d, measured %0d", $time, latency, cycle - word4_cycle);
      end
    end

    if (frame_open) begin
      seen_opens++;
      seen_open_hold = frame_open_hold;
      open_cycle = cycle;
      dma_address.push_back(frame_open_address);
      dma_bytes.push_back(0);
      dma_closed.push_back(1'b0);
      if (cycle != decision_cycle + 1) begin
        case_errors++;
        $display("%t frame_open %0d cycles after the decision", $time, cycle - decision_cycle);
      end
      if (frame_open_stream !== expected_bytes[15] || frame_open_time !== NOW) begin
        case_errors++;
        $display("%t frame_open stream %0d time %0d", $time, frame_open_stream, frame_open_time);
      end
    end

    if (frame_close) begin
      int address;
      int words;
      seen_closes++;
      seen_close_status = frame_close_status;
      seen_close_bytes = frame_close_bytes;
      if (cycle <= open_cycle || dma_address.size() == 0) begin
        case_errors++;
        $display("%t frame_close without an open frame", $time);
      end else begin
        dma_bytes[dma_bytes.size() - 1] = frame_close_bytes;
        dma_closed[dma_closed.size() - 1] = 1'b1;
        address = dma_address[dma_address.size() - 1];
        words = (frame_close_bytes + 3) / 4;
        // staged words against the bytes sent
        if (frame_close_status != 2'd1) begin
          for (int word = 0; word < words; word++) begin
            logic [31:0] expected_data;
            expected_data = 32'd0;
            for (int lane = 0; lane < 4; lane++) begin
              if (word * 4 + lane < frame_close_bytes) begin
                expected_data[lane*8 +: 8] = expected_bytes[word * 4 + lane];
              end
            end
            if (stage_memory[(address + word) % 512] !== expected_data) begin
              case_errors++;
              $display("%t staged word %0d is %h, expected %h", $time, word,
                       stage_memory[(address + word) % 512], expected_data);
            end
          end
        end
      end
    end

    if (end_valid) begin
      seen_ends++;
      seen_end_good = end_good;
      if (!decided || cycle <= decision_cycle) begin
        case_errors++;
        $display("%t end_valid before the decision", $time);
      end
    end

    if (count_valid) begin
      seen_counts++;
      seen_count_field = count_field;
      seen_count_stream = count_stream;
      case (count_field)
        2'd0: counted_good[count_stream]++;
        2'd1: counted_dropped[count_stream]++;
        default: counted_errors[count_stream]++;
      endcase
    end

    if (untagged) begin
      seen_untagged++;
    end

    if (overflow) begin
      seen_overflows++;
    end

    if (stage_write) begin
      if (inside_closed_frame(stage_write_address) || ((stage_write_address + 9'd1) == stage_read_pointer)) begin
        case_errors++;
        $display("%t staging write at %0d over unread words", $time, stage_write_address);
      end
      stage_memory[stage_write_address] = stage_write_data;
    end

    cycle++;
  end

  // dma model: a closed frame is taken some cycles later. Inputs of the units
  // change on the falling edge of core_clk, away from the edge they are sampled on.
  always @(negedge core_clk) begin
    if (!port_rst_n) begin
      dma_address.delete();
      dma_bytes.delete();
      dma_closed.delete();
      stage_read_pointer = 9'd0;
      dma_age = 0;
    end else if (dma_address.size() != 0 && dma_closed[0] && consume) begin
      dma_age++;
      if (dma_age > 40) begin
        int finished_end;
        finished_end = (dma_address[0] + (dma_bytes[0] + 3) / 4) % 512;
        void'(dma_address.pop_front());
        void'(dma_bytes.pop_front());
        void'(dma_closed.pop_front());
        dma_age = 0;
        stage_read_pointer = (dma_address.size() != 0) ? 9'(dma_address[0]) : 9'(finished_end);
      end
    end else if (dma_address.size() != 0) begin
      stage_read_pointer = 9'(dma_address[0]);
    end
  end

  // redundancy model: decides after a planned delay and releases or cancels a held copy
  logic [1:0] plan_decision = ACCEPT;
  int         plan_delay = 5;
  bit         plan_cancel = 1'b0;
  bit         plan_after_end = 1'b0;

  task automatic held_action();
    if (plan_after_end) begin
      do begin
        @(posedge core_clk);
      end while (!end_valid);
      if (!end_good) begin
        @(negedge core_clk);
        held_cancel = 1'b1;
        @(negedge core_clk);
        held_cancel = 1'b0;
        return;
      end
      repeat (3) @(posedge core_clk);
    end
    @(negedge core_clk);
    if (plan_cancel) begin
      held_cancel = 1'b1;
    end else begin
      held_release = 1'b1;
    end
    @(negedge core_clk);
    held_cancel = 1'b0;
    held_release = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (lookup_valid && port_rst_n) begin
        repeat (plan_delay - 1) @(posedge core_clk);
        @(negedge core_clk);
        decision_valid = 1'b1;
        decision = plan_decision;
        @(negedge core_clk);
        decision_valid = 1'b0;
        if (plan_decision == HOLD) begin
          fork
            held_action();
          join_none
        end
      end
    end
  end

  // frame contents and fcs
  function automatic logic [31:0] crc32(input frame_t data);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    foreach (data[i]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (value[0] ^ data[i][bit_index]) begin
          value = (value >> 1) ^ 32'hEDB88320;
        end else begin
          value = value >> 1;
        end
      end
    end
    return ~value;
  endfunction

  function automatic frame_t build_frame(input logic [7:0] stream, input logic [15:0] sequence_number,
                                         input int length, input logic [15:0] ethertype,
                                         input logic [7:0] high);
    frame_t frame;
    logic [31:0] fcs;
    for (int i = 0; i < 6; i++) begin
      frame.push_back(8'(8'h02 + i));
    end
    for (int i = 0; i < 6; i++) begin
      frame.push_back(8'(8'h10 + i));
    end
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    frame.push_back(high);
    frame.push_back(stream);
    frame.push_back(sequence_number[15:8]);
    frame.push_back(sequence_number[7:0]);
    while (frame.size() < length - 4) begin
      frame.push_back(8'($urandom));
    end
    while (frame.size() > length - 4) begin
      void'(frame.pop_back());
    end
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) begin
      frame.push_back(fcs[i*8 +: 8]);
    end
    return frame;
  endfunction

  // words the receiver must produce from a frame
  task automatic expect_words(input frame_t frame, input bit error);
    int count;
    int words;
    count = (frame.size() > 1523) ? 1523 : frame.size();
    words = (count + 3) / 4;
    for (int word = 0; word < words; word++) begin
      logic [36:0] value;
      int valid;
      value = 37'd0;
      valid = (word == words - 1) ? count - word * 4 : 4;
      for (int lane = 0; lane < valid; lane++) begin
        value[lane*8 +: 8] = frame[word * 4 + lane];
      end
      value[33:32] = 2'(valid - 1);
      value[34] = (word == 0);
      value[35] = (word == words - 1);
      value[36] = (word == words - 1) && (error || frame.size() > 1522);
      expected_words.push_back(value);
    end
    expected_bytes = frame;
  endtask

  // rmii transmitter, data changes on the falling edge
  task automatic send_frame(input frame_t frame, input int error_byte = -1, input int extra_dibits = 0,
                            input bit toggle_end = 1'b0, input int stop_byte = -1,
                            input real stop_time = 0.0);
    @(negedge ref_clk);
    crs_dv = 1'b1;
    for (int i = 0; i < 31; i++) begin
      rxd = 2'b01;
      @(negedge ref_clk);
    end
    rxd = 2'b11;
    @(negedge ref_clk);
    foreach (frame[i]) begin
      for (int dibit = 0; dibit < 4; dibit++) begin
        crs_dv = (toggle_end && i >= frame.size() - 2) ? (dibit % 2 == 1) : 1'b1;
        rxd = frame[i][dibit*2 +: 2];
        rx_er = (i == error_byte);
        @(negedge ref_clk);
      end
      if (i == stop_byte) begin
        ref_running = 1'b0;
        #(stop_time);
        ref_running = 1'b1;
      end
    end
    rx_er = 1'b0;
    for (int i = 0; i < extra_dibits; i++) begin
      crs_dv = 1'b1;
      rxd = 2'b10;
      @(negedge ref_clk);
    end
    crs_dv = 1'b0;
    rxd = 2'b00;
    repeat (48) @(negedge ref_clk);
  endtask

  task automatic settle(input int cycles = 300);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic expect_t outcome(input int untagged_frames = 0, input int opens = 0,
                                      input logic hold = 1'b0, input logic [1:0] status = 2'd0,
                                      input int bytes = 0, input int ends = 0,
                                      input logic good = 1'b0, input int overflows = 0,
                                      input int counts = 0, input logic [1:0] field = 2'd0);
    expect_t result;
    result.untagged     = untagged_frames;
    result.opens        = opens;
    result.open_hold    = hold;
    result.closes       = opens;
    result.close_status = status;
    result.close_bytes  = bytes;
    result.ends         = ends;
    result.end_good     = good;
    result.overflows    = overflows;
    result.counts       = counts;
    result.count_field  = field;
    return result;
  endfunction

  task automatic check_case(input string name, input expect_t result);
    check(case_errors == 0, $sformatf("%s: %0d errors in timing or data", name, case_errors));
    check(seen_untagged == result.untagged, $sformatf("%s: %0d untagged pulses", name, seen_untagged));
    check(seen_opens == result.opens && (result.opens == 0 || seen_open_hold == result.open_hold),
          $sformatf("%s: %0d opens, hold %b", name, seen_opens, seen_open_hold));
    check(seen_closes == result.closes
          && (result.closes == 0 || (seen_close_status == result.close_status && seen_close_bytes == result.close_bytes)),
          $sformatf("%s: %0d closes, status %0d, %0d bytes", name, seen_closes, seen_close_status, seen_close_bytes));
    check(seen_ends == result.ends && (result.ends == 0 || seen_end_good == result.end_good),
          $sformatf("%s: %0d ends, good %b", name, seen_ends, seen_end_good));
    check(seen_overflows == result.overflows, $sformatf("%s: %0d overflow pulses", name, seen_overflows));
    check(seen_counts == result.counts
          && (result.counts == 0 || (seen_count_field == result.count_field && seen_count_stream == expected_bytes[15])),
          $sformatf("%s: %0d counter events, field %0d, stream %0d", name, seen_counts, seen_count_field, seen_count_stream));
    check(expected_words.size() == 0 || !check_words, $sformatf("%s: %0d words missing", name, expected_words.size()));
    expected_words.delete();
  endtask

  // table access as the configuration registers make it
  task automatic table_access(input int target, input bit write, input logic [7:0] index,
                              input logic [63:0] data, output logic [63:0] read_data);
    @(negedge core_clk);
    table_write = write;
    table_index = index;
    table_write_data = data;
    case (target)
      0: sched_table_request = 1'b1;
      1: count_table_request = 1'b1;
      default: burst_table_request = 1'b1;
    endcase
    forever begin
      @(posedge core_clk);
      if (target == 0 && sched_table_done) begin
        read_data = sched_table_read_data;
        break;
      end
      if (target == 1 && count_table_done) begin
        read_data = {32'd0, count_table_read_data};
        break;
      end
      if (target == 2 && burst_table_done) begin
        read_data = {32'd0, burst_table_read_data};
        break;
      end
    end
    @(negedge core_clk);
    sched_table_request = 1'b0;
    count_table_request = 1'b0;
    burst_table_request = 1'b0;
  endtask

  function automatic logic [63:0] schedule_entry(input bit valid, input bit window_check,
                                                 input int open, input int close, input int length);
    return {5'd0, 23'(close), 23'(open), window_check, valid, 11'(length)};
  endfunction

  task automatic run(input string name, input frame_t frame, input expect_t result,
                     input logic [1:0] plan = ACCEPT, input int delay = 5,
                     input int error_byte = -1, input int extra_dibits = 0, input bit toggle_end = 1'b0,
                     input bit words_error = 1'b0);
    clear_tallies();
    plan_decision = plan;
    plan_delay = delay;
    expect_words(frame, words_error || error_byte >= 0);
    send_frame(frame, error_byte, extra_dibits, toggle_end);
    settle();
    check_case(name, result);
  endtask

  task automatic reset_port(input bit write_side, input bit read_side);
    write_reset = write_side;
    read_reset = read_side;
    #(200.0);
    write_reset = 1'b0;
    read_reset = 1'b0;
  endtask

  initial begin
    frame_t      frame;
    logic [63:0] data;

    if ($test$plusargs("plant")) begin
      plant = 1'b1;
    end

    #(100.0);
    core_reset = 1'b0;
    write_reset = 1'b0;
    read_reset = 1'b0;
    settle(20);

    // schedule A: streams 1 to 8
    table_access(0, 1'b1, 8'd1, schedule_entry(1, 0, 0, 0, 0), data);
    table_access(0, 1'b1, 8'd2, schedule_entry(1, 1, NOW - 5, NOW + 5, 0), data);
    table_access(0, 1'b1, 8'd3, schedule_entry(1, 1, 2000, 3000, 0), data);
    table_access(0, 1'b1, 8'd4, schedule_entry(1, 1, 8000000, 1500, 0), data);
    table_access(0, 1'b1, 8'd5, schedule_entry(0, 0, 0, 0, 0), data);
    table_access(0, 1'b1, 8'd6, schedule_entry(1, 0, 0, 0, 64), data);
    table_access(0, 1'b1, 8'd7, schedule_entry(1, 0, 0, 0, 100), data);
    table_access(0, 1'b1, 8'd8, schedule_entry(1, 1, 8000000, 500, 0), data);
    table_access(0, 1'b0, 8'd2, 64'd0, data);
    check(data == schedule_entry(1, 1, NOW - 5, NOW + 5, 0), "schedule table read back");
    for (int stream = 0; stream < 16; stream++) begin
      table_access(1, 1'b1, 8'(stream), 64'd0, data);
    end

    // normal frames
    frame = build_frame(8'd1, 16'd10, 64, ETHERTYPE, HIGH);
    if (plant) begin
      frame[40] = frame[40] ^ 8'h01;
    end
    run("good", frame, outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));
    frame = build_frame(8'd1, 16'd11, 65, ETHERTYPE, HIGH);
    run("good, odd length, crs_dv toggling", frame,
        outcome(.opens(1), .bytes(65), .ends(1), .good(1), .counts(1), .field(0)), .toggle_end(1'b1));
    frame = build_frame(8'd1, 16'd12, 64, ETHERTYPE, HIGH);
    frame[30] = frame[30] ^ 8'h80;
    run("bad crc", frame, outcome(.opens(1), .status(1), .bytes(64), .ends(1), .counts(1), .field(2)));
    frame = build_frame(8'd1, 16'd13, 64, ETHERTYPE, HIGH);
    run("rx_er", frame, outcome(.opens(1), .status(1), .bytes(64), .ends(1), .counts(1), .field(2)),
        .error_byte(30));
    frame = build_frame(8'd1, 16'd14, 64, ETHERTYPE, HIGH);
    run("trailing dibits", frame, outcome(.opens(1), .status(0), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)),
        .extra_dibits(2));

    // untagged
    frame = build_frame(8'd1, 16'd15, 12, ETHERTYPE, HIGH);
    run("short", frame, outcome(.untagged_frames(1)));
    frame = build_frame(8'd1, 16'd16, 17, ETHERTYPE, HIGH);
    run("17 bytes", frame, outcome(.untagged_frames(1)));
    frame = build_frame(8'd1, 16'd17, 64, 16'h0800, HIGH);
    run("other ethertype", frame, outcome(.untagged_frames(1)));
    frame = build_frame(8'd1, 16'd18, 64, ETHERTYPE, 8'h01);
    run("foreign high byte", frame, outcome(.untagged_frames(1)));

    // word 4 is the last word, its sequence number lies in the fcs
    frame = build_frame(8'd1, 16'd0, 20, ETHERTYPE, HIGH);
    run("20 bytes", frame, outcome(.opens(1), .bytes(20), .ends(1), .good(1), .counts(1), .field(0)), .delay(9));
    frame = build_frame(8'd5, 16'd0, 20, ETHERTYPE, HIGH);
    run("20 bytes, unscheduled", frame, outcome(.counts(1), .field(2)), .delay(4));

    // schedule
    frame = build_frame(8'd5, 16'd20, 64, ETHERTYPE, HIGH);
    run("unscheduled", frame, outcome(.counts(1), .field(2)));
    frame = build_frame(8'd2, 16'd21, 64, ETHERTYPE, HIGH);
    run("in window", frame, outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));
    frame = build_frame(8'd3, 16'd22, 64, ETHERTYPE, HIGH);
    run("outside window", frame, outcome(.counts(1), .field(2)));
    frame = build_frame(8'd4, 16'd23, 64, ETHERTYPE, HIGH);
    run("in wrapping window", frame, outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));
    frame = build_frame(8'd8, 16'd24, 64, ETHERTYPE, HIGH);
    run("outside wrapping window", frame, outcome(.counts(1), .field(2)));
    frame = build_frame(8'd6, 16'd25, 64, ETHERTYPE, HIGH);
    run("expected length", frame, outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));
    frame = build_frame(8'd7, 16'd26, 64, ETHERTYPE, HIGH);
    run("wrong length", frame, outcome(.opens(1), .status(1), .bytes(64), .ends(1), .counts(1), .field(2)));
    frame = build_frame(8'd1, 16'd27, 1530, ETHERTYPE, HIGH);
    run("too long", frame, outcome(.opens(1), .status(1), .bytes(1523), .ends(1), .counts(1), .field(2)));
    frame = build_frame(8'd1, 16'd28, 1522, ETHERTYPE, HIGH);
    run("longest", frame, outcome(.opens(1), .bytes(1522), .ends(1), .good(1), .counts(1), .field(0)));

    // redundancy outcomes
    frame = build_frame(8'd1, 16'd10, 64, ETHERTYPE, HIGH);
    run("duplicate", frame, outcome(.counts(1), .field(1)), .plan(DUPLICATE));
    frame = build_frame(8'd1, 16'd1, 64, ETHERTYPE, HIGH);
    run("late", frame, outcome(.counts(1), .field(1)), .plan(LATE), .delay(9));
    plan_cancel = 1'b0;
    plan_after_end = 1'b0;
    frame = build_frame(8'd1, 16'd30, 64, ETHERTYPE, HIGH);
    run("held, released early", frame,
        outcome(.opens(1), .hold(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)), .plan(HOLD));
    plan_cancel = 1'b1;
    frame = build_frame(8'd1, 16'd31, 64, ETHERTYPE, HIGH);
    run("held, cancelled early", frame,
        outcome(.opens(1), .hold(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(1)), .plan(HOLD));
    plan_cancel = 1'b0;
    plan_after_end = 1'b1;
    frame = build_frame(8'd1, 16'd32, 64, ETHERTYPE, HIGH);
    run("held, released after its end", frame,
        outcome(.opens(1), .hold(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)), .plan(HOLD));
    plan_cancel = 1'b1;
    frame = build_frame(8'd1, 16'd33, 64, ETHERTYPE, HIGH);
    run("held, cancelled after its end", frame,
        outcome(.opens(1), .hold(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(1)), .plan(HOLD));
    frame = build_frame(8'd1, 16'd34, 64, ETHERTYPE, HIGH);
    frame[20] = frame[20] ^ 8'h01;
    run("held, ended bad", frame,
        outcome(.opens(1), .hold(1), .status(1), .bytes(64), .ends(1), .counts(1), .field(2)), .plan(HOLD));
    plan_after_end = 1'b0;

    // overflow
    descriptor_full = 1'b1;
    frame = build_frame(8'd1, 16'd40, 64, ETHERTYPE, HIGH);
    run("descriptor queue full", frame, outcome(.ends(1), .overflows(1), .counts(1), .field(2)));
    descriptor_full = 1'b0;
    consume = 1'b0;
    frame = build_frame(8'd1, 16'd41, 1500, ETHERTYPE, HIGH);
    run("buffer filling", frame, outcome(.opens(1), .bytes(1500), .ends(1), .good(1), .counts(1), .field(0)));
    frame = build_frame(8'd1, 16'd42, 1500, ETHERTYPE, HIGH);
    run("buffer full", frame,
        outcome(.opens(1), .status(3), .bytes(4 * (511 - 375)), .ends(1), .overflows(1), .counts(1), .field(2)));
    consume = 1'b1;
    settle(200);
    frame = build_frame(8'd1, 16'd43, 64, ETHERTYPE, HIGH);
    run("after overflow", frame, outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));

    // reference clock stops for 6 us after byte 40: timeout, and the rest is ignored
    clear_tallies();
    plan_decision = ACCEPT;
    frame = build_frame(8'd1, 16'd50, 64, ETHERTYPE, HIGH);
    expected_bytes = frame;
    check_words = 1'b0;
    send_frame(frame, -1, 0, 1'b0, 40, 6000.0);
    settle();
    check_case("stopped clock", outcome(.opens(1), .status(1), .bytes(36), .ends(1), .counts(1), .field(2)));
    check_words = 1'b1;
    frame = build_frame(8'd1, 16'd51, 64, ETHERTYPE, HIGH);
    run("after stopped clock", frame, outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));

    // reset in mid-frame of both sides, the read side alone and the write side alone
    for (int side = 0; side < 3; side++) begin
      clear_tallies();
      check_words = 1'b0;
      frame = build_frame(8'd1, 16'(60 + side), 128, ETHERTYPE, HIGH);
      expected_bytes = frame;
      fork
        send_frame(frame);
        begin
          #(3000.0);
          reset_port(side != 1, side != 2);
        end
      join
      settle(side == 2 ? 1000 : 300);
      check(seen_closes == 0 || seen_close_status != 2'd0, $sformatf("reset %0d: no good close", side));
      check(seen_counts == 0 || seen_count_field != 2'd0, $sformatf("reset %0d: not counted good", side));
      check_words = 1'b1;
      frame = build_frame(8'd1, 16'(70 + side), 64, ETHERTYPE, HIGH);
      run($sformatf("after reset %0d", side), frame,
          outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));
    end

    // preamble from the first reference cycle after a reset
    clear_tallies();
    write_reset = 1'b1;
    read_reset = 1'b1;
    @(negedge ref_clk);
    write_reset = 1'b0;
    read_reset = 1'b0;
    @(posedge rmii_rst_n);
    frame = build_frame(8'd1, 16'd80, 64, ETHERTYPE, HIGH);
    expect_words(frame, 1'b0);
    send_frame(frame);
    settle();
    check_case("preamble right after reset",
               outcome(.opens(1), .bytes(64), .ends(1), .good(1), .counts(1), .field(0)));

    // counters in the macro against the events seen
    settle(50);
    for (int stream = 0; stream < 16; stream++) begin
      table_access(1, 1'b0, 8'(stream), 64'd0, data);
      check(data[31:0] == {8'(counted_errors[stream]), 8'(counted_dropped[stream]), 16'(counted_good[stream])},
            $sformatf("counters of stream %0d: %h", stream, data[31:0]));
    end

    // back-to-back updates of one stream, saturation, and a table write behind them
    table_access(2, 1'b1, 8'd3, 64'h00000000_FEFEFFFE, data);
    for (int i = 0; i < 4; i++) begin
      @(negedge core_clk);
      burst_valid = 1'b1;
      burst_stream = 8'd3;
      burst_field = 2'(i % 3);
    end
    @(negedge core_clk);
    burst_valid = 1'b0;
    settle(30);
    table_access(2, 1'b0, 8'd3, 64'd0, data);
    check(data[31:0] == 32'hFFFFFFFF, $sformatf("saturated counters %h", data[31:0]));
    for (int i = 0; i < 4; i++) begin
      @(negedge core_clk);
      burst_valid = 1'b1;
      burst_stream = 8'd4;
      burst_field = 2'd0;
    end
    @(negedge core_clk);
    burst_valid = 1'b0;
    table_access(2, 1'b1, 8'd4, 64'h00000000_00000100, data);
    burst_valid = 1'b1;
    burst_field = 2'd2;
    @(negedge core_clk);
    burst_valid = 1'b0;
    settle(30);
    table_access(2, 1'b0, 8'd4, 64'd0, data);
    check(data[31:0] == 32'h01000100, $sformatf("table write behind updates %h", data[31:0]));

    // the test enable clocks a gated group whose enable is low
    time_now = NOW + 23'd77;
    repeat (2) @(negedge core_clk);
    check(frame_open_time == NOW, $sformatf("frame time %0d taken with its gate shut", frame_open_time));
    scan_en = 1'b1;
    repeat (2) @(negedge core_clk);
    scan_en = 1'b0;
    check(frame_open_time == NOW + 23'd77, $sformatf("frame time %0d not taken under the test enable", frame_open_time));
    time_now = NOW;
    repeat (2) @(negedge core_clk);
    check(frame_open_time == NOW + 23'd77, $sformatf("frame time %0d taken after the test enable", frame_open_time));

    // core reset between two edges while a counter update writes back
    table_access(2, 1'b1, 8'd9, 64'h00000000_00000041, data);
    @(negedge core_clk);
    burst_valid = 1'b1;
    burst_stream = 8'd9;
    burst_field = 2'd0;
    @(negedge core_clk);
    burst_valid = 1'b0;
    do begin
      @(posedge core_clk);
      #1;
    end while (!(burst_enable && burst_write));
    check(burst_address == 8'd9 && burst_write_data == 32'h00000042,
          $sformatf("update writes %h to stream %0d", burst_write_data, burst_address));
    #2;
    core_reset = 1'b1;
    settle(4);
    core_reset = 1'b0;
    settle(4);
    check(burst_memory[9] == 32'h00000041 || burst_memory[9] == 32'h00000042,
          $sformatf("counters of stream 9 are %h after the core reset", burst_memory[9]));

    $display("frontend_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("frontend_tb: FAIL");
      $fatal(1, "frontend_tb failed");
    end
    $display("frontend_tb: PASS");
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("frontend_tb: FAIL, timeout");
    $fatal(1, "frontend_tb timeout");
  end

endmodule

module redundancy_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DROP_DUPLICATE = 0;
  localparam int ACCEPT = 1;
  localparam int HOLD = 2;
  localparam int DROP_LATE = 3;
  localparam int NONE = -1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        memory_rst_n;
  logic [1:0]  port_reset = 2'b00;
  logic [1:0]  lookup_valid = 2'b00;
  logic [7:0]  lookup_stream [2];
  logic [15:0] lookup_number [2];
  logic [1:0]  decision_valid;
  logic [1:0]  decision [2];
  logic [1:0]  end_valid = 2'b00;
  logic [1:0]  end_good = 2'b00;
  logic [1:0]  held_release;
  logic [1:0]  held_cancel;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [7:0]  table_index = 8'd0;
  logic [63:0] table_write_data = 64'd0;
  logic        table_done;
  logic [63:0] table_read_data;
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [63:0] history_write_data;
  logic [63:0] history_read_data;

  always #4.255 clk = ~clk;

  clocked_reset_sync u_memory_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .soft_reset(1'b0),
    .test_mode(1'b0),
    .test_reset_n(rst_n),
    .reset_n_out(memory_rst_n)
  );

  redundancy dut (
    .clk(clk),
    .rst_n(rst_n),
    .memory_rst_n(memory_rst_n),
    .scan_en(1'b0),
    .port_reset_a(port_reset[0]),
    .port_reset_b(port_reset[1]),
    .lookup_valid_a(lookup_valid[0]),
    .lookup_stream_a(lookup_stream[0]),
    .lookup_sequence_a(lookup_number[0]),
    .decision_valid_a(decision_valid[0]),
    .decision_a(decision[0]),
    .end_valid_a(end_valid[0]),
    .end_good_a(end_good[0]),
    .held_release_a(held_release[0]),
    .held_cancel_a(held_cancel[0]),
    .lookup_valid_b(lookup_valid[1]),
    .lookup_stream_b(lookup_stream[1]),
    .lookup_sequence_b(lookup_number[1]),
    .decision_valid_b(decision_valid[1]),
    .decision_b(decision[1]),
    .end_valid_b(end_valid[1]),
    .end_good_b(end_good[1]),
    .held_release_b(held_release[1]),
    .held_cancel_b(held_cancel[1]),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .history_enable(history_enable),
    .history_write(history_write),
    .history_address(history_address),
    .history_write_data(history_write_data),
    .history_read_data(history_read_data)
  );

  // history SRAM behind its wrapper: read data in the second cycle after the request
  logic [63:0] memory [256];
  logic [63:0] macro_output;
  bit          plant;
  bit          planted;

  always @(posedge clk) begin
    if (history_enable && history_write && plant && !planted && !table_request) begin
      planted <= 1'b1;
    end else if (history_enable && history_write) begin
      memory[history_address] <= history_write_data;
    end
    if (history_enable && !history_write) begin
      macro_output <= memory[history_address];
    end
    history_read_data <= macro_output;
  end

  // the macro takes its inputs at the rising edge, so they may change in that time step alone
  realtime last_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(history_enable, history_write, history_address, history_write_data) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      fail($sformatf("history macro inputs changed %0.3f ns after the clock edge", $realtime - last_edge));
    end
  end

  // rx_frame and DMA channel of each port
  typedef enum { PHASE_IDLE, PHASE_WAIT, PHASE_OPEN } phase_t;
  typedef enum { COPY_NONE, COPY_ARRIVING, COPY_ENDED_GOOD, COPY_ENDED_BAD } held_copy_t;

  typedef struct {
    int  stream;
    int  number;
    bit  corrupt;
  } frame_t;

  phase_t     phase [2];
  bit         streaming [2];
  frame_t     current [2];
  held_copy_t held_copy [2];
  frame_t     held_frame [2];
  int         lookup_cycle [2];
  int         decisions [2][$];
  int         worst_latency;
  int         cycle;
  int         failures;
  int         passes;
  string      case_name;
  bit         delivered [int];
  int         delivery_count;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s: %s (cycle %0d)", case_name, message, cycle);
  endfunction

  function automatic void deliver(frame_t frame);
    if (frame.corrupt) begin
      fail($sformatf("corrupted copy of stream %0d delivered", frame.stream));
    end else if (delivered.exists(frame.stream * 65536 + frame.number)) begin
      fail($sformatf("stream %0d number %0d delivered twice", frame.stream, frame.number));
    end
    delivered[frame.stream * 65536 + frame.number] = 1'b1;
    delivery_count++;
  endfunction

  logic [1:0] reset_last_cycle = 2'b00;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_last_cycle <= port_reset;
    for (int p = 0; p < 2; p++) begin
      if (reset_last_cycle[p] && (decision_valid[p] || held_release[p] || held_cancel[p])) begin
        fail($sformatf("pulse on port %0d decided while the port was in reset", p));
      end
      if (port_reset[p]) begin
        phase[p] = PHASE_IDLE;
        held_copy[p] = COPY_NONE;
        streaming[p] = 1'b0;
      end else begin
        if (decision_valid[p]) begin
          if (phase[p] != PHASE_WAIT) begin
            fail($sformatf("decision on port %0d without a lookup", p));
          end
          if (cycle - lookup_cycle[p] > worst_latency) begin
            worst_latency = cycle - lookup_cycle[p];
          end
          if (cycle - lookup_cycle[p] > 9) begin
            fail($sformatf("decision on port %0d after %0d cycles", p, cycle - lookup_cycle[p]));
          end
          decisions[p].push_back(int'(decision[p]));
          if (int'(decision[p]) == ACCEPT) begin
            phase[p] = PHASE_OPEN;
            streaming[p] = 1'b1;
          end else if (int'(decision[p]) == HOLD) begin
            if (held_copy[p] != COPY_NONE) begin
              fail($sformatf("hold on port %0d while a held copy waits", p));
            end
            phase[p] = PHASE_OPEN;
            streaming[p] = 1'b0;
            held_copy[p] = COPY_ARRIVING;
            held_frame[p] = current[p];
          end else begin
            phase[p] = PHASE_IDLE;
          end
        end
        if (held_release[p] && held_cancel[p]) begin
          fail($sformatf("release and cancel together on port %0d", p));
        end
        if (held_release[p]) begin
          case (held_copy[p])
            COPY_NONE: fail($sformatf("release on port %0d without a held copy", p));
            COPY_ARRIVING: streaming[p] = 1'b1;
            COPY_ENDED_GOOD: deliver(held_frame[p]);
            default: ;
          endcase
          held_copy[p] = COPY_NONE;
        end
        if (held_cancel[p]) begin
          if (held_copy[p] == COPY_NONE) begin
            fail($sformatf("cancel on port %0d without a held copy", p));
          end
          held_copy[p] = COPY_NONE;
        end
      end
    end
  end

  // stimulus is applied 1 ns after an edge and pulses drop 0.5 ns after the next one
  always @(posedge clk) begin
    #0.5;
    lookup_valid = 2'b00;
    end_valid = 2'b00;
  end

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic look_up(int p, int stream, int number, bit corrupt = 1'b0, int true_number = NONE);
    if (phase[p] != PHASE_IDLE) begin
      fail($sformatf("testbench: lookup on port %0d while busy", p));
    end
    lookup_valid[p] = 1'b1;
    lookup_stream[p] = stream[7:0];
    lookup_number[p] = number[15:0];
    phase[p] = PHASE_WAIT;
    current[p].stream = stream;
    current[p].number = true_number == NONE ? number : true_number;
    current[p].corrupt = corrupt;
    lookup_cycle[p] = cycle;
  endtask

  task automatic finish_frame(int p, bit good);
    if (phase[p] != PHASE_OPEN) begin
      fail($sformatf("testbench: frame end on port %0d without an open frame", p));
    end
    end_valid[p] = 1'b1;
    end_good[p] = good && !current[p].corrupt;
    if (streaming[p] && end_good[p]) begin
      deliver(current[p]);
    end
    if (!streaming[p] && held_copy[p] == COPY_ARRIVING) begin
      held_copy[p] = end_good[p] ? COPY_ENDED_GOOD : COPY_ENDED_BAD;
    end
    streaming[p] = 1'b0;
    phase[p] = PHASE_IDLE;
  endtask

  task automatic spi_access(bit write, int index, logic [63:0] data, output logic [63:0] read_data);
    table_request = 1'b1;
    table_write = write;
    table_index = index[7:0];
    table_write_data = data;
    do begin
      @(posedge clk);
    end while (!table_done);
    read_data = table_read_data;
    #1;
    table_request = 1'b0;
  endtask

  function automatic logic [63:0] record_of(int top, logic [31:0] bitmap);
    return {15'd0, 1'b1, top[15:0], bitmap};
  endfunction

  task automatic write_record(int stream, logic [63:0] data);
    logic [63:0] unused;
    int keys [$];
    spi_access(1'b1, stream, data, unused);
    foreach (delivered[key]) begin
      if (key / 65536 == stream) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      delivered.delete(keys[i]);
    end
  endtask

  task automatic expect_record(int stream, logic [63:0] expected);
    logic [63:0] value;
    spi_access(1'b0, stream, 64'd0, value);
    if (value !== expected) begin
      fail($sformatf("record of stream %0d is %h, expected %h", stream, value, expected));
    end
  endtask

  task automatic expect_decisions(int p, int expected [$]);
    if (decisions[p].size() != expected.size()) begin
      fail($sformatf("port %0d gave %0d decisions, expected %0d", p, decisions[p].size(), expected.size()));
    end else begin
      for (int i = 0; i < expected.size(); i++) begin
        if (decisions[p][i] != expected[i]) begin
          fail($sformatf("port %0d decision %0d is %0d, expected %0d", p, i, decisions[p][i], expected[i]));
        end
      end
    end
    decisions[p].delete();
  endtask

  task automatic hold_port_reset(int p, int count);
    port_reset[p] = 1'b1;
    tick(count);
    port_reset[p] = 1'b0;
  endtask

  // pulses seen on each port since the case started
  int releases [2];
  int cancels [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      releases[p] += held_release[p];
      cancels[p] += held_cancel[p];
    end
  end

  task automatic start_case(string name);
    case_name = name;
    tick(12);
    for (int p = 0; p < 2; p++) begin
      decisions[p].delete();
      releases[p] = 0;
      cancels[p] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      write_record(s, 64'd0);
    end
    tick(2);
  endtask

  task automatic end_case(int failures_before);
    tick(12);
    for (int p = 0; p < 2; p++) begin
      if (phase[p] == PHASE_WAIT) begin
        fail($sformatf("port %0d still waits for a decision", p));
      end
      if (held_copy[p] != COPY_NONE) begin
        fail($sformatf("port %0d still stalls on a held copy", p));
      end
    end
    if (failures == failures_before) begin
      passes++;
      $display("pass %s", case_name);
    end
  endtask

  task automatic expect_pulses(int p, int release_count, int cancel_count);
    if (releases[p] != release_count || cancels[p] != cancel_count) begin
      fail($sformatf("port %0d saw %0d releases and %0d cancels, expected %0d and %0d",
        p, releases[p], cancels[p], release_count, cancel_count));
    end
  endtask

  // SPI clear of stream 0 alongside a trace
  bit background_clear = 1'b0;

  initial begin
    logic [63:0] unused;
    forever begin
      wait (background_clear);
      spi_access(1'b1, 0, 64'd0, unused);
      background_clear = 1'b0;
    end
  end

  // directed cases
  task automatic first_copy_and_duplicate();
    int failures_at_start = failures;
    start_case("first copy accepted, duplicate dropped");
    look_up(0, 1, 100);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    look_up(1, 1, 100);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{DROP_DUPLICATE});
    expect_record(1, record_of(100, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic wrap_and_window();
    int failures_at_start = failures;
    start_case("wrap from 65535 to 0, window edge");
    write_record(2, record_of(65535, 32'h1));
    look_up(0, 2, 0);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    expect_record(2, record_of(0, 32'h3));
    look_up(1, 2, 65535);
    tick(12);
    look_up(0, 2, 65505);
    tick(12);
    finish_frame(0, 1'b0);
    look_up(1, 2, 65504);
    tick(12);
    look_up(0, 2, 32768);
    tick(12);
    look_up(1, 2, 32767);
    tick(12);
    finish_frame(1, 1'b0);
    tick(12);
    expect_decisions(0, '{ACCEPT, ACCEPT, DROP_LATE});
    expect_decisions(1, '{DROP_DUPLICATE, DROP_LATE, ACCEPT});
    expect_record(2, record_of(0, 32'h3));
    end_case(failures_at_start);
  endtask

  task automatic commit_shifts_window();
    int failures_at_start = failures;
    start_case("commit ahead by 31 and by 32");
    write_record(0, record_of(1000, 32'h8000_0005));
    look_up(0, 0, 1031);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    expect_record(0, record_of(1031, 32'h8000_0001));
    look_up(1, 0, 1063);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    expect_record(0, record_of(1063, 32'h1));
    look_up(0, 0, 1040);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    expect_record(0, record_of(1063, 32'h0080_0001));
    expect_decisions(0, '{ACCEPT, ACCEPT});
    expect_decisions(1, '{ACCEPT});
    end_case(failures_at_start);
  endtask

  task automatic held_copy_cancelled();
    int failures_at_start = failures;
    start_case("held copy cancelled when the tentative copy commits");
    look_up(0, 0, 7);
    tick(12);
    look_up(1, 0, 7);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{HOLD});
    expect_pulses(1, 0, 1);
    expect_record(0, record_of(7, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic held_copy_promoted();
    int failures_at_start = failures;
    start_case("held copy promoted while arriving");
    look_up(0, 0, 8);
    tick(12);
    look_up(1, 0, 8);
    tick(12);
    finish_frame(0, 1'b0);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{HOLD});
    expect_pulses(1, 1, 0);
    expect_record(0, record_of(8, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic held_copy_committed_from_register();
    int failures_at_start = failures;
    start_case("held copy that ended good committed from the held register");
    look_up(1, 0, 9);
    tick(12);
    look_up(0, 0, 9);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    look_up(0, 0, 10);
    tick(12);
    finish_frame(1, 1'b0);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    expect_decisions(1, '{ACCEPT});
    expect_decisions(0, '{HOLD, ACCEPT});
    expect_pulses(0, 1, 0);
    expect_record(0, record_of(10, 32'h3));
    end_case(failures_at_start);
  endtask

  task automatic held_copy_ends_bad();
    int failures_at_start = failures;
    start_case("held copy that ends bad is cancelled at once");
    look_up(0, 0, 11);
    tick(12);
    look_up(1, 0, 11);
    tick(12);
    finish_frame(1, 1'b0);
    tick(3);
    expect_pulses(1, 0, 1);
    tick(9);
    finish_frame(0, 1'b0);
    tick(12);
    expect_pulses(1, 0, 1);
    expect_record(0, 64'd0);
    end_case(failures_at_start);
  endtask

  task automatic release_crossing_bad_end();
    int failures_at_start = failures;
    start_case("release crossing the held copy's bad end");
    look_up(0, 0, 12);
    tick(12);
    look_up(1, 0, 12);
    tick(12);
    finish_frame(1, 1'b0);
    hold_port_reset(0, 2);
    tick(12);
    expect_pulses(1, 1, 0);
    look_up(0, 0, 13);
    tick(12);
    look_up(1, 0, 13);
    tick(12);
    finish_frame(1, 1'b0);
    tick(1);
    hold_port_reset(0, 2);
    tick(12);
    expect_pulses(1, 1, 1);
    expect_decisions(0, '{ACCEPT, ACCEPT});
    expect_decisions(1, '{HOLD, HOLD});
    expect_record(0, 64'd0);
    end_case(failures_at_start);
  endtask

  task automatic corrupted_number_on_bad_copy();
    int failures_at_start = failures;
    start_case("corrupted number on a bad copy leaves the record alone");
    write_record(3, record_of(1000, 32'h1));
    look_up(0, 3, 17385, 1'b1, 1001);
    tick(12);
    look_up(1, 3, 1001);
    tick(12);
    finish_frame(0, 1'b0);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{ACCEPT});
    expect_record(3, record_of(1001, 32'h3));
    end_case(failures_at_start);
  endtask

  task automatic tentative_port_reset();
    int failures_at_start = failures;
    start_case("reset of the tentative port promotes the held copy");
    look_up(0, 0, 20);
    tick(12);
    look_up(1, 0, 20);
    tick(12);
    hold_port_reset(0, 5);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{HOLD});
    expect_pulses(1, 1, 0);
    expect_record(0, record_of(20, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic holding_port_reset();
    int failures_at_start = failures;
    start_case("reset of the holding port drops its held copy");
    look_up(0, 0, 21);
    tick(12);
    look_up(1, 0, 21);
    tick(12);
    hold_port_reset(1, 3);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    expect_pulses(1, 0, 0);
    expect_record(0, record_of(21, 32'h1));
    look_up(1, 0, 22);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    expect_decisions(1, '{HOLD, ACCEPT});
    end_case(failures_at_start);
  endtask

  task automatic end_then_reset();
    int failures_at_start = failures;
    start_case("good end followed by a port reset still commits");
    look_up(0, 0, 30);
    tick(12);
    finish_frame(0, 1'b1);
    tick(1);
    hold_port_reset(0, 4);
    look_up(1, 0, 30);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{DROP_DUPLICATE});
    expect_record(0, record_of(30, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic lookup_during_queued_commit();
    int failures_at_start = failures;
    start_case("lookup against a copy whose commit is still queued");
    look_up(0, 0, 31);
    tick(12);
    finish_frame(0, 1'b1);
    look_up(1, 0, 31);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{DROP_DUPLICATE});
    end_case(failures_at_start);
  endtask

  task automatic corrupted_copy_on_holding_port();
    int failures_at_start = failures;
    start_case("corrupted copy carrying the held number on the holding port");
    look_up(0, 0, 40);
    tick(12);
    look_up(1, 0, 40);
    tick(12);
    finish_frame(1, 1'b1);
    tick(12);
    look_up(1, 0, 40, 1'b1, 41);
    tick(12);
    finish_frame(0, 1'b0);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{HOLD, DROP_DUPLICATE});
    expect_pulses(1, 1, 0);
    expect_record(0, record_of(40, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic lookup_behind_own_commit();
    int failures_at_start = failures;
    start_case("lookup held while the port's own commit is queued");
    look_up(0, 0, 50);
    tick(12);
    finish_frame(0, 1'b1);
    look_up(1, 0, 60);
    tick(1);
    look_up(0, 0, 50);
    tick(12);
    expect_decisions(0, '{ACCEPT, DROP_DUPLICATE});
    expect_decisions(1, '{ACCEPT});
    finish_frame(1, 1'b0);
    end_case(failures_at_start);
  endtask

  task automatic table_clear_restarts_stream();
    int failures_at_start = failures;
    start_case("SPI clear after a sender restart");
    write_record(1, record_of(5000, 32'hF));
    look_up(0, 1, 0);
    tick(12);
    expect_decisions(0, '{DROP_LATE});
    write_record(1, 64'd0);
    look_up(0, 1, 0);
    tick(12);
    finish_frame(0, 1'b1);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_record(1, record_of(0, 32'h1));
    end_case(failures_at_start);
  endtask

  task automatic reset_on_own_pulses();
    int failures_at_start = failures;
    int none_expected [$];
    start_case("port reset in the cycle its decision or cancel is made");
    look_up(0, 0, 70);
    tick(4);
    hold_port_reset(0, 1);
    tick(12);
    expect_decisions(0, none_expected);
    look_up(1, 0, 70);
    tick(12);
    look_up(0, 0, 70);
    tick(12);
    finish_frame(0, 1'b0);
    tick(1);
    hold_port_reset(0, 2);
    tick(12);
    expect_decisions(1, '{ACCEPT});
    expect_decisions(0, '{HOLD});
    expect_pulses(0, 0, 0);
    finish_frame(1, 1'b1);
    end_case(failures_at_start);
  endtask

  // model counterexamples, on the cycles of the model's trace
  task automatic trace_previous_write();
    int failures_at_start = failures;
    start_case("trace: check takes the previous write");
    tick(1);
    background_clear = 1'b1;
    look_up(0, 0, 0);
    tick(6);
    finish_frame(0, 1'b1);
    tick(3);
    look_up(1, 0, 0);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    expect_decisions(1, '{DROP_DUPLICATE});
    end_case(failures_at_start);
  endtask

  task automatic trace_other_stream();
    int failures_at_start = failures;
    start_case("trace: write to another stream is not bypassed");
    look_up(1, 0, 0);
    tick(6);
    finish_frame(1, 1'b1);
    tick(2);
    look_up(0, 1, 0);
    tick(12);
    expect_decisions(1, '{ACCEPT});
    expect_decisions(0, '{ACCEPT});
    finish_frame(0, 1'b0);
    end_case(failures_at_start);
  endtask

  task automatic trace_reset_during_check();
    int failures_at_start = failures;
    int none_expected [$];
    start_case("trace: tentative port reset in the cycle of the other port's check");
    look_up(1, 0, 0);
    tick(1);
    look_up(0, 0, 0);
    tick(4);
    hold_port_reset(1, 1);
    tick(12);
    expect_decisions(1, none_expected);
    expect_decisions(0, '{ACCEPT});
    finish_frame(0, 1'b1);
    end_case(failures_at_start);
  endtask

  task automatic trace_write_slot();
    int failures_at_start = failures;
    start_case("trace: merge write owns its slot");
    tick(1);
    background_clear = 1'b1;
    tick(1);
    look_up(1, 0, 3);
    tick(1);
    look_up(0, 0, 3);
    tick(6);
    finish_frame(0, 1'b1);
    tick(1);
    hold_port_reset(1, 1);
    look_up(0, 0, 0);
    tick(2);
    look_up(1, 0, 0);
    tick(12);
    expect_decisions(1, '{ACCEPT, HOLD});
    expect_decisions(0, '{HOLD, ACCEPT});
    expect_pulses(0, 1, 0);
    finish_frame(0, 1'b1);
    tick(12);
    finish_frame(1, 1'b1);
    expect_pulses(1, 0, 1);
    end_case(failures_at_start);
  endtask

  task automatic trace_commit_priority();
    int failures_at_start = failures;
    start_case("trace: lookup waits for its own held commit");
    tick(1);
    background_clear = 1'b1;
    look_up(1, 0, 2);
    tick(1);
    look_up(0, 0, 2);
    tick(6);
    finish_frame(0, 1'b1);
    tick(2);
    look_up(0, 0, 0);
    tick(6);
    finish_frame(0, 1'b1);
    tick(3);
    finish_frame(1, 1'b0);
    tick(2);
    look_up(1, 0, 0);
    tick(1);
    look_up(0, 0, 0);
    tick(12);
    expect_decisions(1, '{ACCEPT, DROP_DUPLICATE});
    expect_decisions(0, '{HOLD, ACCEPT, DROP_DUPLICATE});
    expect_pulses(0, 1, 0);
    expect_record(0, record_of(2, 32'h5));
    end_case(failures_at_start);
  endtask

  task automatic trace_worst_latency();
    int failures_at_start = failures;
    int worst_before;
    start_case("trace: worst decision latency");
    hold_port_reset(1, 1);
    look_up(0, 0, 3);
    tick(1);
    look_up(1, 0, 3);
    tick(6);
    finish_frame(1, 1'b1);
    tick(1);
    finish_frame(0, 1'b0);
    tick(1);
    look_up(1, 0, 0);
    tick(1);
    worst_before = worst_latency;
    worst_latency = 0;
    look_up(0, 0, 0);
    tick(12);
    if (worst_latency != 7) begin
      fail($sformatf("worst latency %0d, the model gives 7", worst_latency));
    end
    if (worst_before > worst_latency) begin
      worst_latency = worst_before;
    end
    expect_decisions(0, '{ACCEPT, ACCEPT});
    expect_decisions(1, '{HOLD, HOLD});
    expect_pulses(1, 1, 0);
    finish_frame(1, 1'b1);
    tick(1);
    finish_frame(0, 1'b1);
    end_case(failures_at_start);
  endtask

  // rst_n between two edges while a commit write is at the macro inputs
  task automatic chip_reset_during_commit();
    int failures_at_start = failures;
    logic [63:0] old_record;
    logic [63:0] new_record;
    start_case("rst_n between edges during a commit write");
    old_record = record_of(40, 32'h1);
    new_record = record_of(41, 32'h3);
    write_record(2, old_record);
    look_up(0, 2, 41);
    tick(12);
    expect_decisions(0, '{ACCEPT});
    finish_frame(0, 1'b1);
    do begin
      tick(1);
    end while (!(history_enable && history_write));
    if (history_address != 8'd2 || history_write_data != new_record) begin
      fail($sformatf("commit writes %h to stream %0d", history_write_data, history_address));
    end
    #2;
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    tick(4);
    if (memory[2] !== old_record && memory[2] !== new_record) begin
      fail($sformatf("record of stream 2 is %h after the reset, neither old nor new", memory[2]));
    end
    end_case(failures_at_start);
  endtask

  // random traffic: two networks carry the same streams with loss, skew, corruption and resets
  int next_position [2][4];
  int sent_count;

  task automatic random_port(int p, int frames);
    int stream;
    int position;
    int spacing;
    int bad;
    for (int f = 0; f < frames; f++) begin
      tick($urandom_range(12, 40));
      if ($urandom_range(0, 60) == 0) begin
        hold_port_reset(p, $urandom_range(1, 4));
        tick(12);
      end
      stream = $urandom_range(0, 3);
      position = next_position[p][stream] + $urandom_range(0, 3);
      if (p == 1 && $urandom_range(0, 40) == 0) begin
        position = position + 40;
      end
      next_position[p][stream] = position + 1;
      bad = $urandom_range(0, 9);
      if (bad == 0) begin
        look_up(p, stream, $urandom_range(0, 65535), 1'b1, (65500 + position) % 65536);
      end else begin
        look_up(p, stream, (65500 + position) % 65536);
      end
      sent_count++;
      do begin
        tick(1);
      end while (phase[p] == PHASE_WAIT && !port_reset[p]);
      if (phase[p] == PHASE_OPEN) begin
        spacing = $urandom_range(12, 60);
        for (int c = 0; c < spacing && phase[p] == PHASE_OPEN; c++) begin
          tick(1);
          if ($urandom_range(0, 400) == 0) begin
            hold_port_reset(p, $urandom_range(1, 3));
          end
        end
        if (phase[p] == PHASE_OPEN) begin
          finish_frame(p, bad > 1);
        end
      end
    end
  endtask

  logic [1:0] random_running = 2'b00;

  for (genvar p = 0; p < 2; p++) begin : random_source
    initial begin
      wait (random_running[p]);
      random_port(p, 400);
      random_running[p] = 1'b0;
    end
  end

  task automatic random_traffic();
    int failures_at_start = failures;
    start_case("random traffic on both networks");
    random_running = 2'b11;
    wait (random_running == 2'b00);
    tick(40);
    for (int s = 0; s < 4; s++) begin
      logic [63:0] value;
      spi_access(1'b0, s, 64'd0, value);
      if (value[48]) begin
        for (int i = 0; i < 32; i++) begin
          int number;
          number = (int'(value[47:32]) - i + 65536) % 65536;
          if (value[i] && !delivered.exists(s * 65536 + number)) begin
            fail($sformatf("record of stream %0d holds %0d, which was never delivered", s, number));
          end
        end
      end
    end
    if (delivery_count < 200) begin
      fail($sformatf("only %0d deliveries from %0d copies", delivery_count, sent_count));
    end
    $display("random traffic: %0d copies, %0d deliveries, worst latency %0d cycles",
      sent_count, delivery_count, worst_latency);
    end_case(failures_at_start);
  endtask

  initial begin
    plant = $test$plusargs("plant");
    planted = 1'b0;
    failures = 0;
    passes = 0;
    cycle = 0;
    worst_latency = 0;
    delivery_count = 0;
    sent_count = 0;
    for (int p = 0; p < 2; p++) begin
      phase[p] = PHASE_IDLE;
      held_copy[p] = COPY_NONE;
      streaming[p] = 1'b0;
      lookup_stream[p] = 8'd0;
      lookup_number[p] = 16'd0;
      for (int s = 0; s < 4; s++) begin
        next_position[p][s] = 0;
      end
    end
    for (int a = 0; a < 256; a++) begin
      memory[a] = 64'd0;
    end
    tick(3);
    rst_n = 1'b1;
    tick(3);

    first_copy_and_duplicate();
    wrap_and_window();
    commit_shifts_window();
    held_copy_cancelled();
    held_copy_promoted();
    held_copy_committed_from_register();
    held_copy_ends_bad();
    release_crossing_bad_end();
    corrupted_number_on_bad_copy();
    tentative_port_reset();
    holding_port_reset();
    end_then_reset();
    lookup_during_queued_commit();
    corrupted_copy_on_holding_port();
    lookup_behind_own_commit();
    table_clear_restarts_stream();
    reset_on_own_pulses();
    trace_previous_write();
    trace_other_stream();
    trace_reset_during_check();
    trace_write_slot();
    trace_commit_priority();
    trace_worst_latency();
    chip_reset_during_commit();
    random_traffic();

    $display("redundancy: %0d passed, %0d failed", passes, 25 - passes);
    if (failures != 0 || passes != 25) begin
      $fatal(1, "redundancy unit test failed");
    end
    $finish;
  end

endmodule

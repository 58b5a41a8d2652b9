module host_tb #(
  parameter int CQ_DEPTH = 32
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  COMPLETION_BITS = 93;
  localparam real PERIOD = 8.511;
  localparam int  COMPLETION_SIZE = 4;
  localparam logic [31:0] COMPLETION_BASE = 32'h4000_0100;
  localparam int  SHARED_STREAM = 7;
  localparam int  PLANT_SERIAL = 3;

  class frame_record;
    int     serial;
    int     port;
    int     stream;
    int     sequence_number;
    int     bytes;
    int     status;
    int     first;
    int     arrival;
    int     words_written;
    int     resolve_delay;
    bit     hold;
    bit     cancel_planned;
    bit     resolve_at_open;
    bit     released;
    bit     cancelled;
    bit     opened;
    bit     closed;
    bit     reset_cut;
    longint close_cycle;
    int     bytes_seen;
    longint buffer;
    bit     data_seen;
  endclass

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic memory_rst_n;

  always #(PERIOD / 2.0) clk = ~clk;

  clocked_reset_sync u_memory_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .soft_reset   (1'b0),
    .test_mode    (1'b0),
    .test_reset_n (rst_n),
    .reset_n_out  (memory_rst_n)
  );

  // dut connections, index 0 is network A
  logic        port_reset [2];
  logic        frame_open [2];
  logic        frame_open_hold [2];
  logic [7:0]  frame_open_stream [2];
  logic [15:0] frame_open_sequence [2];
  logic [8:0]  frame_open_address [2];
  logic [22:0] frame_open_time [2];
  logic        frame_close [2];
  logic [1:0]  frame_close_status [2];
  logic [10:0] frame_close_bytes [2];
  logic [8:0]  stage_write_pointer [2];
  logic [8:0]  stage_read_pointer [2];
  logic        descriptor_full [2];
  logic        held_release [2];
  logic        held_cancel [2];
  logic        stage_read [2];
  logic [8:0]  stage_read_address [2];
  logic [31:0] stage_read_data [2];
  logic        stage_write [2];
  logic [8:0]  stage_write_address [2];
  logic [31:0] stage_write_data [2];

  logic        bufptr_enable;
  logic        bufptr_write;
  logic [7:0]  bufptr_address;
  logic [31:0] bufptr_write_data;
  logic [31:0] bufptr_read_data;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_index;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;

  logic                       cq_push;
  logic [COMPLETION_BITS-1:0] cq_push_entry;
  logic                       cq_full;
  logic                       cq_valid;
  logic [COMPLETION_BITS-1:0] cq_entry;
  logic                       cq_pop;
  logic [7:0]                 queue_level;

  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_ready;
  logic        host_clk;
  logic        host_valid;
  logic [15:0] host_data;
  logic        host_ready;

  logic [31:0] completion_base = COMPLETION_BASE;
  logic [3:0]  completion_size = 4'(COMPLETION_SIZE);

  dma #(
    .COMPLETION_BITS (COMPLETION_BITS)
  ) u_dma (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .memory_rst_n          (memory_rst_n),
    .scan_en               (1'b0),
    .port_reset_a          (port_reset[0]),
    .port_reset_b          (port_reset[1]),
    .frame_open_a          (frame_open[0]),
    .frame_open_hold_a     (frame_open_hold[0]),
    .frame_open_stream_a   (frame_open_stream[0]),
    .frame_open_sequence_a (frame_open_sequence[0]),
    .frame_open_address_a  (frame_open_address[0]),
    .frame_open_time_a     (frame_open_time[0]),
    .frame_close_a         (frame_close[0]),
    .frame_close_status_a  (frame_close_status[0]),
    .frame_close_bytes_a   (frame_close_bytes[0]),
    .stage_write_pointer_a (stage_write_pointer[0]),
    .stage_read_pointer_a  (stage_read_pointer[0]),
    .descriptor_full_a     (descriptor_full[0]),
    .held_release_a        (held_release[0]),
    .held_cancel_a         (held_cancel[0]),
    .stage_read_a          (stage_read[0]),
    .stage_read_address_a  (stage_read_address[0]),
    .stage_read_data_a     (stage_read_data[0]),
    .frame_open_b          (frame_open[1]),
    .frame_open_hold_b     (frame_open_hold[1]),
    .frame_open_stream_b   (frame_open_stream[1]),
    .frame_open_sequence_b (frame_open_sequence[1]),
    .frame_open_address_b  (frame_open_address[1]),
    .frame_open_time_b     (frame_open_time[1]),
    .frame_close_b         (frame_close[1]),
    .frame_close_status_b  (frame_close_status[1]),
    .frame_close_bytes_b   (frame_close_bytes[1]),
    .stage_write_pointer_b (stage_write_pointer[1]),
    .stage_read_pointer_b  (stage_read_pointer[1]),
    .descriptor_full_b     (descriptor_full[1]),
    .held_release_b        (held_release[1]),
    .held_cancel_b         (held_cancel[1]),
    .stage_read_b          (stage_read[1]),
    .stage_read_address_b  (stage_read_address[1]),
    .stage_read_data_b     (stage_read_data[1]),
    .bufptr_enable         (bufptr_enable),
    .bufptr_write          (bufptr_write),
    .bufptr_address        (bufptr_address),
    .bufptr_write_data     (bufptr_write_data),
    .bufptr_read_data      (bufptr_read_data),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .cq_push               (cq_push),
    .cq_push_entry         (cq_push_entry),
    .cq_full               (cq_full),
    .cq_valid              (cq_valid),
    .cq_entry              (cq_entry),
    .cq_pop                (cq_pop),
    .completion_base       (completion_base),
    .completion_size       (completion_size),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_ready            (beat_ready)
  );

  completion_queue #(
    .DEPTH (CQ_DEPTH),
    .WIDTH (COMPLETION_BITS)
  ) u_completion_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (cq_push),
    .push_entry (cq_push_entry),
    .full       (cq_full),
    .valid      (cq_valid),
    .entry      (cq_entry),
    .pop        (cq_pop),
    .level      (queue_level)
  );

  host_port u_host_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_ready (beat_ready),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready)
  );

  // error reporting
  int errors = 0;
  longint cycle = 0;
  bit plant = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("host_tb: error at cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // staging buffers, where a read requested in cycle t shows in cycle t + 2 and is held
  logic [31:0] stage_memory [2][512];
  logic        stage_macro_valid [2];
  logic [31:0] stage_macro_data [2];
  int          published [2];
  int          reset_settle [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (stage_write[p]) begin
        stage_memory[p][stage_write_address[p]] <= stage_write_data[p];
      end
      if (stage_read[p] && stage_write[p] && (stage_read_address[p] == stage_write_address[p])) begin
        fail($sformatf("port %0d reads word %0d in the cycle it is written", p, stage_read_address[p]));
      end
      if (reset_settle[p] > 0) begin
        reset_settle[p]--;
      end
      if (stage_read[p] && !port_reset[p] && (reset_settle[p] == 0)) begin
        if (((stage_read_address[p] - stage_read_pointer[p]) & 9'h1ff)
            >= ((9'(published[p]) - stage_read_pointer[p]) & 9'h1ff)) begin
          fail($sformatf("port %0d reads word %0d outside the published words", p, stage_read_address[p]));
        end
      end
      stage_macro_valid[p] <= stage_read[p];
      stage_macro_data[p] <= stage_memory[p][stage_read_address[p]];
      if (stage_macro_valid[p]) begin
        stage_read_data[p] <= stage_macro_data[p];
      end
    end
  end

  // the macros take their inputs at the rising edge, so they may change in that time step alone
  realtime last_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(bufptr_enable, bufptr_write, bufptr_address, bufptr_write_data,
           stage_read[0], stage_read[1], stage_read_address[0], stage_read_address[1]) begin
    if (($realtime > 0.0) && ($realtime != last_edge)) begin
      fail($sformatf("macro inputs changed %0.3f ns after the clock edge", $realtime - last_edge));
    end
  end

  // buffer-pointer table, single port with the same read timing
  logic [31:0] bufptr_memory [256];
  logic        bufptr_macro_valid;
  logic [31:0] bufptr_macro_data;

  always @(posedge clk) begin
    if (bufptr_enable && bufptr_write) begin
      bufptr_memory[bufptr_address] <= bufptr_write_data;
    end
    bufptr_macro_valid <= bufptr_enable && !bufptr_write;
    bufptr_macro_data <= bufptr_memory[bufptr_address];
    if (bufptr_macro_valid) begin
      bufptr_read_data <= bufptr_macro_data;
    end
  end

  // ring model of every stream
  int ring_base [256];
  int ring_bits [256];
  int ring_next [256];
  int ring_early [256];
  int reservations = 0;

  function automatic int ring_size(input int stream);
    return (ring_bits[stream] >= 8) ? 256 : (1 << ring_bits[stream]);
  endfunction

  function automatic longint slot_address(input int stream, input int slot);
    return longint'(ring_base[stream] + slot) * 2048;
  endfunction

  // two ports on one stream may reserve in either order, so a slot one ahead
  // of the expected one is taken and remembered
  function automatic void claim_buffer(input int stream, input longint address);
    int size = ring_size(stream);
    int next = ring_next[stream];
    int ahead = (next + 1) % size;
    frame_record holder = buffer_holder(address);
    reservations++;
    if (holder != null) begin
      fail($sformatf("stream %0d buffer %h taken while port %0d frame %0d still holds it", stream, address,
                     holder.port, holder.serial));
    end
    if (address == slot_address(stream, next)) begin
      ring_next[stream] = ahead;
      if (ring_early[stream] == ahead) begin
        ring_next[stream] = (ahead + 1) % size;
        ring_early[stream] = -1;
      end
    end else if ((address == slot_address(stream, ahead)) && (buffer_holder(slot_address(stream, next)) != null)) begin
      // the next slot's buffer is still held, so the ring steps over it
      ring_next[stream] = (ahead + 1) % size;
    end else if ((address == slot_address(stream, ahead)) && (ring_early[stream] < 0) && (size > 2)) begin
      ring_early[stream] = ahead;
    end else begin
      fail($sformatf("stream %0d buffer %h is not its next ring slot %h", stream, address,
                     slot_address(stream, next)));
    end
  endfunction

  function automatic bit is_ring_start(input int stream, input longint address);
    int size = ring_size(stream);
    return (address == slot_address(stream, ring_next[stream]))
        || (address == slot_address(stream, (ring_next[stream] + 1) % size));
  endfunction

  // frame contents, with the bytes past the length shown as zeros on the host
  function automatic logic [31:0] word_value(input int port, input int serial, input int index);
    return {1'b1, 1'(port), 14'(serial), 7'(index * 5 + serial), 9'(index)};
  endfunction

  function automatic logic [31:0] host_word(input frame_record f, input int index);
    logic [31:0] value = word_value(f.port, f.serial, index);
    if (f.closed && (f.status == 0) && (index == (f.bytes + 3) / 4 - 1)) begin
      case (f.bytes % 4)
        1: value[31:8] = 24'h0;
        2: value[31:16] = 16'h0;
        3: value[31:24] = 8'h0;
        default: value = value;
      endcase
    end
    return value;
  endfunction

  // frames opened to the dma, in order per port
  frame_record expected [2][$];
  int serial_counter = 0;
  int sequence_counter [256];
  int write_pointer [2];
  bit hold_pending [2];
  int reset_epoch [2];
  int opened_count [2];
  int dropped_count [2];
  int overflow_count [2];
  int cancelled_count [2];

  // network side of one port, as its frame logic would drive it
  int word_gap [2];
  int decision_delay [2];

  task automatic resolve_hold(input frame_record f);
    int epoch = reset_epoch[f.port];
    int p = f.port;
    repeat (f.resolve_delay) tick();
    if (f.cancel_planned || (f.closed && (f.status != 0))) begin
      while (!f.closed && (reset_epoch[p] == epoch)) begin
        tick();
      end
    end
    if (reset_epoch[p] != epoch) begin
      hold_pending[p] = 1'b0;
      return;
    end
    if (f.cancel_planned || (f.status != 0)) begin
      held_cancel[p] = 1'b1;
      f.cancelled = 1'b1;
      cancelled_count[p]++;
    end else begin
      held_release[p] = 1'b1;
      f.released = 1'b1;
    end
    tick();
    held_cancel[p] = 1'b0;
    held_release[p] = 1'b0;
    hold_pending[p] = 1'b0;
  endtask

  task automatic send_frame(input frame_record f, input int close_delay);
    int p = f.port;
    int words = (f.bytes + 3) / 4;
    int written = 0;
    int gap_count = word_gap[p];
    int open_count = -1;
    int close_count = -1;
    int epoch = reset_epoch[p];
    bit publish = 1'b0;
    bit done = 1'b0;
    bit pulse = 1'b0;
    logic [31:0] data;

    f.first = write_pointer[p];
    while (!done) begin
      tick();
      stage_write[p] = 1'b0;
      frame_open[p] = 1'b0;
      frame_close[p] = 1'b0;
      if (pulse) begin
        held_release[p] = 1'b0;
        held_cancel[p] = 1'b0;
        pulse = 1'b0;
      end
      if (reset_epoch[p] != epoch) begin
        return;
      end
      if (publish) begin
        stage_write_pointer[p] = 9'(write_pointer[p]);
        published[p] = write_pointer[p];
        publish = 1'b0;
      end

      // open after the decision, unless the descriptor queue is full
      if (open_count > 0) begin
        open_count--;
      end
      if ((open_count == 0) && !f.opened) begin
        open_count = -1;
        if (descriptor_full[p]) begin
          dropped_count[p]++;
          if (f.hold) begin
            hold_pending[p] = 1'b0;
          end
          write_pointer[p] = f.first;
          stage_write_pointer[p] = 9'(f.first);
          published[p] = f.first;
          done = 1'b1;
        end else begin
          frame_open[p] = 1'b1;
          frame_open_hold[p] = f.hold;
          frame_open_stream[p] = 8'(f.stream);
          frame_open_sequence[p] = 16'(f.sequence_number);
          frame_open_address[p] = 9'(f.first);
          frame_open_time[p] = 23'(f.arrival);
          f.opened = 1'b1;
          opened_count[p]++;
          expected[p].push_back(f);
          if (f.hold && f.resolve_at_open) begin
            // release or cancel in the cycle of the open
            if (f.cancel_planned) begin
              held_cancel[p] = 1'b1;
              f.cancelled = 1'b1;
              cancelled_count[p]++;
            end else begin
              held_release[p] = 1'b1;
              f.released = 1'b1;
            end
            hold_pending[p] = 1'b0;
            pulse = 1'b1;
          end else if (f.hold) begin
            fork
              resolve_hold(f);
            join_none
          end
        end
      end

      // one word per gap, stopped when the next word would reach the read pointer
      if (!done && (written < words)) begin
        if (gap_count > 0) begin
          gap_count--;
        end
        if (gap_count == 0) begin
          if (((write_pointer[p] + 1) % 512) == int'(stage_read_pointer[p])) begin
            overflow_count[p]++;
            if (f.opened) begin
              frame_close[p] = 1'b1;
              frame_close_status[p] = 2'd3;
              frame_close_bytes[p] = 11'(written * 4);
              f.bytes = written * 4;
              f.status = 3;
              f.words_written = written;
              f.closed = 1'b1;
              f.close_cycle = cycle;
            end else begin
              dropped_count[p]++;
              if (f.hold) begin
                hold_pending[p] = 1'b0;
              end
              write_pointer[p] = f.first;
              stage_write_pointer[p] = 9'(f.first);
              published[p] = f.first;
            end
            done = 1'b1;
          end else begin
            data = word_value(p, f.serial, written);
            if (plant && (p == 0) && (f.serial == PLANT_SERIAL) && (written == 2)) begin
              data = data ^ 32'h0000_0100;
            end
            stage_write[p] = 1'b1;
            stage_write_address[p] = 9'(write_pointer[p]);
            stage_write_data[p] = data;
            write_pointer[p] = (write_pointer[p] + 1) % 512;
            publish = 1'b1;
            written++;
            f.words_written = written;
            gap_count = word_gap[p];
            if (written == 5) begin
              open_count = decision_delay[p];
            end
            if (written == words) begin
              close_count = close_delay + 1;
            end
          end
        end
      end

      // close once the last word is published and the frame is open
      if (!done && (close_count > 0)) begin
        close_count--;
      end
      if (!done && (close_count == 0) && f.opened) begin
        frame_close[p] = 1'b1;
        frame_close_status[p] = 2'(f.status);
        frame_close_bytes[p] = 11'(f.bytes);
        f.closed = 1'b1;
        f.close_cycle = cycle;
        done = 1'b1;
      end
    end

    tick();
    stage_write[p] = 1'b0;
    frame_open[p] = 1'b0;
    frame_close[p] = 1'b0;
    if (pulse) begin
      held_release[p] = 1'b0;
      held_cancel[p] = 1'b0;
    end
    if (publish && (reset_epoch[p] == epoch)) begin
      stage_write_pointer[p] = 9'(write_pointer[p]);
      published[p] = write_pointer[p];
    end
  endtask

  function automatic frame_record new_frame(input int port, input int stream, input int bytes);
    frame_record f = new;
    f.serial = serial_counter++;
    f.port = port;
    f.stream = stream;
    f.sequence_number = sequence_counter[stream];
    sequence_counter[stream] = (sequence_counter[stream] + 1) % 65536;
    f.bytes = bytes;
    f.status = 0;
    f.arrival = (f.serial * 977 + 13) % (1 << 23);
    f.buffer = -1;
    return f;
  endfunction

  // one port's traffic: length range, failure and hold rates in percent
  task automatic run_port(input int port, input int frames, input int min_bytes, input int max_bytes,
                          input int fail_rate, input int hold_rate, input int idle_max);
    for (int i = 0; i < frames; i++) begin
      int stream = (port * 8 + int'($urandom_range(0, 7)));
      int bytes = int'($urandom_range(min_bytes, max_bytes));
      frame_record f;
      if ($urandom_range(0, 9) == 0) begin
        stream = SHARED_STREAM;
      end
      if ($urandom_range(0, 19) == 0) begin
        bytes = int'($urandom_range(1200, 1522));
      end
      f = new_frame(port, stream, bytes);
      if (int'($urandom_range(0, 99)) < fail_rate) begin
        f.status = 1;
      end
      if (!hold_pending[port] && (int'($urandom_range(0, 99)) < hold_rate)) begin
        f.hold = 1'b1;
        f.cancel_planned = ($urandom_range(0, 2) == 0);
        f.resolve_delay = ($urandom_range(0, 1) == 0) ? int'($urandom_range(2, 20))
                                                       : int'($urandom_range(100, 3000));
        hold_pending[port] = 1'b1;
      end
      send_frame(f, int'($urandom_range(0, 6)));
      repeat (int'($urandom_range(0, idle_max))) tick();
    end
  endtask

  // line rate with 64-byte frames, a word every 37 or 38 cycles and one frame per 790 cycles
  task automatic run_line_rate(input int port, input int frames);
    longint start;
    for (int i = 0; i < frames; i++) begin
      frame_record f = new_frame(port, port * 8 + 1, 64);
      start = cycle;
      word_gap[port] = 37 + (i % 2);
      send_frame(f, 3);
      while (cycle < start + 790) begin
        tick();
      end
    end
  endtask

  // host side, taking beats on the rising edge of host_clk
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_low = 0;
  int ready_high = 0;
  int ready_phase = 0;
  logic [15:0] record_beats [$];
  int records_seen = 0;
  int data_records = 0;
  int completions_seen = 0;
  int padded_beats = 0;
  int completion_index = 0;
  int status_seen [4];
  longint beats_taken = 0;
  longint worst_latency = 0;

  always @(posedge host_clk) begin
    if (rst_n && host_valid && host_ready) begin
      beats_taken++;
      record_beats.push_back(host_data);
      if ((record_beats.size() >= 3) && (record_beats.size() == 3 + int'(record_beats[0][4:0]))) begin
        check_record();
        record_beats.delete();
      end
    end
    #1;
    case (ready_mode)
      0: host_ready = 1'b1;
      1: host_ready = (int'($urandom_range(1, 100)) <= ready_percent);
      default: begin
        ready_phase++;
        if (ready_phase >= ready_low + ready_high) begin
          ready_phase = 0;
        end
        host_ready = (ready_phase >= ready_low);
      end
    endcase
  end

  // the first frame of a port that can still produce a record
  function automatic frame_record current_frame(input int port);
    while (expected[port].size() != 0) begin
      if (expected[port][0].cancelled) begin
        void'(expected[port].pop_front());
      end else begin
        return expected[port][0];
      end
    end
    return null;
  endfunction

  function automatic bit optional_frame(input frame_record f);
    if (f == null) begin
      return 1'b0;
    end
    return f.reset_cut && !f.data_seen;
  endfunction

  function automatic bit data_matches(input frame_record f, input longint address);
    if (f == null) begin
      return 1'b0;
    end
    if (!f.opened || (f.hold && !f.released)) begin
      return 1'b0;
    end
    if (f.buffer >= 0) begin
      return address == f.buffer + f.bytes_seen;
    end
    return (f.bytes_seen == 0) && is_ring_start(f.stream, address);
  endfunction

  function automatic void check_data(input frame_record f, input longint address);
    int count = int'(record_beats[0][4:0]);
    int first_word = f.bytes_seen / 4;
    bit zeros = 1'b0;
    if (f.buffer < 0) begin
      claim_buffer(f.stream, address);
      f.buffer = address;
    end
    for (int i = 0; i < count / 2; i++) begin
      logic [31:0] want = host_word(f, first_word + i);
      logic [31:0] got = {record_beats[4 + 2 * i], record_beats[3 + 2 * i]};
      if (first_word + i >= f.words_written) begin
        fail($sformatf("port %0d frame %0d word %0d sent before it was written", f.port, f.serial,
                       first_word + i));
      end
      if (f.reset_cut && ((got == 32'h0) || zeros)) begin
        zeros = 1'b1;
        padded_beats += 2;
        if (got != 32'h0) begin
          fail($sformatf("port %0d frame %0d padding followed by data", f.port, f.serial));
        end
      end else if (got != want) begin
        fail($sformatf("port %0d frame %0d word %0d is %h, expected %h", f.port, f.serial, first_word + i,
                       got, want));
      end
    end
    f.bytes_seen += count * 2;
    f.data_seen = 1'b1;
  endfunction

  function automatic void check_record();
    logic [3:0] kind = record_beats[0][15:12];
    int count = int'(record_beats[0][4:0]);
    longint address = longint'({record_beats[1], record_beats[2]});
    records_seen++;
    if (record_beats[0][11:5] != 7'd0) begin
      fail($sformatf("header %h has bits 11:5 set", record_beats[0]));
    end
    if (kind == 4'd1) begin
      frame_record match [$];
      data_records++;
      if ((count < 2) || (count > 16) || (count % 2 != 0)) begin
        fail($sformatf("data record of %0d beats", count));
      end
      for (int p = 0; p < 2; p++) begin
        frame_record f = current_frame(p);
        // a frame cut by a port reset before it started may give no record at all
        while (optional_frame(f) && !data_matches(f, address) && (expected[p].size() > 1)) begin
          void'(expected[p].pop_front());
          f = current_frame(p);
        end
        if (data_matches(f, address)) begin
          match.push_back(f);
        end
      end
      if (match.size() == 2) begin
        if ({record_beats[4], record_beats[3]} == host_word(match[1], match[1].bytes_seen / 4)) begin
          void'(match.pop_front());
        end
      end
      if (match.size() == 0) begin
        fail($sformatf("data record at %h matches no frame in order", address));
      end else begin
        check_data(match[0], address);
      end
    end else if (kind == 4'd2) begin
      int port = int'(record_beats[3][8]);
      int status = int'(record_beats[3][15:12]);
      longint buffer = longint'({record_beats[7], record_beats[6]});
      int length = int'(record_beats[5]);
      int arrival = int'({record_beats[9][6:0], record_beats[8]});
      frame_record f = current_frame(port);
      completions_seen++;
      if (count != 8) begin
        fail($sformatf("completion record of %0d beats", count));
      end
      check_completion_place(address, int'(record_beats[10]));
      completion_index++;
      status_seen[status % 4]++;
      while (optional_frame(f) && (expected[port].size() > 1)) begin
        if ((int'(record_beats[3][7:0]) == f.stream) && (int'(record_beats[4]) == f.sequence_number)) begin
          break;
        end
        void'(expected[port].pop_front());
        f = current_frame(port);
      end
      if (f == null) begin
        fail($sformatf("completion for port %0d with no frame in order", port));
        return;
      end
      if (!f.opened || (f.hold && !f.released)) begin
        fail($sformatf("completion for port %0d frame %0d before it was released", port, f.serial));
        return;
      end
      if ((int'(record_beats[3][7:0]) != f.stream) || (int'(record_beats[4]) != f.sequence_number)) begin
        fail($sformatf("port %0d completion for stream %0d number %0d, expected %0d %0d", port,
                       record_beats[3][7:0], record_beats[4], f.stream, f.sequence_number));
      end
      if (record_beats[3][11:9] != 3'd0) begin
        fail("completion beat 0 bits 11:9 set");
      end
      if (arrival != f.arrival) begin
        fail($sformatf("port %0d frame %0d arrival %0d, expected %0d", port, f.serial, arrival, f.arrival));
      end
      if (f.reset_cut) begin
        if (!((status == 2) || (f.closed && (status == f.status)))) begin
          fail($sformatf("port %0d frame %0d status %0d after a port reset", port, f.serial, status));
        end
        if ((status == 2) && !f.closed && ((length > f.words_written * 4) || (length % 4 != 0))) begin
          fail($sformatf("port %0d frame %0d length %0d after %0d words", port, f.serial, length,
                         f.words_written));
        end
      end else begin
        if (status != f.status) begin
          fail($sformatf("port %0d frame %0d status %0d, expected %0d", port, f.serial, status, f.status));
        end
        if (length != f.bytes) begin
          fail($sformatf("port %0d frame %0d length %0d, expected %0d", port, f.serial, length, f.bytes));
        end
        if ((status == 0) && (f.bytes_seen != ((f.bytes + 3) / 4) * 4)) begin
          fail($sformatf("port %0d frame %0d completed after %0d of %0d bytes", port, f.serial,
                         f.bytes_seen, f.bytes));
        end
      end
      if (f.data_seen) begin
        if (buffer != f.buffer) begin
          fail($sformatf("port %0d frame %0d buffer %h, data went to %h", port, f.serial, buffer, f.buffer));
        end
      end else if (buffer != 0) begin
        claim_buffer(f.stream, buffer);
      end
      if (f.closed && (status == 0) && (cycle - f.close_cycle > worst_latency)) begin
        worst_latency = cycle - f.close_cycle;
      end
      void'(expected[port].pop_front());
    end else begin
      fail($sformatf("record type %0d", kind));
    end
  endfunction

  // configuration port of the buffer-pointer table
  task automatic table_access(input bit write, input int index, input logic [31:0] data,
                              output logic [31:0] result);
    tick();
    table_request = 1'b1;
    table_write = write;
    table_index = 8'(index);
    table_write_data = data;
    do begin
      tick();
    end while (!table_done);
    result = table_read_data;
    tick();
    table_request = 1'b0;
  endtask

  task automatic write_ring(input int stream, input int base, input int bits, input int slot);
    logic [31:0] unused;
    ring_base[stream] = base;
    ring_bits[stream] = bits;
    ring_next[stream] = slot;
    ring_early[stream] = -1;
    table_access(1'b1, stream, {8'(slot), 4'(bits), 20'(base)}, unused);
  endtask

  // table reads in traffic must always see a whole entry
  bit table_traffic = 1'b0;

  task automatic table_reads_in_traffic();
    logic [31:0] value;
    logic [31:0] unused;
    int stream;
    while (table_traffic) begin
      repeat (int'($urandom_range(20, 200))) tick();
      stream = int'($urandom_range(0, 15));
      table_access(1'b0, stream, 32'h0, value);
      if ((int'(value[19:0]) != ring_base[stream]) || (int'(value[23:20]) != ring_bits[stream])
          || (int'(value[31:24]) >= ring_size(stream))) begin
        fail($sformatf("table read of stream %0d gave %h", stream, value));
      end
      table_access(1'b1, 200, {8'($urandom_range(0, 255)), 24'h0a5a5a}, unused);
      table_access(1'b0, 200, 32'h0, value);
      if (value[23:0] != 24'h0a5a5a) begin
        fail($sformatf("table write then read of entry 200 gave %h", value));
      end
    end
  endtask

  function automatic int outstanding();
    int total = 0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < expected[p].size(); i++) begin
        if (!expected[p][i].cancelled && !(expected[p][i].reset_cut && !expected[p][i].data_seen)) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  task automatic drain(input string phase, input int limit);
    int waited = 0;
    while (((outstanding() != 0) || (record_beats.size() != 0) || hold_pending[0] || hold_pending[1])
           && (waited < limit)) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d frames still outstanding", phase, outstanding()));
    end
    for (int p = 0; p < 2; p++) begin
      expected[p].delete();
    end
    $display("host_tb: %s: %0d records so far, opened %0d/%0d, dropped %0d/%0d, overflows %0d/%0d, cancelled %0d/%0d",
             phase, records_seen, opened_count[0], opened_count[1], dropped_count[0], dropped_count[1],
             overflow_count[0], overflow_count[1], cancelled_count[0], cancelled_count[1]);
  endtask

  task automatic reset_port(input int port, input int cycles);
    int resume = published[port];
    frame_record kept [$];
    reset_epoch[port]++;
    port_reset[port] = 1'b1;

    // an open or close driven in this cycle never reaches the dma
    if (frame_close[port] && (expected[port].size() != 0) && (expected[port][$].close_cycle == cycle)) begin
      expected[port][$].closed = 1'b0;
    end
    stage_write_pointer[port] = 9'd0;
    write_pointer[port] = 0;
    frame_open[port] = 1'b0;
    frame_close[port] = 1'b0;
    stage_write[port] = 1'b0;
    hold_pending[port] = 1'b0;

    // frames that ended good are kept, a held copy is dropped, any other frame may have been cut
    foreach (expected[port][i]) begin
      frame_record f = expected[port][i];
      if (f.cancelled || (f.closed && (f.status == 0) && !(f.hold && !f.released))) begin
        kept.push_back(f);
      end else if (!(f.hold && !f.released)) begin
        f.reset_cut = 1'b1;
        kept.push_back(f);
      end
    end
    expected[port] = kept;

    tick();
    tick();
    if (stage_read_pointer[port] != 9'(resume)) begin
      fail($sformatf("port %0d read pointer %0d in reset, the frame logic stopped at %0d", port,
                     stage_read_pointer[port], resume));
    end
    repeat (cycles) tick();

    // the frame logic resumes where the read pointer showed during the reset
    write_pointer[port] = int'(stage_read_pointer[port]);
    stage_write_pointer[port] = stage_read_pointer[port];
    published[port] = write_pointer[port];
    port_reset[port] = 1'b0;
    reset_settle[port] = 3;
  endtask

  task automatic send_new_frame(input int port, input int stream, input int bytes);
    frame_record f = new_frame(port, stream, bytes);
    send_frame(f, 2);
  endtask

  task automatic reset_port_later(input int port, input int delay, input int cycles);
    repeat (delay) tick();
    reset_port(port, cycles);
  endtask

  longint phase_start;
  int     line_rate_worst_level = 0;
  bit     measure_level = 1'b0;

  int     highest_level = 0;

  always @(posedge clk) begin
    if (measure_level && (int'(queue_level) > line_rate_worst_level)) begin
      line_rate_worst_level = int'(queue_level);
    end
    if (int'(queue_level) > highest_level) begin
      highest_level = int'(queue_level);
    end
    if (rst_n && $isunknown({beat_valid, beat_ready, host_clk, host_valid, cq_push, cq_pop, cq_full, cq_valid,
                             queue_level, bufptr_enable, bufptr_write, table_done, stage_read[0], stage_read[1],
                             stage_read_pointer[0], stage_read_pointer[1], descriptor_full[0],
                             descriptor_full[1]})) begin
      fail("a control output is unknown");
    end
    if (cq_full != (int'(queue_level) == CQ_DEPTH)) begin
      fail($sformatf("queue full %0d at level %0d", cq_full, queue_level));
    end
  end

  task automatic start_up();
    for (int p = 0; p < 2; p++) begin
      port_reset[p] = 1'b0;
      frame_open[p] = 1'b0;
      frame_open_hold[p] = 1'b0;
      frame_open_stream[p] = 8'd0;
      frame_open_sequence[p] = 16'd0;
      frame_open_address[p] = 9'd0;
      frame_open_time[p] = 23'd0;
      frame_close[p] = 1'b0;
      frame_close_status[p] = 2'd0;
      frame_close_bytes[p] = 11'd0;
      stage_write_pointer[p] = 9'd0;
      held_release[p] = 1'b0;
      held_cancel[p] = 1'b0;
      stage_write[p] = 1'b0;
      stage_write_address[p] = 9'd0;
      stage_write_data[p] = 32'd0;
      stage_read_data[p] = 32'd0;
      write_pointer[p] = 0;
      published[p] = 0;
      word_gap[p] = 4;
      decision_delay[p] = 9;
    end
    table_request = 1'b0;
    table_write = 1'b0;
    table_index = 8'd0;
    table_write_data = 32'd0;
    host_ready = 1'b1;
    foreach (sequence_counter[i]) begin
      sequence_counter[i] = 65530;
    end

    repeat (5) tick();
    rst_n = 1'b1;
    repeat (5) tick();

    // rings of 2 to 32 slots, and a shared one whose buffers reach address bit 31
    for (int s = 0; s < 16; s++) begin
      write_ring(s, 16'h100 * s + 3, 1 + s % 5, s % 2);
    end
    write_ring(SHARED_STREAM, 20'hffff8, 4, 14);
  endtask

  // host always ready, with table accesses in the traffic
  task automatic basic_phase();
    $display("host_tb: basic traffic");
    word_gap[0] = 12;
    word_gap[1] = 13;
    table_traffic = 1'b1;
    fork
      table_reads_in_traffic();
    join_none
    fork
      run_port(0, 40, 18, 200, 10, 0, 40);
      run_port(1, 40, 18, 200, 10, 0, 40);
    join
    drain("basic", 20000);
  endtask

  // held copies released or cancelled, host ready at random
  task automatic held_phase();
    $display("host_tb: held copies and random ready");
    ready_mode = 1;
    ready_percent = 60;
    word_gap[0] = 16;
    word_gap[1] = 15;
    fork
      run_port(0, 40, 18, 300, 10, 40, 100);
      run_port(1, 40, 18, 300, 10, 40, 100);
    join
    drain("held", 60000);
  endtask

  // long backpressure fills the staging buffers and descriptor queues
  task automatic backpressure_phase();
    $display("host_tb: backpressure");
    ready_mode = 2;
    ready_low = 1500;
    ready_high = 60;
    word_gap[0] = 2;
    word_gap[1] = 3;
    fork
      run_port(0, 60, 18, 120, 5, 10, 5);
      run_port(1, 30, 200, 600, 5, 10, 5);
    join
    ready_mode = 0;
    drain("backpressure", 60000);
    table_traffic = 1'b0;
    if ((dropped_count[0] == 0) || (overflow_count[1] == 0)) begin
      fail("backpressure filled neither the descriptor queue nor the staging buffer");
    end
  endtask

  // failed short frames with the host stalled fill the completion queue
  task automatic queue_full_phase();
    $display("host_tb: completion queue full");
    ready_mode = 2;
    ready_low = 2000;
    ready_high = 30;
    ready_phase = 0;
    word_gap[0] = 6;
    word_gap[1] = 6;
    highest_level = 0;
    fork
      run_port(0, 30, 18, 30, 100, 0, 10);
      run_port(1, 30, 18, 30, 100, 0, 10);
    join
    ready_mode = 0;
    drain("completion queue full", 20000);
    if (highest_level != CQ_DEPTH) begin
      fail($sformatf("completion queue reached %0d of %0d entries", highest_level, CQ_DEPTH));
    end
  endtask

  // port reset with a record half sent, then with a frame half written
  task automatic reset_phase();
    $display("host_tb: port reset");
    word_gap[0] = 3;
    word_gap[1] = 3;
    ready_mode = 0;
    send_new_frame(0, 2, 200);
    send_new_frame(0, 3, 160);
    wait (outstanding() == 0);
    ready_mode = 2;
    ready_low = 400;
    ready_high = 6;
    ready_phase = 0;
    fork
      send_new_frame(0, 4, 400);
      reset_port_later(0, 120, 20);
    join
    repeat (50) tick();
    ready_mode = 0;
    fork
      run_port(0, 6, 18, 100, 0, 0, 20);
      run_port(1, 6, 18, 100, 0, 0, 20);
    join
    drain("port reset", 20000);
    if (padded_beats == 0) begin
      fail("the port reset left no padded record");
    end

    fork
      send_new_frame(1, 9, 600);
      reset_port_later(1, 300, 10);
    join
    run_port(1, 4, 18, 100, 0, 0, 20);
    drain("port reset in a frame", 20000);
  endtask

  // a held copy released or cancelled in the cycle its frame is opened
  task automatic send_resolved_at_open(input int port, input bit cancel);
    frame_record f = new_frame(port, port * 8 + 2, 100);
    f.hold = 1'b1;
    f.resolve_at_open = 1'b1;
    f.cancel_planned = cancel;
    hold_pending[port] = 1'b1;
    send_frame(f, 2);
  endtask

  task automatic held_at_open_port(input int port);
    send_resolved_at_open(port, 1'b0);
    send_new_frame(port, port * 8 + 3, 80);
    send_resolved_at_open(port, 1'b1);
    send_new_frame(port, port * 8 + 3, 64);
  endtask

  task automatic held_at_open_phase();
    $display("host_tb: held copies resolved at their open");
    ready_mode = 0;
    word_gap[0] = 5;
    word_gap[1] = 6;
    fork
      held_at_open_port(0);
      held_at_open_port(1);
    join
    drain("held at open", 20000);
  endtask

  // A port reset keeps every frame that ended good and is not held. With the host stalled, two
  // good frames, a held copy, a failed frame and a frame still arriving wait on port A, and only
  // the two good frames and the frame after the reset may be delivered. On port B the reset comes
  // between a long frame's close and its completion.
  task automatic reset_keeps_phase();
    frame_record held;
    frame_record failed;
    int cut_before;
    $display("host_tb: port reset after good ends");
    word_gap[0] = 3;
    word_gap[1] = 2;
    ready_mode = 2;
    ready_low = 1 << 30;
    ready_high = 1;
    ready_phase = 0;
    cut_before = status_seen[2];
    send_new_frame(0, 2, 200);
    send_new_frame(0, 3, 120);
    held = new_frame(0, 4, 100);
    held.hold = 1'b1;
    held.resolve_delay = 2000;
    hold_pending[0] = 1'b1;
    send_frame(held, 2);
    failed = new_frame(0, 5, 80);
    failed.status = 1;
    send_frame(failed, 2);
    fork
      send_new_frame(0, 6, 600);
      reset_port_later(0, 150, 100);
    join
    send_new_frame(0, 2, 90);
    ready_mode = 0;
    drain("reset after good ends", 20000);

    send_new_frame(1, 9, 1000);
    reset_port(1, 20);
    send_new_frame(1, 9, 70);
    drain("reset before a completion", 20000);
    if (status_seen[2] != cut_before) begin
      fail($sformatf("%0d frames cut by a reset that came after their end", status_seen[2] - cut_before));
    end
  endtask

  // both ports at line rate with minimum frames
  task automatic line_rate_phase();
    $display("host_tb: line rate");
    ready_mode = 0;
    measure_level = 1'b1;
    worst_latency = 0;
    phase_start = cycle;
    beats_taken = 0;
    for (int p = 0; p < 2; p++) begin
      dropped_count[p] = 0;
      overflow_count[p] = 0;
    end
    fork
      run_line_rate(0, 40);
      run_line_rate(1, 40);
    join
    drain("line rate", 5000);
    measure_level = 1'b0;
    if ((dropped_count[0] + dropped_count[1] + overflow_count[0] + overflow_count[1]) != 0) begin
      fail("frames lost at line rate");
    end
    if (worst_latency > 790) begin
      fail($sformatf("completion %0d cycles after the close at line rate", worst_latency));
    end
    $display("host_tb: line rate: %0d beats in %0d cycles, worst close to completion %0d cycles, queue level %0d",
             beats_taken, cycle - phase_start, worst_latency, line_rate_worst_level);
  endtask

  // every reservation advanced its ring
  task automatic ring_check();
    logic [31:0] value;
    for (int s = 0; s < 16; s++) begin
      table_access(1'b0, s, 32'h0, value);
      if ((int'(value[31:24]) != ring_next[s]) || (ring_early[s] >= 0)) begin
        fail($sformatf("stream %0d next slot %0d, expected %0d", s, value[31:24], ring_next[s]));
      end
    end
  endtask

  // rst_n between two edges while a table write is at the macro inputs, after all traffic
  task automatic chip_reset_phase();
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    $display("host_tb: rst_n during a table write");
    old_entry = bufptr_memory[200];
    new_entry = {8'd3, 4'd2, 20'h5a5a5};
    tick();
    table_request = 1'b1;
    table_write = 1'b1;
    table_index = 8'd200;
    table_write_data = new_entry;
    do begin
      tick();
    end while (!(bufptr_enable && bufptr_write));
    #2;
    rst_n = 1'b0;
    table_request = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (4) tick();
    if ((bufptr_memory[200] !== old_entry) && (bufptr_memory[200] !== new_entry)) begin
      fail($sformatf("entry 200 is %h after the reset, neither old nor new", bufptr_memory[200]));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    plant = $test$plusargs("plant");
    void'($urandom(seed));

    start_up();
    basic_phase();
    held_phase();
    held_at_open_phase();
    backpressure_phase();
    queue_full_phase();
    reset_phase();
    reset_keeps_phase();
    line_rate_phase();
    ring_check();
    held_buffer_phase();
    completion_settings_phase();
    chip_reset_phase();

    $display("host_tb: %0d records, %0d data, %0d completions, %0d reservations, %0d padded beats",
             records_seen, data_records, completions_seen, reservations, padded_beats);
    $display("host_tb: completions with status 0 to 3: %0d %0d %0d %0d", status_seen[0], status_seen[1],
             status_seen[2], status_seen[3]);
    for (int i = 0; i < 4; i++) begin
      if (status_seen[i] == 0) begin
        fail($sformatf("no completion with status %0d", i));
      end
    end
    if (errors == 0) begin
      $display("host_tb: PASS");
      $finish;
    end else begin
      $display("host_tb: FAIL, %0d errors", errors);
      $fatal(1, "host_tb failed");
    end
  end

  // watchdog
  initial begin
    #(PERIOD * 2000000);
    $display("host_tb: FAIL, timeout");
    $fatal(1, "host_tb timeout");
  end

  // the frame whose data went to a buffer and whose completion has not come yet
  function automatic frame_record buffer_holder(input longint address);
    for (int p = 0; p < 2; p++) begin
      foreach (expected[p][i]) begin
        if (!expected[p][i].cancelled && (expected[p][i].buffer == address)) begin
          return expected[p][i];
        end
      end
    end
    return null;
  endfunction

  // a long frame on network A holds slot 0 of its ring while network B sends the
  // next numbers of the same stream, one more than the ring has slots
  task automatic held_buffer_ring(input int stream, input int bits);
    int size = 1 << bits;
    frame_record first;
    frame_record later [$];
    logic [31:0] value;
    write_ring(stream, 20'h04000, bits, 0);
    first = new_frame(0, stream, 1000);
    for (int i = 0; i < size; i++) begin
      later.push_back(new_frame(1, stream, 64));
    end
    fork
      send_frame(first, 2);
      begin
        repeat (352) tick();
        foreach (later[i]) begin
          send_frame(later[i], 2);
        end
      end
    join
    drain($sformatf("buffer held by the other channel, %0d slots", size), 20000);

    if (first.buffer != 32'h0200_0000) begin
      fail($sformatf("%0d slots: port 0 frame in buffer %h, expected 02000000", size, first.buffer));
    end
    foreach (later[i]) begin
      longint want = 32'h0200_0000 + 32'h800 * ((i == size - 1) ? 1 : i + 1);
      if (later[i].buffer != want) begin
        fail($sformatf("%0d slots: port 1 frame %0d in buffer %h, expected %h", size, i, later[i].buffer, want));
      end
    end
    table_access(1'b0, stream, 32'h0, value);
    if (int'(value[31:24]) != 2 % size) begin
      fail($sformatf("%0d slots: next slot %0d after the held buffer, expected %0d", size, value[31:24], 2 % size));
    end
  endtask

  task automatic held_buffer_phase();
    $display("host_tb: buffer held by the other channel");
    ready_mode = 0;
    word_gap[0] = 37;
    word_gap[1] = 37;
    held_buffer_ring(40, 1);
    held_buffer_ring(41, 2);
  endtask

  // completion ring settings written by software while completions go out
  logic [31:0] completion_base_before;
  logic [3:0]  completion_size_before;
  bit          settings_pending = 1'b0;
  int          records_before = 0;

  function automatic bit completion_place_matches(input logic [31:0] base, input logic [3:0] size,
                                                  input longint address, input int index_beat);
    int index = completion_index % (1 << size);
    logic [31:0] place = {base[31:4], 4'h0} + 32'(16 * index);
    return (address == longint'(place)) && (index_beat == index);
  endfunction

  // a record may keep the settings from before a write until one record has taken the new ones
  function automatic void check_completion_place(input longint address, input int index_beat);
    if (completion_place_matches(completion_base, completion_size, address, index_beat)) begin
      settings_pending = 1'b0;
    end else if (settings_pending
                 && completion_place_matches(completion_base_before, completion_size_before, address, index_beat)) begin
      records_before++;
    end else begin
      fail($sformatf("completion %0d at %h with index %0d, settings %h and %0d", completion_index, address,
                     index_beat, completion_base, completion_size));
    end
  endfunction

  task automatic write_completion_settings(input logic [31:0] base, input logic [3:0] size);
    if (settings_pending) begin
      fail($sformatf("settings %h and %0d never taken by a record", completion_base, completion_size));
    end
    completion_base_before = completion_base;
    completion_size_before = completion_size;
    completion_base = base;
    completion_size = size;
    settings_pending = 1'b1;
  endtask

  // short failed frames, which give a completion and no data
  task automatic send_failed_frame();
    frame_record f = new_frame(0, 1, 24);
    f.status = 1;
    send_frame(f, 2);
  endtask

  task automatic wait_completions(input int count);
    int waited = 0;
    while ((completions_seen < count) && (waited < 2000)) begin
      tick();
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%0d of %0d completions after a failed frame", completions_seen, count));
    end
  endtask

  // each write lands a number of cycles after a close, from before the completion record to
  // after it, and the completion after that must take the new settings
  task automatic settings_step(input int delay, input logic [31:0] base, input logic [3:0] size);
    int seen = completions_seen;
    send_failed_frame();
    repeat (delay) tick();
    write_completion_settings(base, size);
    wait_completions(seen + 1);
    send_failed_frame();
    wait_completions(seen + 2);
  endtask

  task automatic completion_settings_phase();
    $display("host_tb: completion settings written as completions go out");
    ready_mode = 0;
    word_gap[0] = 4;
    settings_step(0, 32'h8bf1_31f0, 4'd4);
    for (int delay = 0; delay < 48; delay++) begin
      settings_step(delay, (delay % 2 == 0) ? 32'h944a_11e0 : 32'h8bf1_31f0, 4'd4);
    end
    for (int delay = 0; delay < 48; delay++) begin
      settings_step(delay, 32'h1111_0000, (delay % 2 == 0) ? 4'd5 : 4'd3);
    end
    settings_step(48, COMPLETION_BASE, 4'(COMPLETION_SIZE));
    drain("completion settings", 20000);
    if (settings_pending) begin
      fail("the last completion settings were never taken");
    end
    $display("host_tb: completion settings: %0d records took the settings from before a write", records_before);
  endtask

endmodule

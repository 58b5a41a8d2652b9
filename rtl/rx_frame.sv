module rx_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [36:0] fifo_data,
  output logic        fifo_ready,
  input  logic [15:0] tag_ethertype,
  input  logic [7:0]  stream_high,
  input  logic [22:0] time_now,
  output logic        classify_valid,
  output logic [7:0]  classify_stream,
  output logic [22:0] classify_time,
  input  logic        classify_done,
  input  logic        classify_scheduled,
  input  logic        classify_in_window,
  input  logic [10:0] classify_length,
  output logic        lookup_valid,
  output logic [7:0]  lookup_stream,
  output logic [15:0] lookup_sequence,
  input  logic        decision_valid,
  input  logic [1:0]  decision,
  output logic        end_valid,
  output logic        end_good,
  input  logic        held_release,
  input  logic        held_cancel,
  output logic        stage_write,
  output logic [8:0]  stage_write_address,
  output logic [31:0] stage_write_data,
  output logic [8:0]  stage_write_pointer,
  input  logic [8:0]  stage_read_pointer,
  input  logic        descriptor_full,
  output logic        frame_open,
  output logic        frame_open_hold,
  output logic [7:0]  frame_open_stream,
  output logic [15:0] frame_open_sequence,
  output logic [8:0]  frame_open_address,
  output logic [22:0] frame_open_time,
  output logic        frame_close,
  output logic [1:0]  frame_close_status,
  output logic [10:0] frame_close_bytes,
  output logic        count_valid,
  output logic [7:0]  count_stream,
  output logic [1:0]  count_field,
  output logic        untagged,
  output logic        overflow,
  output logic        latency_valid,
  output logic [3:0]  latency
);

  localparam logic [1:0] ACCEPT    = 2'd1;
  localparam logic [1:0] HOLD      = 2'd2;
  localparam logic [1:0] DUPLICATE = 2'd0;
  localparam logic [1:0] LATE      = 2'd3;

  localparam logic [1:0] FIELD_GOOD    = 2'd0;
  localparam logic [1:0] FIELD_DROPPED = 2'd1;
  localparam logic [1:0] FIELD_ERROR   = 2'd2;

  localparam logic [1:0] STATUS_GOOD     = 2'd0;
  localparam logic [1:0] STATUS_FAILED   = 2'd1;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd3;

  localparam logic [10:0] MAX_BYTES = 11'd1522;
  localparam logic [8:0]  TIMEOUT   = 9'd511;

  // word at the fifo output
  logic [31:0] word_data;
  logic [1:0]  word_bytes;
  logic        word_first;
  logic        word_last;
  logic        word_error;

  // frame context
  logic        active;
  logic        receiving;
  logic [2:0]  index;
  logic [10:0] bytes;
  logic [8:0]  frame_start;
  logic [22:0] arrival;
  logic [7:0]  stream;
  logic [15:0] sequence_number;
  logic        tag_ok;
  logic        tag_valid;
  logic        class_pending;
  logic        class_done;
  logic        class_ok;
  logic [10:0] expected;
  logic        lookup_pending;
  logic [3:0]  latency_count;
  logic [1:0]  outcome;
  logic        writing;
  logic        overflowed;
  logic        opened;
  logic        cancelled;
  logic        ended;
  logic        end_error;
  logic        crc_wait;
  logic        crc_good;
  logic        counted;
  logic [8:0]  idle_count;
  logic [8:0]  write_address;
  logic        resumed;

  // A held copy that ended good and still waits for release or cancel, and its count on the way
  // to the counters. These registers take the core reset, because the redundancy unit, the DMA
  // and the history act on a release or cancel in the cycle it comes, also where that is the
  // first cycle of this port's reset, and the count follows one to three cycles later.
  // held_closed is set once the copy's close and end have been out for a cycle: only then have
  // the DMA channel and the redundancy unit taken its end, which the port's reset clears from
  // those outputs where it asserts at the edge that registers them.
  logic        held_waiting;
  logic        held_closed;
  logic [7:0]  held_stream;
  logic        held_event;
  logic [1:0]  held_event_field;

  // next state
  logic        active_next;
  logic        receiving_next;
  logic [2:0]  index_next;
  logic [10:0] bytes_next;
  logic        tag_ok_next;
  logic        tag_valid_next;
  logic        class_pending_next;
  logic        class_done_next;
  logic        class_ok_next;
  logic        lookup_pending_next;
  logic [3:0]  latency_count_next;
  logic [1:0]  outcome_next;
  logic        writing_next;
  logic        overflowed_next;
  logic        opened_next;
  logic        cancelled_next;
  logic        ended_next;
  logic        end_error_next;
  logic        crc_wait_next;
  logic        crc_good_next;
  logic        counted_next;
  logic [8:0]  idle_count_next;
  logic [8:0]  write_address_next;
  logic        held_waiting_next;
  logic        held_closed_next;
  logic        held_event_next;
  logic [1:0]  held_event_field_next;
  logic        frame_count_valid;
  logic        held_count_valid;
  logic        held_count_valid_next;

  logic        classify_valid_next;
  logic        lookup_valid_next;
  logic        end_valid_next;
  logic        end_good_next;
  logic        frame_open_next;
  logic        frame_open_hold_next;
  logic        frame_close_next;
  logic [1:0]  frame_close_status_next;
  logic        count_valid_next;
  logic [7:0]  count_stream_next;
  logic [1:0]  count_field_next;
  logic        untagged_next;
  logic        overflow_next;
  logic        latency_valid_next;
  logic [3:0]  latency_next;
  logic        stage_write_next;

  // events of this cycle
  logic        start;
  logic        take;
  logic        abort;
  logic        timeout;
  logic        frame_end;
  logic        word3;
  logic        word4;
  logic        tag_match;
  logic        tag_valid_now;
  logic        class_event;
  logic        class_known;
  logic        class_pass;
  logic        decision_event;
  logic        held_now;
  logic        held_taken;
  logic        crc_result_valid;
  logic        crc_result_good;
  logic        write_request;
  logic        space;
  logic        write_word;
  logic        overflow_word;
  logic        drop;
  logic        finish;
  logic        good;
  logic        event_valid;
  logic [1:0]  event_field;
  logic        held_start;

  // clock gates
  logic        open_clk;
  logic        stream_clk;
  logic        sequence_load;
  logic        sequence_clk;
  logic        expected_clk;
  logic        bytes_load;
  logic        bytes_clk;
  logic        held_stream_clk;
  logic        stage_address_load;
  logic        stage_address_clk;

  assign word_data  = fifo_data[31:0];
  assign word_bytes = fifo_data[33:32];
  assign word_first = fifo_data[34];
  assign word_last  = fifo_data[35];
  assign word_error = fifo_data[36];

  // every word is taken in the cycle it is offered
  assign fifo_ready = 1'b1;

  assign start     = fifo_valid & word_first & ~active;
  assign take      = fifo_valid & ~word_first & receiving;
  assign abort     = fifo_valid & word_first & receiving;
  assign timeout   = receiving & ~fifo_valid & (idle_count == TIMEOUT);
  assign frame_end = (take & word_last) | abort | timeout;

  // tag in word 3, sequence number in word 4, both big endian
  assign word3         = take & (index == 3'd3);
  assign word4         = take & (index == 3'd4);
  assign tag_match     = ~word_last
                       & ({word_data[7:0], word_data[15:8]} == tag_ethertype)
                       & (word_data[23:16] == stream_high);
  assign tag_valid_now = tag_valid | (word4 & tag_ok & (word_bytes != 2'd0));

  assign class_event = classify_done & class_pending;
  assign class_known = class_done | class_event;
  assign class_pass  = class_done ? class_ok : (classify_scheduled & classify_in_window);

  assign decision_event = decision_valid & lookup_pending;

  // staging buffer keeps one word free, so a full ring never looks empty
  assign write_request = (start & ~word_last) | (take & writing);
  assign space         = (write_address + 9'd1) != stage_read_pointer;

  crc32_word u_crc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (fifo_valid),
    .word_data    (word_data),
    .word_bytes   (word_bytes),
    .word_first   (word_first),
    .word_last    (word_last),
    .result_valid (crc_result_valid),
    .result_good  (crc_result_good)
  );

  always_comb begin
    active_next           = active;
    receiving_next        = receiving;
    index_next            = index;
    bytes_next            = bytes;
    tag_ok_next           = tag_ok;
    tag_valid_next        = tag_valid;
    class_pending_next    = class_pending;
    class_done_next       = class_done;
    class_ok_next         = class_ok;
    lookup_pending_next   = lookup_pending;
    latency_count_next    = latency_count;
    outcome_next          = outcome;
    writing_next          = writing;
    overflowed_next       = overflowed;
    opened_next           = opened;
    cancelled_next        = cancelled;
    ended_next            = ended;
    end_error_next        = end_error;
    crc_wait_next         = crc_wait;
    crc_good_next         = crc_good;
    counted_next          = counted;
    idle_count_next       = idle_count;
    write_address_next    = write_address;
    held_waiting_next     = held_waiting;
    held_event_next       = held_event;
    held_event_field_next = held_event_field;

    classify_valid_next     = 1'b0;
    lookup_valid_next       = 1'b0;
    end_valid_next          = 1'b0;
    end_good_next           = 1'b0;
    frame_open_next         = 1'b0;
    frame_open_hold_next    = frame_open_hold;
    frame_close_next        = 1'b0;
    frame_close_status_next = frame_close_status;
    count_valid_next        = 1'b0;
    held_count_valid_next   = 1'b0;
    count_stream_next       = count_stream;
    count_field_next        = count_field;
    untagged_next           = 1'b0;
    overflow_next           = 1'b0;
    latency_valid_next      = 1'b0;
    latency_next            = latency;
    stage_write_next        = 1'b0;

    drop        = 1'b0;
    finish      = 1'b0;
    good        = 1'b0;
    held_now    = 1'b0;
    held_taken  = 1'b0;
    held_start  = 1'b0;
    event_valid = 1'b0;
    event_field = FIELD_GOOD;

    // new frame
    if (start) begin
      active_next         = ~word_last;
      receiving_next      = ~word_last;
      index_next          = 3'd1;
      bytes_next          = 11'd0;
      tag_ok_next         = 1'b0;
      tag_valid_next      = 1'b0;
      class_pending_next  = 1'b0;
      class_done_next     = 1'b0;
      class_ok_next       = 1'b0;
      lookup_pending_next = 1'b0;
      writing_next        = 1'b1;
      overflowed_next     = 1'b0;
      opened_next         = 1'b0;
      cancelled_next      = 1'b0;
      ended_next          = 1'b0;
      end_error_next      = 1'b0;
      crc_wait_next       = 1'b0;
      counted_next        = 1'b0;
      untagged_next       = word_last;
    end

    if (take && index != 3'd5) begin
      index_next = index + 3'd1;
    end

    if (start || take) begin
      idle_count_next = 9'd0;
    end else if (receiving) begin
      idle_count_next = idle_count + 9'd1;
    end

    // parse
    if (word3 && tag_match) begin
      tag_ok_next         = 1'b1;
      classify_valid_next = 1'b1;
      class_pending_next  = 1'b1;
    end

    if (word4 && tag_valid_now) begin
      tag_valid_next = 1'b1;
      if (class_known && class_pass) begin
        lookup_valid_next   = 1'b1;
        lookup_pending_next = 1'b1;
        latency_count_next  = 4'd1;
      end
    end

    if (active && !tag_valid_now && ((word3 && !tag_match) || frame_end)) begin
      untagged_next      = 1'b1;
      drop               = 1'b1;
      active_next        = 1'b0;
      receiving_next     = 1'b0;
      class_pending_next = 1'b0;
    end

    // end of a tagged frame
    if (crc_result_valid && crc_wait) begin
      crc_wait_next = 1'b0;
      crc_good_next = crc_result_good;
    end

    if (frame_end && tag_valid_now) begin
      receiving_next = 1'b0;
      ended_next     = 1'b1;
      end_error_next = abort | timeout | word_error;
      crc_wait_next  = take & word_last;
    end

    // schedule result
    if (class_event) begin
      class_pending_next = 1'b0;
      class_done_next    = 1'b1;
      class_ok_next      = classify_scheduled & classify_in_window;
      if (!class_pass) begin
        drop = 1'b1;
      end
    end

    if (active && tag_valid_now && !(class_known && class_pass) && !counted) begin
      event_valid    = 1'b1;
      event_field    = FIELD_ERROR;
      counted_next   = 1'b1;
      drop           = 1'b1;
      active_next    = 1'b0;
      receiving_next = 1'b0;
    end

    // redundancy decision
    if (lookup_pending && latency_count != 4'd15) begin
      latency_count_next = latency_count + 4'd1;
    end

    if (decision_event) begin
      lookup_pending_next = 1'b0;
      outcome_next        = decision;
      latency_valid_next  = 1'b1;
      latency_next        = (latency_count == 4'd15) ? 4'd15 : latency_count + 4'd1;
      if (decision == DUPLICATE || decision == LATE) begin
        event_valid    = 1'b1;
        event_field    = FIELD_DROPPED;
        counted_next   = 1'b1;
        drop           = 1'b1;
        active_next    = 1'b0;
        receiving_next = 1'b0;
      end else if (overflowed || (write_request && !space) || descriptor_full) begin
        end_valid_next = 1'b1;
        overflow_next  = 1'b1;
        event_valid    = 1'b1;
        event_field    = FIELD_ERROR;
        counted_next   = 1'b1;
        drop           = 1'b1;
        active_next    = 1'b0;
        receiving_next = 1'b0;
      end else begin
        frame_open_next      = 1'b1;
        frame_open_hold_next = decision == HOLD;
        opened_next          = 1'b1;
      end
    end

    // release or cancel of a held copy still arriving
    held_now = active && opened && outcome == HOLD && !cancelled && !held_waiting;

    if (held_now && held_release) begin
      outcome_next = ACCEPT;
    end else if (held_now && held_cancel) begin
      cancelled_next = 1'b1;
      if (!counted_next) begin
        event_valid  = 1'b1;
        event_field  = FIELD_DROPPED;
        counted_next = 1'b1;
      end
    end

    // close, one cycle after the open at the earliest
    finish = active && opened && !frame_open && (overflowed || (ended && !crc_wait));
    good   = !overflowed && crc_good && !end_error && bytes <= MAX_BYTES
           && (expected == 11'd0 || bytes == expected);

    if (finish) begin
      frame_close_next        = 1'b1;
      frame_close_status_next = overflowed ? STATUS_OVERFLOW : (good ? STATUS_GOOD : STATUS_FAILED);
      end_valid_next          = 1'b1;
      end_good_next           = good;
      overflow_next           = overflowed;
      active_next             = 1'b0;
      receiving_next          = 1'b0;
      if (!counted_next) begin
        counted_next = 1'b1;
        if (outcome_next == HOLD && good) begin
          held_start = 1'b1;
        end else begin
          event_valid = 1'b1;
          event_field = good ? FIELD_GOOD : FIELD_ERROR;
        end
      end
    end

    // Held copy that ended good, counted at its release or cancel. In the first cycle of the
    // port's reset a pulse counts only where the copy's end was taken before the reset, and the
    // reset drops a held copy whose pulse has not come by then.
    held_taken = held_waiting && (rst_n || held_closed);

    if (held_taken && held_release) begin
      held_waiting_next     = 1'b0;
      held_event_next       = 1'b1;
      held_event_field_next = FIELD_GOOD;
    end else if (held_taken && held_cancel) begin
      held_waiting_next     = 1'b0;
      held_event_next       = 1'b1;
      held_event_field_next = FIELD_DROPPED;
    end else if (!rst_n) begin
      held_waiting_next     = 1'b0;
    end

    if (held_start) begin
      held_waiting_next = 1'b1;
    end

    held_closed_next = held_waiting_next && !held_start;

    // one counter event a cycle, the held copy's waits
    if (event_valid) begin
      count_valid_next  = 1'b1;
      count_stream_next = stream;
      count_field_next  = event_field;
    end else if (held_event) begin
      held_count_valid_next = 1'b1;
      count_stream_next = held_stream;
      count_field_next  = held_event_field;
      held_event_next   = 1'b0;
    end

    // staging buffer write, or rewind of a dropped frame
    write_word    = write_request & ~drop & space;
    overflow_word = write_request & ~drop & ~space;

    if (drop) begin
      writing_next = 1'b0;
    end

    if (overflow_word) begin
      overflowed_next = 1'b1;
      writing_next    = 1'b0;
    end

    if (!start && (drop || (overflow_word && !opened))) begin
      write_address_next = frame_start;
    end else if (write_word) begin
      write_address_next = write_address + 9'd1;
      bytes_next         = bytes_next + {9'd0, word_bytes} + 11'd1;
    end

    // The dma keeps the frames that ended good before a port reset, so writing resumes after
    // them, where stage_read_pointer points in the first cycle out of reset.
    if (!resumed) begin
      write_address_next = stage_read_pointer;
    end

    stage_write_next = write_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      receiving        <= 1'b0;
      index            <= 3'd0;
      tag_ok           <= 1'b0;
      tag_valid        <= 1'b0;
      class_pending    <= 1'b0;
      class_done       <= 1'b0;
      class_ok         <= 1'b0;
      lookup_pending   <= 1'b0;
      latency_count    <= 4'd0;
      outcome          <= ACCEPT;
      writing          <= 1'b0;
      overflowed       <= 1'b0;
      opened           <= 1'b0;
      cancelled        <= 1'b0;
      ended            <= 1'b0;
      end_error        <= 1'b0;
      crc_wait         <= 1'b0;
      crc_good         <= 1'b0;
      counted          <= 1'b0;
      idle_count       <= 9'd0;
      write_address    <= 9'd0;
      resumed          <= 1'b0;
    end else begin
      active           <= active_next;
      receiving        <= receiving_next;
      index            <= index_next;
      tag_ok           <= tag_ok_next;
      tag_valid        <= tag_valid_next;
      class_pending    <= class_pending_next;
      class_done       <= class_done_next;
      class_ok         <= class_ok_next;
      lookup_pending   <= lookup_pending_next;
      latency_count    <= latency_count_next;
      outcome          <= outcome_next;
      writing          <= writing_next;
      overflowed       <= overflowed_next;
      opened           <= opened_next;
      cancelled        <= cancelled_next;
      ended            <= ended_next;
      end_error        <= end_error_next;
      crc_wait         <= crc_wait_next;
      crc_good         <= crc_good_next;
      counted          <= counted_next;
      idle_count       <= idle_count_next;
      write_address    <= write_address_next;
      resumed          <= 1'b1;
    end
  end

  // the held copy's count, on the core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_waiting     <= 1'b0;
      held_closed      <= 1'b0;
      held_event       <= 1'b0;
      held_event_field <= FIELD_GOOD;
      held_count_valid <= 1'b0;
      count_stream     <= 8'd0;
      count_field      <= FIELD_GOOD;
    end else begin
      held_waiting     <= held_waiting_next;
      held_closed      <= held_closed_next;
      held_event       <= held_event_next;
      held_event_field <= held_event_field_next;
      held_count_valid <= held_count_valid_next;
      count_stream     <= count_stream_next;
      count_field      <= count_field_next;
    end
  end

  // A frame's own count is cut by the port's reset like the frame, and the held copy's is not. The
  // held copy's count goes out only in a cycle without one of the frame's own.
  assign count_valid = frame_count_valid | held_count_valid;

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid        <= 1'b0;
      end_valid           <= 1'b0;
      end_good            <= 1'b0;
      frame_open          <= 1'b0;
      frame_open_hold     <= 1'b0;
      frame_close         <= 1'b0;
      frame_close_status  <= STATUS_GOOD;
      frame_count_valid   <= 1'b0;
      untagged            <= 1'b0;
      overflow            <= 1'b0;
      latency_valid       <= 1'b0;
      latency             <= 4'd0;
    end else begin
      lookup_valid        <= lookup_valid_next;
      end_valid           <= end_valid_next;
      end_good            <= end_good_next;
      frame_open          <= frame_open_next;
      frame_open_hold     <= frame_open_hold_next;
      frame_close         <= frame_close_next;
      frame_close_status  <= frame_close_status_next;
      frame_count_valid   <= count_valid_next;
      untagged            <= untagged_next;
      overflow            <= overflow_next;
      latency_valid       <= latency_valid_next;
      latency             <= latency_next;
    end
  end

  // staging write and classifier request, on the memory reset
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      classify_valid      <= 1'b0;
      stage_write         <= 1'b0;
      stage_write_data    <= 32'd0;
    end else begin
      classify_valid      <= classify_valid_next;
      stage_write         <= stage_write_next;
      stage_write_data    <= word_data;
    end
  end

  // frame start, header fields and lengths
  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 9'd0;
      arrival     <= 23'd0;
    end else begin
      frame_start <= write_address;
      arrival     <= time_now;
    end
  end

  // The tag compare is too deep for a gate enable, so the gate opens on every
  // word 3 and the compare stays on the load.
  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (word3),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      stream <= 8'd0;
    end else if (tag_match) begin
      stream <= word_data[31:24];
    end
  end

  assign sequence_load = word4 & tag_valid_now;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 16'd0;
    end else begin
      sequence_number <= {word_data[7:0], word_data[15:8]};
    end
  end

  clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (class_event),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 11'd0;
    end else begin
      expected <= classify_length;
    end
  end

  // Whether a word is written depends on the drop and the free space, which
  // are too deep for a gate enable. The gate opens on every word taken while
  // writing and bytes_next still holds the count when the word is not written.
  assign bytes_load = start | (take & writing);

  clock_gate u_bytes_gate (
    .clk         (clk),
    .enable      (bytes_load),
    .test_enable (scan_en),
    .gated_clk   (bytes_clk)
  );

  always_ff @(posedge bytes_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes <= 11'd0;
    end else begin
      bytes <= bytes_next;
    end
  end

  // held copy stream, gated on the close since held_start needs the status
  clock_gate u_held_stream_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (held_stream_clk)
  );

  always_ff @(posedge held_stream_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_stream <= 8'd0;
    end else if (held_start) begin
      held_stream <= stream;
    end
  end

  // The write address trails write_address by a cycle, so it also tells the
  // dma how far it may read, one cycle after each write. Its gate opens only
  // when the two differ, which covers writes and rewinds alike.
  assign stage_address_load = write_address != stage_write_address;

  clock_gate u_stage_address_gate (
    .clk         (clk),
    .enable      (stage_address_load),
    .test_enable (scan_en),
    .gated_clk   (stage_address_clk)
  );

  always_ff @(posedge stage_address_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      stage_write_address <= 9'd0;
    end else begin
      stage_write_address <= write_address;
    end
  end

  assign stage_write_pointer = stage_write_address;

  assign classify_stream     = stream;
  assign classify_time       = arrival;
  assign lookup_stream       = stream;
  assign lookup_sequence     = sequence_number;
  assign frame_open_stream   = stream;
  assign frame_open_sequence = sequence_number;
  assign frame_open_address  = frame_start;
  assign frame_open_time     = arrival;
  assign frame_close_bytes   = bytes;

  // decision registered no later than cycle 11 after word 4 leaves the fifo
  assert property (@(posedge clk) disable iff (!rst_n) lookup_pending |-> latency_count <= 4'd10);

  // word 4 of a tagged frame comes at least six reference cycles after word 3,
  // and the schedule result three core cycles after it
  assert property (@(posedge clk) disable iff (!rst_n) word4 && tag_valid_now |-> class_known);

  // a frame's own count and a held copy's never go out in the same cycle
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) !(frame_count_valid && held_count_valid));

  // a frame is resolved long before the next preamble is through
  assert property (@(posedge clk) disable iff (!rst_n) fifo_valid && word_first |-> !active || receiving);

endmodule

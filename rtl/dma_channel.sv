module dma_channel #(
  parameter int   COMPLETION_BITS = 93,
  parameter logic PORT = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       memory_rst_n,
  input  logic                       scan_en,
  input  logic                       port_reset,
  input  logic                       frame_open,
  input  logic                       frame_open_hold,
  input  logic [7:0]                 frame_open_stream,
  input  logic [15:0]                frame_open_sequence,
  input  logic [8:0]                 frame_open_address,
  input  logic [22:0]                frame_open_time,
  input  logic                       frame_close,
  input  logic [1:0]                 frame_close_status,
  input  logic [10:0]                frame_close_bytes,
  input  logic [8:0]                 stage_write_pointer,
  output logic [8:0]                 stage_read_pointer,
  output logic                       descriptor_full,
  output logic                       descriptor_empty,
  input  logic                       held_release,
  input  logic                       held_cancel,
  output logic                       stage_read,
  output logic [8:0]                 stage_read_address,
  input  logic [31:0]                stage_read_data,
  output logic                       reserve_request,
  output logic [7:0]                 reserve_stream,
  input  logic                       reserve_done,
  input  logic [20:0]                reserve_block,
  output logic                       push_request,
  output logic [COMPLETION_BITS-1:0] push_entry,
  input  logic                       push_grant,
  input  logic                       completion_waiting,
  output logic                       record_valid,
  output logic                       record_start,
  output logic                       record_last,
  output logic [15:0]                record_data,
  input  logic                       record_grant,
  input  logic                       record_pop
);

  typedef enum logic [2:0] {
    IDLE,
    RESERVE,
    CHUNK,
    RECORD,
    DRAIN,
    COMPLETE
  } state_t;

  state_t state;

  // descriptor queue
  logic [15:0] entry_hold;
  logic [15:0] entry_cancel;
  logic [15:0] entry_closed;
  logic [1:0]  entry_status   [16];
  logic [10:0] entry_bytes    [16];
  logic [7:0]  entry_stream   [16];
  logic [15:0] entry_sequence [16];
  logic [8:0]  entry_first    [16];
  logic [22:0] entry_time     [16];

  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic [4:0] count_next;
  logic [3:0] close_index;

  logic        head_valid;
  logic        head_hold;
  logic        head_cancel;
  logic        head_closed;
  logic [1:0]  head_status;
  logic [10:0] head_bytes;
  logic [7:0]  head_stream;
  logic [15:0] head_sequence;
  logic [8:0]  head_first;
  logic [22:0] head_time;
  logic        head_failed;

  logic        retire;
  logic        port_reset_seen;
  logic        cut;
  logic [15:0] reset_drop;
  logic [10:0] abort_bytes;

  assign head_valid = (count != 5'd0);
  assign head_hold = entry_hold[head];
  assign head_cancel = entry_cancel[head];
  assign head_closed = entry_closed[head];
  assign head_status = entry_status[head];
  assign head_bytes = entry_bytes[head];
  assign head_stream = entry_stream[head];
  assign head_sequence = entry_sequence[head];
  assign head_first = entry_first[head];
  assign head_time = entry_time[head];
  assign head_failed = head_valid && head_closed && (head_status != 2'd0);

  // a close belongs to the newest frame, which may open in the same cycle
  assign close_index = frame_open ? tail : tail - 4'd1;

  // frame progress
  logic [8:0]  write_pointer;
  logic [8:0]  words_sent;
  logic [8:0]  first_address;
  logic [9:0]  frame_words;
  logic        closed_seen;
  logic [8:0]  next_address;
  logic [8:0]  written;
  logic [9:0]  frame_left;
  logic        closed_good;
  logic [11:0] bytes_rounded;
  logic [10:0] frame_remaining;
  logic [3:0]  chunk_words;
  logic        frame_done;
  logic        chunk_start;
  logic [1:0]  idle_age;
  logic        settled;
  logic        started;
  logic        aborted;
  logic [20:0] block;

  // chunk being sent
  logic [4:0] load_index;
  logic [4:0] last_index;
  logic [3:0] chunk_count;
  logic [8:0] chunk_offset;
  logic       chunk_final;
  logic [1:0] tail_bytes;
  logic       zero_mode;
  logic [8:0] read_address;
  logic [3:0] reads_left;
  logic       withdraw;

  // words read ahead of the beats
  logic [31:0] fifo_word [2];
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [1:0]  fifo_count;
  logic [1:0]  read_pipe;
  logic [1:0]  in_flight;
  logic        read_issue;
  logic        fifo_push;
  logic        fifo_pop;

  // queue pointers
  assign retire = ((state == COMPLETE) && push_grant)
               || ((state == IDLE) && settled && head_cancel && head_closed);

  always_comb begin
    count_next = count;
    if (frame_open && !retire) begin
      count_next = count + 5'd1;
    end else if (retire && !frame_open) begin
      count_next = count - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
      descriptor_full <= 1'b0;
      descriptor_empty <= 1'b1;
    end else begin
      if (retire) begin
        head <= head + 4'd1;
      end
      if (frame_open) begin
        tail <= tail + 4'd1;
      end
      count <= count_next;
      descriptor_full <= (count_next == 5'd16);
      descriptor_empty <= (count_next == 5'd0);
    end
  end

  // the length of a frame cut short by a port reset is what had been written
  logic abort_enable;
  logic abort_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_reset_seen <= 1'b0;
    end else begin
      port_reset_seen <= port_reset;
    end
  end

  assign abort_enable = port_reset & ~port_reset_seen;

  clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (abort_enable),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always_ff @(posedge abort_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_bytes <= 11'd0;
    end else begin
      abort_bytes <= {write_pointer - first_address, 2'b00};
    end
  end

  // A port reset cuts the frame in progress only while it is still arriving. Of the other frames,
  // those that ended good and are not held stay queued, and the rest are cancelled in place.
  assign cut = port_reset & ~head_closed;

  for (genvar i = 0; i < 16; i++) begin : g_reset_drop
    assign reset_drop[i] = port_reset && !((head == 4'(i)) && (state != IDLE))
                        && (!entry_closed[i] || (entry_status[i] != 2'd0) || (entry_hold[i] && !held_release));
  end

  // descriptor flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_hold <= 16'd0;
      entry_cancel <= 16'd0;
      entry_closed <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        // a release or cancel can come in the cycle of the held frame's open
        if (frame_open && (tail == 4'(i))) begin
          entry_hold[i] <= frame_open_hold & ~held_release & ~held_cancel;
          entry_cancel[i] <= frame_open_hold & held_cancel;
        end else if (reset_drop[i]) begin
          entry_hold[i] <= 1'b0;
          entry_cancel[i] <= 1'b1;
        end else if (held_release) begin
          entry_hold[i] <= 1'b0;
        end else if (held_cancel && entry_hold[i]) begin
          entry_hold[i] <= 1'b0;
          entry_cancel[i] <= 1'b1;
        end
        if (frame_close && (close_index == 4'(i))) begin
          entry_closed[i] <= 1'b1;
        end else if (frame_open && (tail == 4'(i))) begin
          entry_closed[i] <= 1'b0;
        end else if (reset_drop[i]) begin
          entry_closed[i] <= 1'b1;
        end
      end
    end
  end

  // descriptor fields, written on open and on close through separate gates
  logic [15:0] open_clk;
  logic [15:0] close_clk;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        open_enable;
    logic        close_enable;
    logic [7:0]  stream;
    logic [15:0] sequence_number;
    logic [8:0]  first;
    logic [22:0] arrival;
    logic [1:0]  status;
    logic [10:0] bytes;

    // close_index decoded from tail so that the enable stays two gates deep
    assign open_enable = frame_open & (tail == 4'(i));
    assign close_enable = frame_close & (frame_open ? (tail == 4'(i)) : (tail == 4'(i + 1)));

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_enable),
      .test_enable (scan_en),
      .gated_clk   (open_clk[i])
    );

    clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_enable),
      .test_enable (scan_en),
      .gated_clk   (close_clk[i])
    );

    always_ff @(posedge open_clk[i]) begin
      stream <= frame_open_stream;
      sequence_number <= frame_open_sequence;
      first <= frame_open_address;
      arrival <= frame_open_time;
    end

    always_ff @(posedge close_clk[i]) begin
      status <= frame_close_status;
      bytes <= frame_close_bytes;
    end

    assign entry_stream[i] = stream;
    assign entry_sequence[i] = sequence_number;
    assign entry_first[i] = first;
    assign entry_time[i] = arrival;
    assign entry_status[i] = status;
    assign entry_bytes[i] = bytes;
  end

  // readable words are computed over three register stages from the head entry,
  // and every decision that uses them waits until they have settled
  assign bytes_rounded = {1'b0, head_bytes} + 12'd3;
  assign frame_remaining = {1'b0, frame_words} - {2'b00, words_sent};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      first_address <= 9'd0;
      frame_words <= 10'd0;
      closed_seen <= 1'b0;
      next_address <= 9'd0;
      written <= 9'd0;
      frame_left <= 10'd0;
      closed_good <= 1'b0;
    end else begin
      write_pointer <= stage_write_pointer;
      first_address <= head_first;
      frame_words <= bytes_rounded[11:2];
      closed_seen <= head_valid && head_closed && (head_status == 2'd0);
      next_address <= first_address + words_sent;
      written <= write_pointer - next_address;
      frame_left <= frame_remaining[10] ? 10'd0 : frame_remaining[9:0];
      closed_good <= closed_seen;
    end
  end

  // an open frame holds back its newest word, so the last word of a frame is
  // always sent after the close, when its length is known. A closed frame was
  // published whole before its close and does not wait for the write pointer,
  // which reads 0 during a port reset.
  always_comb begin
    if (closed_good) begin
      chunk_words = (frame_left >= 10'd8) ? 4'd8 : frame_left[3:0];
    end else begin
      chunk_words = (written >= 9'd9) ? 4'd8 : 4'd0;
    end
  end

  assign frame_done = closed_good && (frame_left == 10'd0);

  // the first record of a frame waits until the previous completion of this port has gone out
  assign chunk_start = (state == CHUNK) && !cut && !aborted && !head_failed && !frame_done
                    && (chunk_words != 4'd0) && ((words_sent != 9'd0) || !completion_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_age <= 2'd0;
    end else if ((state != IDLE) || !head_valid || retire) begin
      idle_age <= 2'd0;
    end else if (idle_age != 2'd3) begin
      idle_age <= idle_age + 2'd1;
    end
  end

  assign settled = (idle_age == 2'd3) && head_valid;

  // a header still waiting for the host port is taken back on a port reset
  assign withdraw = (state == RECORD) && cut && record_start && !record_grant;

  // frame sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      started <= 1'b0;
      aborted <= 1'b0;
      reserve_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (settled && !abort_enable && !head_cancel && !head_hold) begin
            if (head_failed) begin
              state <= COMPLETE;
            end else if (chunk_words != 4'd0) begin
              reserve_request <= 1'b1;
              state <= RESERVE;
            end
          end
        end

        RESERVE: begin
          if (cut) begin
            aborted <= 1'b1;
          end
          if (reserve_done) begin
            reserve_request <= 1'b0;
            started <= 1'b1;
            state <= (aborted || cut) ? COMPLETE : CHUNK;
          end
        end

        CHUNK: begin
          if (cut || aborted) begin
            aborted <= 1'b1;
            state <= COMPLETE;
          end else if (head_failed || frame_done) begin
            state <= COMPLETE;
          end else if (chunk_start) begin
            state <= RECORD;
          end
        end

        RECORD: begin
          if (cut) begin
            aborted <= 1'b1;
          end
          if (withdraw || (record_pop && record_last)) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (cut) begin
            aborted <= 1'b1;
          end
          if (in_flight == 2'd0) begin
            state <= (aborted || cut) ? COMPLETE : CHUNK;
          end
        end

        COMPLETE: begin
          if (push_grant) begin
            started <= 1'b0;
            aborted <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a chunk can start only in CHUNK with a closed frame or at least nine words written
  logic chunk_window;
  logic reserve_enable;
  logic block_enable;
  logic words_enable;
  logic reserve_clk;
  logic block_clk;
  logic chunk_clk;
  logic words_clk;

  assign chunk_window = (state == CHUNK) & (closed_good | (written >= 9'd9));
  assign reserve_enable = (state == IDLE) & settled;
  assign block_enable = (state == RESERVE) & reserve_done;
  assign words_enable = chunk_window | (state == COMPLETE);

  clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (reserve_enable),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_window),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (words_enable),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_stream <= 8'd0;
    end else if (!abort_enable && !head_cancel && !head_hold && !head_failed && (chunk_words != 4'd0)) begin
      reserve_stream <= head_stream;
    end
  end

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 21'd0;
    end else begin
      block <= reserve_block;
    end
  end

  always_ff @(posedge chunk_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_count <= 4'd0;
      last_index <= 5'd0;
      chunk_offset <= 9'd0;
      chunk_final <= 1'b0;
      tail_bytes <= 2'd0;
    end else if (chunk_start) begin
      chunk_count <= chunk_words;
      last_index <= {chunk_words, 1'b0} + 5'd2;
      chunk_offset <= words_sent;
      chunk_final <= closed_good && ({6'd0, chunk_words} == frame_left);
      tail_bytes <= head_bytes[1:0];
    end
  end

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_sent <= 9'd0;
    end else if ((state == COMPLETE) && push_grant) begin
      words_sent <= 9'd0;
    end else if (chunk_start) begin
      words_sent <= words_sent + {5'd0, chunk_words};
    end
  end

  // staging buffer reads, at most two words read ahead
  assign in_flight = {1'b0, stage_read} + {1'b0, read_pipe[0]} + {1'b0, read_pipe[1]};

  assign read_issue = (state == RECORD) && !zero_mode && !cut && (reads_left != 4'd0)
                   && (({1'b0, fifo_count} + {1'b0, in_flight}) < 3'd2);

  // staging read request, on the memory reset
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      stage_read <= 1'b0;
    end else begin
      stage_read <= read_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 2'd0;
    end else begin
      read_pipe <= {read_pipe[0], stage_read};
    end
  end

  // read addresses
  logic reads_pending;
  logic read_enable;
  logic address_enable;
  logic read_clk;
  logic address_clk;

  assign reads_pending = (state == RECORD) & (reads_left != 4'd0);
  assign read_enable = chunk_window | reads_pending;
  assign address_enable = reads_pending & ~zero_mode;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 9'd0;
      reads_left <= 4'd0;
    end else if (chunk_start) begin
      read_address <= next_address;
      reads_left <= chunk_words;
    end else if (read_issue) begin
      read_address <= read_address + 9'd1;
      reads_left <= reads_left - 4'd1;
    end
  end

  always_ff @(posedge address_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      stage_read_address <= 9'd0;
    end else if (read_issue) begin
      stage_read_address <= read_address;
    end
  end

  // read data arrives two cycles after the request
  assign fifo_push = read_pipe[1];

  logic [1:0] fifo_clk;

  for (genvar i = 0; i < 2; i++) begin : g_fifo
    logic        write_enable;
    logic [31:0] stored;

    assign write_enable = fifo_push & (fifo_write_pointer == 1'(i));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      stored <= stage_read_data;
    end

    assign fifo_word[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
    end else if ((state == DRAIN) && (in_flight == 2'd0)) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  // record beats
  logic        pending_free;
  logic        beat_load;
  logic        beat_available;
  logic [4:0]  data_index;
  logic        final_word;
  logic [31:0] word;
  logic [15:0] half_word;
  logic [15:0] beat;

  assign pending_free = !record_valid || record_pop;
  assign data_index = load_index - 5'd3;
  assign final_word = chunk_final && (data_index[4:1] == chunk_count - 4'd1);
  assign word = fifo_word[fifo_read_pointer];

  // bytes past the end of the frame go out as zeros
  always_comb begin
    half_word = data_index[0] ? word[31:16] : word[15:0];
    if (final_word) begin
      if (!data_index[0] && (tail_bytes == 2'd1)) begin
        half_word[15:8] = 8'h00;
      end
      if (data_index[0] && (tail_bytes != 2'd0)) begin
        half_word[15:8] = 8'h00;
      end
      if (data_index[0] && ((tail_bytes == 2'd1) || (tail_bytes == 2'd2))) begin
        half_word[7:0] = 8'h00;
      end
    end
  end

  always_comb begin
    case (load_index)
      5'd1:    beat = block[20:5];
      5'd2:    beat = {block[4:0], chunk_offset, 2'b00};
      default: beat = zero_mode ? 16'h0000 : half_word;
    endcase
  end

  assign beat_available = (load_index < 5'd3) || zero_mode || (fifo_count != 2'd0);
  assign beat_load = (state == RECORD) && !withdraw && pending_free
                  && (load_index <= last_index) && beat_available;
  assign fifo_pop = beat_load && (load_index >= 5'd3) && data_index[0] && !zero_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_start <= 1'b0;
      zero_mode <= 1'b0;
    end else begin
      if (chunk_start) begin
        record_valid <= 1'b1;
        record_start <= 1'b1;
        zero_mode <= 1'b0;
      end else if (withdraw) begin
        record_valid <= 1'b0;
        record_start <= 1'b0;
      end else begin
        // an announced record is padded to its beat count with zeros
        if ((state == RECORD) && cut) begin
          zero_mode <= 1'b1;
        end
        if (beat_load) begin
          record_valid <= 1'b1;
          record_start <= 1'b0;
        end else if (record_pop) begin
          record_valid <= 1'b0;
          record_start <= 1'b0;
        end
      end
    end
  end

  // beat registers
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = chunk_window | (state == RECORD);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last <= 1'b0;
      record_data <= 16'h0000;
      load_index <= 5'd0;
    end else if (chunk_start) begin
      record_last <= 1'b0;
      record_data <= {4'h1, 7'h00, chunk_words, 1'b0};
      load_index <= 5'd1;
    end else if (beat_load) begin
      record_last <= (load_index == last_index);
      record_data <= beat;
      load_index <= load_index + 5'd1;
    end
  end

  // end of the newest closed frame, taken two cycles after its close so that its last word is counted
  // a port reset takes the write pointer seen before it instead, where the frame logic resumes
  logic [1:0] close_delay;
  logic [8:0] close_pointer;
  logic       pointer_enable;
  logic       pointer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= 2'd0;
    end else if (port_reset) begin
      close_delay <= 2'd0;
    end else begin
      close_delay <= {close_delay[0], frame_close};
    end
  end

  assign pointer_enable = abort_enable | close_delay[1];

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pointer <= 9'd0;
    end else if (port_reset) begin
      close_pointer <= write_pointer;
    end else begin
      close_pointer <= stage_write_pointer;
    end
  end

  // oldest frame still needed in the staging buffer
  // with the queue empty the pointer moves to the end of the last frame, so a retired frame holds no space
  // during a port reset it shows where the frame logic resumes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read_pointer <= 9'd0;
    end else if (port_reset || !head_valid) begin
      stage_read_pointer <= close_pointer;
    end else begin
      stage_read_pointer <= head_first;
    end
  end

  // completion entry of the head frame
  logic [1:0]  push_status;
  logic [10:0] push_bytes;
  logic [31:0] buffer_address;

  assign push_status = aborted ? 2'd2 : head_status;
  assign push_bytes = (aborted && !head_closed) ? abort_bytes : head_bytes;
  assign buffer_address = started ? {block, 11'd0} : 32'd0;
  assign push_request = (state == COMPLETE);
  assign push_entry = {head_time, buffer_address, push_bytes, head_sequence, head_stream,
                       push_status, PORT};

endmodule

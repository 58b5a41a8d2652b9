`timescale 1ns/1ps

package caisson_tb_pkg;
  import caisson_model_pkg::*;

  // register map
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_TAG = 7'h02;
  localparam bit [6:0] REG_COMPLETION_BASE = 7'h03;
  localparam bit [6:0] REG_COMPLETION_SIZE = 7'h04;
  localparam bit [6:0] REG_TABLE_CONTROL = 7'h05;
  localparam bit [6:0] REG_TABLE_DATA_LOW = 7'h06;
  localparam bit [6:0] REG_TABLE_DATA_HIGH = 7'h07;
  localparam bit [6:0] REG_STATUS = 7'h08;
  localparam bit [6:0] REG_MBIST_RESULT = 7'h09;
  localparam bit [6:0] REG_LATENCY_A = 7'h0E;
  localparam bit [6:0] REG_LATENCY_B = 7'h0F;
  localparam bit [6:0] REG_TIME = 7'h10;
  localparam bit [6:0] REG_SECONDS = 7'h11;
  localparam bit [6:0] REG_QUEUE = 7'h12;
  localparam bit [6:0] REG_TICK_INCREMENT = 7'h13;

  localparam bit [31:0] CHIP_ID = 32'hCA150002;
  localparam bit [31:0] JTAG_IDCODE = 32'h2CA15001;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_START = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;

  // host_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_FOLLOW = 4;

  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  realtime core_period = 8.511;
  reference_model model;

  // rising edges of core_clk so far, counted just before each edge: cycle c runs from edge c
  longint core_edges = 0;

  // TICK_INCREMENT for ticks of 128 ns at the core clock's nominal frequency, to 0.1 MHz
  function automatic bit [31:0] grade_increment(realtime period);
    real megahertz = $floor(10000.0 / period + 0.5) / 10.0;
    return 32'($floor(4294967296.0 * 1000.0 / (128.0 * megahertz) + 0.5));
  endfunction

  // The first word's last dibit is taken at t_word0, in the current cycle. The chip stamps the
  // frame 19 to 21 cycles later, up to three cycles beyond WORD_WINDOW, which release 1.3's bench
  // allowed through the slack of a pps origin known only to a few cycles.
  function automatic void arrival_range(tt_frame frame, realtime t_word0);
    int low;
    int high;
    longint latest = core_edges + longint'($ceil(WORD_WINDOW / core_period)) + 3;
    model.clock.range(core_edges, latest, low, high);
    frame.arrival_low = low;
    frame.arrival_high = high;
  endfunction

  function automatic tt_frame make_frame(int stream, int seq, int length, random_source random,
                                         bit [23:0] tag = 24'h00F1C1, string label = "");
    tt_frame frame = new();
    bit [31:0] crc;
    for (int i = 0; i < 6; i++) frame.bytes.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++) frame.bytes.push_back(8'h40 + 8'(stream) + 8'(i));
    frame.bytes.push_back(tag[15:8]);
    frame.bytes.push_back(tag[7:0]);
    frame.bytes.push_back(tag[23:16]);
    frame.bytes.push_back(8'(stream));
    frame.bytes.push_back(8'(seq >> 8));
    frame.bytes.push_back(8'(seq));
    while (frame.bytes.size() < length - 4) frame.bytes.push_back(8'(random.next()));
    crc = ethernet_crc(frame.bytes, frame.bytes.size());
    for (int i = 0; i < 4; i++) frame.bytes.push_back(crc[8*i +: 8]);
    frame.received = frame.bytes.size();
    frame.label = label;
    return frame;
  endfunction

  function automatic tt_frame copy_frame(tt_frame original, int port);
    tt_frame frame = new();
    frame.bytes = original.bytes;
    frame.received = original.received;
    frame.error_byte = original.error_byte;
    frame.stop_byte = original.stop_byte;
    frame.trailing_dibits = original.trailing_dibits;
    frame.bad_delimiter = original.bad_delimiter;
    frame.label = original.label;
    frame.port = port;
    return frame;
  endfunction

  // flip bits after the FCS was computed
  function automatic void corrupt(tt_frame frame, int position, bit [7:0] mask);
    frame.bytes[position] ^= mask;
  endfunction

  // receive buffers and their rings
  class buffer_fill;
    bit open;
    int stream;
    int next_offset;
    bit [7:0] data[$];
    bit written[$];
  endclass

  class ring;
    bit [19:0] base;
    int size_log2;
    int next;
    bit change_pending;
    bit [19:0] new_base;
    int new_size_log2;
    int new_next;
  endclass

  class host_scoreboard;
    reference_model model;
    ring rings[int];
    buffer_fill fills[int];
    bit [31:0] completion_base;
    int completion_size_log2;
    // every completion since rst_n, masked where it is used
    bit [15:0] index;
    // Settings before a write during traffic. A record that started before the write took effect
    // may still carry them, until the first record with the new ones or settings_settle.
    bit settings_pending;
    bit [31:0] previous_base;
    int previous_size_log2;
    realtime settings_settle;

    // record parser
    int beat_number;
    int beats_left;
    int record_type;
    int record_beats;
    bit [31:0] record_address;
    realtime record_header;
    bit [15:0] record_data[$];
    bit in_record;

    completion_seen completions[$];
    bit trace;
    int no_data;
    int data_records;
    int data_beats;
    realtime last_beat;

    function new(reference_model model);
      this.model = model;
      completion_base = 0;
      completion_size_log2 = 4;
      index = 0;
      settings_pending = 0;
      in_record = 0;
      data_records = 0;
      data_beats = 0;
      no_data = 0;
      trace = $test$plusargs("trace");
      last_beat = 0;
    endfunction

    function void set_ring(int stream, bit [31:0] entry);
      ring slot_ring = new();
      slot_ring.base = entry[19:0];
      slot_ring.size_log2 = entry[23:20];
      slot_ring.next = entry[31:24];
      slot_ring.change_pending = 0;
      rings[stream] = slot_ring;
    endfunction

    // a table write during traffic lands before or after any first chunk near it
    function void change_ring(int stream, bit [31:0] entry);
      ring slot_ring = rings[stream];
      slot_ring.change_pending = 1;
      slot_ring.new_base = entry[19:0];
      slot_ring.new_size_log2 = entry[23:20];
      slot_ring.new_next = entry[31:24];
    endfunction

    function void settle_ring(int stream);
      ring slot_ring = rings[stream];
      if (!slot_ring.change_pending) return;
      slot_ring.change_pending = 0;
      slot_ring.base = slot_ring.new_base;
      slot_ring.size_log2 = slot_ring.new_size_log2;
      slot_ring.next = slot_ring.new_next;
    endfunction

    function int ring_of(int block);
      foreach (rings[stream]) begin
        ring slot_ring = rings[stream];
        if (block >= slot_ring.base && block < slot_ring.base + (1 << slot_ring.size_log2)) return stream;
        if (slot_ring.change_pending && block >= slot_ring.new_base && block < slot_ring.new_base + (1 << slot_ring.new_size_log2))
          return stream;
      end
      return -1;
    endfunction

    // a buffer whose frame has sent data and has no completion yet
    function bit filling(int block);
      return fills.exists(block) && fills[block].open;
    endfunction

    // The next slot, or the one after it where the next slot's buffer still takes a frame of the
    // other port.
    function int free_slot(ring slot_ring);
      if (filling(slot_ring.base + slot_ring.next)) return (slot_ring.next + 1) % (1 << slot_ring.size_log2);
      return slot_ring.next;
    endfunction

    // a frame takes the next free slot of its ring, or of the ring being written when the write is near
    function bit take_slot(int stream, int block);
      ring slot_ring = rings[stream];
      int slot = free_slot(slot_ring);
      if (block == slot_ring.base + slot) begin
        slot_ring.next = (slot + 1) % (1 << slot_ring.size_log2);
        return 1;
      end
      if (slot_ring.change_pending && block == slot_ring.new_base + slot_ring.new_next) begin
        slot_ring.change_pending = 0;
        slot_ring.base = slot_ring.new_base;
        slot_ring.size_log2 = slot_ring.new_size_log2;
        slot_ring.next = (slot_ring.new_next + 1) % (1 << slot_ring.size_log2);
        return 1;
      end
      return 0;
    endfunction

    function int expected_block(int stream);
      return rings[stream].base + free_slot(rings[stream]);
    endfunction

    // COMPLETION_BASE and COMPLETION_SIZE as written, where settle is the latest header that can
    // still carry the old ones, or 0 where no completion can be under way
    function void completion_settings(bit [31:0] base, int size_log2, realtime settle = 0);
      settings_pending = settle > 0;
      previous_base = completion_base;
      previous_size_log2 = completion_size_log2;
      settings_settle = settle;
      completion_base = {base[31:4], 4'h0};
      completion_size_log2 = size_log2;
    endfunction

    function void chip_reset();
      in_record = 0;
      index = 0;
      settings_pending = 0;
      completion_base = 0;
      completion_size_log2 = 4;
      fills.delete();
    endfunction

    function void beat(bit [15:0] data);
      last_beat = $realtime;
      if (!in_record) begin
        record_type = data[15:12];
        record_beats = data[4:0];
        if (!(record_type == 1 || record_type == 2) || data[11:5] != 0 || record_beats < 1 || record_beats > 16) begin
          bench_miss($sformatf("host: header beat %h is not a record header (type 1 or 2, 1 to 16 beats)", data));
          return;
        end
        if (record_type == 2 && record_beats != 8)
          bench_miss($sformatf("host: completion record with %0d data beats, expected 8", record_beats));
        in_record = 1;
        record_header = $realtime;
        beat_number = 1;
        record_data.delete();
        return;
      end
      if (beat_number == 1) record_address[31:16] = data;
      else if (beat_number == 2) record_address[15:0] = data;
      else record_data.push_back(data);
      beat_number++;
      if (beat_number < 3 + record_beats) return;
      in_record = 0;
      if (record_type == 1) data_record();
      else completion_record();
    endfunction

    function void data_record();
      int block = record_address >> 11;
      int offset = record_address & 2047;
      int stream = ring_of(block);
      buffer_fill fill;
      data_records++;
      data_beats += record_data.size();
      if (record_address[1:0] != 0 || record_data.size() % 2 != 0) begin
        bench_miss($sformatf("host: data record at %h with %0d beats is not whole words", record_address, record_data.size()));
      end
      if (stream < 0) begin
        bench_miss($sformatf("host: data record at %h lies in no buffer ring", record_address));
        return;
      end
      if (offset + 2 * record_data.size() > 2048) begin
        bench_miss($sformatf("host: data record at %h with %0d beats runs past its 2048-byte buffer", record_address, record_data.size()));
      end
      if (offset == 0) begin
        if (filling(block))
          bench_miss($sformatf("host: buffer %h of stream %0d starts a new frame before the completion of the last one", record_address, stream));
        if (!take_slot(stream, block))
          bench_miss($sformatf("host: stream %0d wrote a frame to buffer %h, expected the next slot of its ring, %h", stream, record_address, expected_block(stream) << 11));
        fill = new();
        fill.open = 1;
        fill.stream = stream;
        fill.next_offset = 0;
        fills[block] = fill;
      end else begin
        if (!fills.exists(block) || !fills[block].open) begin
          bench_miss($sformatf("host: data record at %h continues no open frame", record_address));
          return;
        end
        fill = fills[block];
        if (offset != fill.next_offset)
          bench_miss($sformatf("host: data record at %h, expected the next chunk at offset %0d", record_address, fill.next_offset));
      end
      foreach (record_data[i]) begin
        for (int half = 0; half < 2; half++) begin
          int position = offset + 2 * i + half;
          if (position >= 2048) continue;
          while (fill.data.size() <= position) begin
            fill.data.push_back(0);
            fill.written.push_back(0);
          end
          if (fill.written[position])
            bench_miss($sformatf("host: byte %0d of buffer %h written twice", position, record_address - offset));
          fill.data[position] = record_data[i][8*half +: 8];
          fill.written[position] = 1;
        end
      end
      fill.next_offset = offset + 2 * record_data.size();
    endfunction

    // the address and beat 7 of a record that takes one copy of the two settings
    function bit settings_match(bit [31:0] base, int size_log2, bit [15:0] seen_index, output string expected);
      bit [15:0] masked = index & ((1 << size_log2) - 1);
      expected = $sformatf("%h with index %0d", base + 16 * masked, masked);
      return record_address == base + 16 * masked && seen_index == masked;
    endfunction

    function void completion_record();
      completion_seen seen = new();
      int block;
      int stream;
      string expected_new;
      string expected_old;
      if (record_data.size() != 8) return;
      seen.t = $realtime;
      seen.status = record_data[0][15:12];
      seen.port = record_data[0][8];
      seen.stream = record_data[0][7:0];
      seen.seq = record_data[1];
      seen.length = record_data[2];
      seen.buffer = {record_data[4], record_data[3]};
      seen.arrival = {record_data[6][6:0], record_data[5]};
      seen.index = record_data[7];
      if (record_data[0][11:9] != 0 || record_data[6][15:7] != 0)
        bench_miss($sformatf("host: reserved completion bits set (%h, %h)", record_data[0], record_data[6]));
      if (settings_pending && record_header > settings_settle) settings_pending = 0;
      if (settings_match(completion_base, completion_size_log2, seen.index, expected_new)) settings_pending = 0;
      else if (!settings_pending)
        bench_miss($sformatf("host: completion record written to %h with index %0d, expected %s", record_address, seen.index, expected_new));
      else if (!settings_match(previous_base, previous_size_log2, seen.index, expected_old))
        bench_miss($sformatf("host: completion record written to %h with index %0d, expected %s or, with the settings before the write, %s",
                             record_address, seen.index, expected_new, expected_old));
      index++;
      block = seen.buffer >> 11;
      stream = ring_of(block);
      if (fills.exists(block) && fills[block].open && seen.buffer[10:0] == 0 && stream == seen.stream) begin
        seen.had_data = 1;
        seen.data = fills[block].data;
        seen.written = fills[block].written;
        fills[block].open = 0;
      end else begin
        // failed before any data left: buffer 0 with the ring unchanged, or the ring's next
        // buffer with the ring advanced, as the failure met the buffer taken or not
        seen.had_data = 0;
        no_data++;
        if (seen.buffer != 0) begin
          if (stream != seen.stream || seen.buffer[10:0] != 0 || !take_slot(stream, block))
            bench_miss($sformatf("host: %s sent no data and names buffer %h, expected 0 or the ring's next buffer",
                                 seen.name(), seen.buffer));
        end
      end
      completions.push_back(seen);
      if (trace) $display("%s%s", seen.name(), seen.had_data ? "" : ", no data");
      model.observe(seen);
    endfunction

    function void finish();
      if (in_record) bench_miss("host: the run ends inside a record");
      foreach (fills[block])
        if (fills[block].open) bench_miss($sformatf("host: buffer %h got data and no completion", block << 11));
    endfunction
  endclass

  host_scoreboard scoreboard;

endpackage

`timescale 1ns/1ps

package caisson_model_pkg;

  int miss_count = 0;

  function automatic void bench_miss(string text);
    miss_count++;
    $display("MISS at %0.3f ns: %s", $realtime, text);
    if (miss_count >= 100) begin
      $display("BENCH FAIL");
      $error("too many misses, run stopped");
      $finish;
    end
  endfunction

  // status codes of a completion record
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_FAILED = 1;
  localparam int STATUS_RESET = 2;
  localparam int STATUS_OVERFLOW = 3;

  // table numbers of TABLE_CONTROL
  localparam int TABLE_SCHEDULE_A = 0;
  localparam int TABLE_SCHEDULE_B = 1;
  localparam int TABLE_HISTORY = 2;
  localparam int TABLE_BUFFER_POINTER = 3;
  localparam int TABLE_COUNTERS_A = 4;
  localparam int TABLE_COUNTERS_B = 5;

  // pin-to-effect windows in ns
  // A word is taken at the pins on the reference clock edge that samples its last dibit. The
  // windows below bound the time from that edge until the chip acts on the word. They are wider
  // than any sensible pipeline, so that events on the two networks are only taken as ordered
  // when the pins leave no doubt.
  localparam realtime WORD_WINDOW = 150.0;
  localparam realtime CLASSIFY_WINDOW = 250.0;
  localparam realtime LOOKUP_WINDOW = 250.0;
  localparam realtime END_WINDOW = 550.0;
  localparam realtime REGISTER_WINDOW = 120.0;
  localparam int TIMEOUT_CYCLES = 512;
  localparam int MAX_LENGTH = 1522;
  localparam realtime CLUSTER_LAG = 60000.0;

  // frame fates window_hits one branch
  localparam int FATE_NONE = 0;
  localparam int FATE_CLASSIFIED = 1;
  localparam int FATE_DROPPED = 2;
  localparam int FATE_TENTATIVE = 3;
  localparam int FATE_HELD = 4;
  localparam int FATE_DONE = 5;
  localparam int FATE_KILLED = 6;
  localparam int FATE_REFUSED = 7;

  typedef enum int {
    EV_CLASSIFY,
    EV_LOOKUP,
    EV_END,
    EV_PORT_RESET,
    EV_PORT_RELEASE,
    EV_CHIP_RESET,
    EV_CHIP_RELEASE,
    EV_TABLE_WRITE,
    EV_TAG_WRITE,
    EV_REGISTER_CLEAR,
    EV_TABLE_READ,
    EV_REGISTER_READ,
    EV_MEMORY_TEST
  } event_kind_t;

  // event sources, each in its own order
  localparam int SOURCE_A = 0;
  localparam int SOURCE_B = 1;
  localparam int SOURCE_SOFTWARE = 2;
  localparam int SOURCE_RESET = 3;

  // footprints
  localparam int TOUCH_ALL = -1;
  localparam int TOUCH_NONE = -2;

  // register addresses read back into the model
  localparam int REG_UNTAGGED_A = 'h0A;
  localparam int REG_UNTAGGED_B = 'h0B;
  localparam int REG_OVERFLOW_A = 'h0C;
  localparam int REG_OVERFLOW_B = 'h0D;

  typedef struct packed {
    bit valid;
    bit [15:0] top;
    bit [31:0] bitmap;
  } history_t;

  typedef struct packed {
    bit [15:0] good_low;
    bit [15:0] good_high;
    bit [7:0] drop_low;
    bit [7:0] drop_high;
    bit [7:0] error_low;
    bit [7:0] error_high;
  } counter_t;

  typedef struct {
    int frame_id;
    bit done;
    bit [3:0] statuses;
    bit optional;
    int length_low;
    int length_high;
    int epoch;
  } expect_t;

  function automatic bit [31:0] crc32_next(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      if (crc[0]) crc = (crc >> 1) ^ 32'hEDB88320;
      else crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic bit [31:0] ethernet_crc(const ref bit [7:0] bytes[$], input int count);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) crc = crc32_next(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic bit seq_ahead(bit [15:0] n, bit [15:0] top);
    bit [15:0] distance = n - top;
    return distance >= 1 && distance <= 32767;
  endfunction

  function automatic history_t history_commit(history_t record, bit [15:0] n);
    bit [15:0] ahead = n - record.top;
    bit [15:0] behind = record.top - n;
    // An empty record restarts at n. Shifting a stale top would leave n window_misses the window.
    if (!record.valid) begin
      record.valid = 1;
      record.top = n;
      record.bitmap = 32'h1;
      return record;
    end
    if (ahead >= 1 && ahead <= 32767) begin
      record.bitmap = ahead >= 32 ? 32'h1 : (record.bitmap << ahead) | 32'h1;
      record.top = n;
    end else if (behind <= 31) begin
      record.bitmap[behind[4:0]] = 1;
    end
    return record;
  endfunction

  // 0 accept, 1 duplicate, 2 late
  function automatic int history_decide(history_t record, bit [15:0] n);
    bit [15:0] behind = record.top - n;
    if (!record.valid) return 0;
    if (seq_ahead(n, record.top)) return 0;
    if (behind <= 31) return record.bitmap[behind[4:0]] ? 1 : 0;
    return 2;
  endfunction

  function automatic history_t history_from_entry(bit [63:0] entry);
    history_t record;
    record.valid = entry[48];
    record.top = entry[47:32];
    record.bitmap = entry[31:0];
    return record;
  endfunction

  function automatic bit [63:0] history_to_entry(history_t record);
    return {15'h0, record.valid, record.top, record.bitmap};
  endfunction

  function automatic counter_t counter_exact(bit [31:0] entry);
    counter_t counter;
    counter.good_low = entry[15:0];
    counter.good_high = entry[15:0];
    counter.drop_low = entry[23:16];
    counter.drop_high = entry[23:16];
    counter.error_low = entry[31:24];
    counter.error_high = entry[31:24];
    return counter;
  endfunction

  function automatic bit [15:0] add16(bit [15:0] value);
    return value == 16'hFFFF ? value : value + 16'h1;
  endfunction

  function automatic bit [7:0] add8(bit [7:0] value);
    return value == 8'hFF ? value : value + 8'h1;
  endfunction

  // local time
  localparam bit [31:0] TICK_INCREMENT_RESET = 32'h10000000;
  localparam int TIME_LIMIT = 'h7FFFFF;

  // TIME counts the carries out of a 32-bit accumulator that adds TICK_INCREMENT in every core
  // cycle. Cycles are numbered by the bench's count of core_clk rising edges, cycle c running from
  // edge c to edge c + 1. The origin is the pps edge cycle, in which TIME and the accumulator are
  // cleared, and TIME in cycle c is floor(S / 2^32) for S the sum of the increments added in
  // cycles origin + 1 to c - 1, stopped at TIME_LIMIT. Where the bench knows a cycle only within
  // a few, it gives the earliest and the latest, and every choice is counted.
  class local_time;
    longint origin_early;
    longint origin_late;
    longint from_early[$];
    longint from_late[$];
    bit [31:0] increment[$];

    function new();
      reset(0, 0);
    endfunction

    function void reset(longint early, longint late);
      origin_early = early;
      origin_late = late;
      from_early = '{-1};
      from_late = '{-1};
      increment = '{TICK_INCREMENT_RESET};
    endfunction

    // pps: increments written before the edge stay, the last of them from the start
    function void restart(longint early, longint late);
      while (increment.size() > 1 && from_late[1] <= early) begin
        from_early.delete(0);
        from_late.delete(0);
        increment.delete(0);
      end
      from_early[0] = -1;
      from_late[0] = -1;
      origin_early = early;
      origin_late = late;
    endfunction

    // a write added from a cycle in early..late
    function void write(longint early, longint late, bit [31:0] value);
      from_early.push_back(early);
      from_late.push_back(late);
      increment.push_back(value);
    endfunction

    function bit [31:0] current();
      return increment[increment.size() - 1];
    endfunction

    function longint origin();
      return origin_late;
    endfunction

    // the sum for one choice of origin and write cycles
    function longint unsigned sum_with(longint cycle, longint origin_cycle, longint from[$]);
      longint unsigned sum = 0;
      longint start = origin_cycle + 1;
      for (int i = 0; i < increment.size(); i++) begin
        longint first = i == 0 ? start : (from[i] > start ? from[i] : start);
        longint last = i + 1 < increment.size() ? from[i + 1] - 1 : cycle - 1;
        if (last >= cycle) last = cycle - 1;
        if (last >= first) sum += longint'(increment[i]) * (last - first + 1);
        if (first > start) start = first;
      end
      return sum;
    endfunction

    function int count_with(longint cycle, longint origin_cycle, longint from[$]);
      longint unsigned ticks = sum_with(cycle, origin_cycle, from) >> 32;
      return ticks > TIME_LIMIT ? TIME_LIMIT : int'(ticks);
    endfunction

    // the accumulator in a cycle, with the earliest choices
    function bit [31:0] phase(longint cycle);
      return 32'(sum_with(cycle, origin_early, from_early));
    endfunction

    // the lowest and highest TIME in a cycle from cycle_early to cycle_late
    function void range(longint cycle_early, longint cycle_late, output int low, output int high);
      int uncertain[$];
      low = TIME_LIMIT;
      high = 0;
      for (int i = 1; i < increment.size(); i++) if (from_early[i] != from_late[i]) uncertain.push_back(i);
      for (int choice = 0; choice < (1 << (uncertain.size() + 2)); choice++) begin
        longint from[$];
        longint cycle;
        longint origin_cycle;
        int value;
        from = from_early;
        cycle = choice[0] ? cycle_late : cycle_early;
        origin_cycle = choice[1] ? origin_late : origin_early;
        foreach (uncertain[k]) if (choice[k + 2]) from[uncertain[k]] = from_late[uncertain[k]];
        value = count_with(cycle, origin_cycle, from);
        if (value < low) low = value;
        if (value > high) high = value;
      end
    endfunction

    function int exact(longint cycle);
      int low;
      int high;
      range(cycle, cycle, low, high);
      return low;
    endfunction

    // the first cycle from the given one whose add carries into TIME
    function longint next_carry(longint cycle);
      for (longint c = cycle; c < cycle + 100000; c++)
        if (exact(c + 1) > exact(c)) return c;
      return -1;
    endfunction
  endclass

  class tt_frame;
    int id;
    int port;
    bit [7:0] bytes[$];
    int received;
    int error_byte = -1;
    int stop_byte = -1;
    int trailing_dibits = 0;
    bit bad_delimiter;
    bit may_overflow;
    bit must_overflow;
    bit may_find_full;
    bit must_find_full;
    string label;
    realtime t_start;
    realtime t_word[$];
    realtime t_end;
    realtime t_last_word;
    int arrival_low;
    int arrival_high;

    function bit [15:0] ethertype();
      return {bytes[12], bytes[13]};
    endfunction

    function bit [7:0] stream_high();
      return bytes[14];
    endfunction

    function int stream();
      return bytes.size() > 15 ? int'(bytes[15]) : -1;
    endfunction

    function bit [15:0] seq();
      return {bytes[16], bytes[17]};
    endfunction

    function bit crc_good();
      bit [31:0] crc;
      if (received < 5) return 0;
      crc = ethernet_crc(bytes, received - 4);
      return crc == {bytes[received-1], bytes[received-2], bytes[received-3], bytes[received-4]};
    endfunction

    function bit timed_out();
      return stop_byte >= 0;
    endfunction

    function string name();
      string text;
      text = $sformatf("frame %0d (port %s, stream %0d, seq %0d, %0d bytes", id, port == 0 ? "A" : "B", stream(), seq(), received);
      if (timed_out()) text = {text, ", clock stopped"};
      if (label != "") text = {text, ", ", label};
      return {text, ")"};
    endfunction
  endclass

  class model_event;
    event_kind_t kind;
    int source;
    int serial;
    realtime t_min;
    realtime t_max;
    int touch;
    tt_frame frame;
    int port;
    int table_id;
    int index;
    bit [63:0] data;
    string label;

    function string name();
      string frame_text = "";
      if (frame != null) frame_text = frame.name();
      case (kind)
        EV_CLASSIFY: return {"classify ", frame_text};
        EV_LOOKUP: return {"lookup ", frame_text};
        EV_END: return {"end ", frame_text};
        EV_PORT_RESET: return $sformatf("port %s reset", port == 0 ? "A" : "B");
        EV_PORT_RELEASE: return $sformatf("port %s release", port == 0 ? "A" : "B");
        EV_CHIP_RESET: return "rst_n low";
        EV_CHIP_RELEASE: return "rst_n high";
        EV_TABLE_WRITE: return $sformatf("table %0d entry %0d write %h", table_id, index, data);
        EV_TAG_WRITE: return $sformatf("TAG write %h", data);
        EV_REGISTER_CLEAR: return $sformatf("register %h clear", index);
        EV_TABLE_READ: return $sformatf("table %0d entry %0d read %h", table_id, index, data);
        EV_REGISTER_READ: return $sformatf("register %h read %h", index, data);
        EV_MEMORY_TEST: return "memory test";
        default: return "event";
      endcase
    endfunction
  endclass

  class completion_seen;
    realtime t;
    int epoch;
    int port;
    int status;
    int stream;
    int seq;
    int length;
    bit [31:0] buffer;
    int arrival;
    int index;
    bit [7:0] data[$];
    bit written[$];
    bit had_data;

    function string name();
      return $sformatf("completion at %0.1f ns: port %s status %0d stream %0d seq %0d length %0d buffer %h arrival %0d index %0d",
                       t, port == 0 ? "A" : "B", status, stream, seq, length, buffer, arrival, index);
    endfunction
  endclass

  class branch_state;
    bit [23:0] tag;
    bit [63:0] schedule[int];
    history_t history[int];
    counter_t counters[int];
    int untagged_low[2];
    int untagged_high[2];
    int overflow_low[2];
    int overflow_high[2];
    int tentative[2];
    int held[2];
    bit held_ended[2];
    bit held_good[2];
    bit port_reset[2];
    realtime release_min[2];
    realtime release_max[2];
    bit chip_reset;
    int epoch;
    expect_t expected_a[$];
    expect_t expected_b[$];
    int matched[2];
    int fate[int];
    int expected_length[int];
    bit overflowed[int];
    bit dead;
    int kill_port;
    string failure;

    function new();
      tag = 24'h00F1C1;
      tentative = '{-1, -1};
      held = '{-1, -1};
      held_ended = '{0, 0};
      held_good = '{0, 0};
      port_reset = '{1, 1};
      release_min = '{0.0, 0.0};
      release_max = '{0.0, 0.0};
      untagged_low = '{0, 0};
      untagged_high = '{0, 0};
      overflow_low = '{0, 0};
      overflow_high = '{0, 0};
      matched = '{0, 0};
      chip_reset = 0;
      epoch = 0;
      dead = 0;
      kill_port = -1;
      failure = "";
    endfunction

    function branch_state copy();
      branch_state other = new();
      other.tag = tag;
      other.schedule = schedule;
      other.history = history;
      other.counters = counters;
      other.untagged_low = untagged_low;
      other.untagged_high = untagged_high;
      other.overflow_low = overflow_low;
      other.overflow_high = overflow_high;
      other.tentative = tentative;
      other.held = held;
      other.held_ended = held_ended;
      other.held_good = held_good;
      other.port_reset = port_reset;
      other.release_min = release_min;
      other.release_max = release_max;
      other.chip_reset = chip_reset;
      other.epoch = epoch;
      other.expected_a = expected_a;
      other.expected_b = expected_b;
      other.matched = matched;
      other.fate = fate;
      other.expected_length = expected_length;
      other.overflowed = overflowed;
      other.dead = dead;
      other.kill_port = kill_port;
      other.failure = failure;
      return other;
    endfunction

    function void push_expect(int port, expect_t entry);
      if (port == 0) expected_a.push_back(entry);
      else expected_b.push_back(entry);
    endfunction

    function int expect_count(int port);
      return port == 0 ? expected_a.size() : expected_b.size();
    endfunction

    function expect_t expect_at(int port, int position);
      return port == 0 ? expected_a[position] : expected_b[position];
    endfunction

    function void expect_set(int port, int position, expect_t entry);
      if (port == 0) expected_a[position] = entry;
      else expected_b[position] = entry;
    endfunction

    function void expect_delete(int port, int position);
      if (port == 0) expected_a.delete(position);
      else expected_b.delete(position);
    endfunction

    function int expect_find(int port, int frame_id);
      for (int i = 0; i < expect_count(port); i++)
        if (expect_at(port, i).frame_id == frame_id) return i;
      return -1;
    endfunction

    function string signature();
      string text;
      text = $sformatf("%h|%0d|%0d%0d|%0d,%0d|%0d,%0d|%0d%0d%0d%0d|%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d|%0d,%0d|",
                       tag, epoch, port_reset[0], port_reset[1], tentative[0], tentative[1],
                       held[0], held[1], held_ended[0], held_ended[1], held_good[0], held_good[1],
                       untagged_low[0], untagged_high[0], untagged_low[1], untagged_high[1],
                       overflow_low[0], overflow_high[0], overflow_low[1], overflow_high[1],
                       matched[0], matched[1]);
      foreach (history[key]) text = {text, $sformatf("h%0d:%0d:%h:%h,", key, history[key].valid, history[key].top, history[key].bitmap)};
      foreach (counters[key]) text = {text, $sformatf("c%0d:%h,", key, counters[key])};
      foreach (schedule[key]) text = {text, $sformatf("s%0d:%h,", key, schedule[key])};
      foreach (expected_a[i]) text = {text, $sformatf("a%0d:%0d%0d%h%0d,", expected_a[i].frame_id, expected_a[i].done, expected_a[i].optional, expected_a[i].statuses, expected_a[i].length_low)};
      foreach (expected_b[i]) text = {text, $sformatf("b%0d:%0d%0d%h%0d,", expected_b[i].frame_id, expected_b[i].done, expected_b[i].optional, expected_b[i].statuses, expected_b[i].length_low)};
      foreach (fate[key])
        if (fate[key] == FATE_CLASSIFIED || fate[key] == FATE_TENTATIVE || fate[key] == FATE_HELD)
          text = {text, $sformatf("f%0d:%0d,", key, fate[key])};
      return text;
    endfunction
  endclass

  class reference_model;
    tt_frame frames[$];
    model_event pending[$];
    branch_state branches[$];
    completion_seen seen_a[$];
    completion_seen seen_b[$];
    int serial[4];
    int errors;
    int epoch;
    int branch_peak;
    realtime processed_until;
    bit verbose;
    local_time clock;

    function new();
      branch_state first = new();
      branches.push_back(first);
      clock = new();
      serial = '{0, 0, 0, 0};
      errors = 0;
      epoch = 0;
      branch_peak = 1;
      processed_until = 0;
      verbose = 0;
    endfunction

    // frames and events from the bench

    function int add_frame(tt_frame frame);
      frame.id = frames.size();
      frames.push_back(frame);
      return frame.id;
    endfunction

    function void post(model_event e);
      int position = pending.size();
      e.serial = serial[e.source];
      serial[e.source]++;
      while (position > 0 && pending[position-1].t_min > e.t_min) position--;
      pending.insert(position, e);
    endfunction

    function model_event frame_event(event_kind_t kind, tt_frame frame, realtime t_min, realtime t_max);
      model_event e = new();
      e.kind = kind;
      e.source = frame.port;
      e.frame = frame;
      e.port = frame.port;
      e.t_min = t_min;
      e.t_max = t_max;
      e.touch = frame.received >= 16 ? frame.stream() : TOUCH_NONE;
      return e;
    endfunction

    function void post_classify(tt_frame frame, realtime t_pin);
      post(frame_event(EV_CLASSIFY, frame, t_pin, t_pin + CLASSIFY_WINDOW));
    endfunction

    function void post_lookup(tt_frame frame, realtime t_pin);
      post(frame_event(EV_LOOKUP, frame, t_pin, t_pin + LOOKUP_WINDOW));
    endfunction

    function void post_end(tt_frame frame, realtime t_min, realtime t_max);
      post(frame_event(EV_END, frame, t_min, t_max));
    endfunction

    function void post_software(event_kind_t kind, int port, int table_id, int index, bit [63:0] data,
                                realtime t_min, realtime t_max, int touch);
      model_event e = new();
      e.kind = kind;
      e.source = (kind == EV_CHIP_RESET || kind == EV_CHIP_RELEASE) ? SOURCE_RESET : SOURCE_SOFTWARE;
      e.port = port;
      e.table_id = table_id;
      e.index = index;
      e.data = data;
      e.t_min = t_min;
      e.t_max = t_max;
      e.touch = touch;
      post(e);
    endfunction

    function void observe(completion_seen completion);
      completion.epoch = epoch;
      if (completion.port == 0) seen_a.push_back(completion);
      else seen_b.push_back(completion);
      match_all();
    endfunction

    function void chip_reset_seen();
      epoch++;
    endfunction

    // cluster processing

    function bit touches(model_event first, model_event second);
      if (first.touch == TOUCH_ALL || second.touch == TOUCH_ALL) return 1;
      if (first.touch == TOUCH_NONE || second.touch == TOUCH_NONE) return 0;
      return first.touch == second.touch;
    endfunction

    function bit must_precede(model_event first, model_event second);
      if (first.source == second.source) return first.serial < second.serial;
      if (first.t_max < second.t_min) return 1;
      if (second.t_max < first.t_min) return 0;
      if (!touches(first, second)) return first.t_min < second.t_min || (first.t_min == second.t_min && first.source < second.source);
      return 0;
    endfunction

    function void orders(ref model_event cluster[$], ref int result[$][$]);
      int chosen[$];
      bit placed[$];
      result.delete();
      foreach (cluster[i]) placed.push_back(0);
      extend(cluster, chosen, placed, result);
    endfunction

    function void extend(ref model_event cluster[$], ref int chosen[$], ref bit placed[$], ref int result[$][$]);
      if (chosen.size() == cluster.size()) begin
        result.push_back(chosen);
        return;
      end
      if (result.size() > 2000) return;
      foreach (cluster[i]) begin
        bit ready = !placed[i];
        if (ready) begin
          foreach (cluster[j])
            if (!placed[j] && j != i && must_precede(cluster[j], cluster[i])) ready = 0;
        end
        if (ready) begin
          placed[i] = 1;
          chosen.push_back(i);
          extend(cluster, chosen, placed, result);
          void'(chosen.pop_back());
          placed[i] = 0;
        end
      end
    endfunction

    function void advance(realtime now);
      while (pending.size() > 0) begin
        model_event cluster[$];
        realtime reach = pending[0].t_max;
        int count = 1;
        while (count < pending.size() && pending[count].t_min <= reach) begin
          if (pending[count].t_max > reach) reach = pending[count].t_max;
          count++;
        end
        if (reach + CLUSTER_LAG > now) return;
        for (int i = 0; i < count; i++) cluster.push_back(pending.pop_front());
        process(cluster);
      end
    endfunction

    function void flush();
      advance(1.0e18);
      match_all();
    endfunction

    function void process(model_event cluster[$]);
      int sequences[$][$];
      branch_state results[$];
      processed_until = cluster[0].t_min;
      if (cluster.size() == 1) sequences.push_back('{0});
      else orders(cluster, sequences);
      if (verbose) $display("MODEL %0.1f ns: %0d events, %0d orders, %0d branches, first %s", $realtime, cluster.size(), sequences.size(), branches.size(), cluster[0].name());
      foreach (branches[b]) begin
        foreach (sequences[s]) begin
          branch_state states[$];
          int order[$];
          order = sequences[s];
          states.push_back(sequences.size() == 1 ? branches[b] : branches[b].copy());
          foreach (order[k]) begin
            branch_state after[$];
            foreach (states[i]) apply(states[i], cluster[order[k]], after);
            states = after;
          end
          foreach (states[i]) results.push_back(states[i]);
        end
      end
      settle(results, cluster[0].name());
      if (branches.size() > branch_peak) branch_peak = branches.size();
      if (branches.size() > 3000) begin
        bench_miss($sformatf("model: %0d branches after %s, keeping 3000", branches.size(), cluster[0].name()));
        errors++;
        while (branches.size() > 3000) void'(branches.pop_back());
      end
      match_all();
    endfunction

    // keep the live branches, one of each state; if none is left, report and revive the dead ones
    function void settle(branch_state candidates[$], string context_text);
      branch_state alive[$];
      branch_state dead[$];
      string signatures[string];
      foreach (candidates[i]) begin
        if (candidates[i].dead) dead.push_back(candidates[i]);
        else alive.push_back(candidates[i]);
      end
      if (alive.size() > 1) begin
        branch_state unique_states[$];
        foreach (alive[i]) begin
          string key = alive[i].signature();
          if (!signatures.exists(key)) begin
            signatures[key] = "";
            unique_states.push_back(alive[i]);
          end
        end
        alive = unique_states;
      end
      if (alive.size() == 0 && dead.size() > 0) begin
        string reasons[string];
        errors++;
        bench_miss($sformatf("model: nothing that the specification allows matches the chip (at %s)", context_text));
        foreach (dead[i]) begin
          if (!reasons.exists(dead[i].failure) && reasons.num() < 4) begin
            reasons[dead[i].failure] = "";
            $display("  %s", dead[i].failure);
          end
        end
        // carry on with what was seen, so that one miss does not hide the rest of the run
        foreach (dead[i]) begin
          revive(dead[i]);
          if (i == 0 || alive.size() < 8) alive.push_back(dead[i]);
        end
      end
      branches = alive;
    endfunction

    function void revive(branch_state state);
      int port = state.kill_port;
      state.dead = 0;
      state.failure = "";
      state.kill_port = -1;
      if (port < 0) return;
      begin
        completion_seen seen = port == 0 ? seen_a[state.matched[port]] : seen_b[state.matched[port]];
        if (state.expect_count(port) > 0) begin
          tt_frame frame = frames[state.expect_at(port, 0).frame_id];
          if (frame.stream() == seen.stream && frame.seq() == seen.seq) state.expect_delete(port, 0);
        end
        state.matched[port]++;
      end
    endfunction

    function void kill(branch_state state, string text, int port = -1);
      state.dead = 1;
      state.kill_port = port;
      state.failure = $sformatf("%0.1f ns: %s", $realtime, text);
    endfunction

    // counters

    function counter_t counter_of(branch_state state, int port, int stream);
      int key = port * 256 + stream;
      if (!state.counters.exists(key)) begin
        counter_t unknown;
        unknown.good_low = 0;
        unknown.good_high = 16'hFFFF;
        unknown.drop_low = 0;
        unknown.drop_high = 8'hFF;
        unknown.error_low = 0;
        unknown.error_high = 8'hFF;
        return unknown;
      end
      return state.counters[key];
    endfunction

    function void count(branch_state state, int port, int stream, int field, bit certain);
      counter_t counter = counter_of(state, port, stream);
      case (field)
        0: begin
          if (certain) counter.good_low = add16(counter.good_low);
          counter.good_high = add16(counter.good_high);
        end
        1: begin
          if (certain) counter.drop_low = add8(counter.drop_low);
          counter.drop_high = add8(counter.drop_high);
        end
        default: begin
          if (certain) counter.error_low = add8(counter.error_low);
          counter.error_high = add8(counter.error_high);
        end
      endcase
      state.counters[port * 256 + stream] = counter;
    endfunction

    // one event on one branch

    function void apply(branch_state state, model_event e, ref branch_state after[$]);
      if (state.dead) begin
        after.push_back(state);
        return;
      end
      case (e.kind)
        EV_CLASSIFY: classify(state, e.frame, after);
        EV_LOOKUP: lookup_full(state, e.frame, after);
        EV_END: frame_end(state, e.frame, after);
        EV_PORT_RESET: begin
          port_reset(state, e.port, e.t_max);
          after.push_back(state);
        end
        EV_PORT_RELEASE: begin
          state.port_reset[e.port] = 0;
          state.release_min[e.port] = e.t_min;
          state.release_max[e.port] = e.t_max;
          after.push_back(state);
        end
        EV_CHIP_RESET: begin
          chip_reset(state, e.t_max);
          after.push_back(state);
        end
        EV_CHIP_RELEASE: begin
          state.chip_reset = 0;
          after.push_back(state);
        end
        EV_TABLE_WRITE: begin
          table_write(state, e.table_id, e.index, e.data);
          after.push_back(state);
        end
        EV_TAG_WRITE: begin
          state.tag = e.data[23:0];
          after.push_back(state);
        end
        EV_REGISTER_CLEAR: begin
          register_clear(state, e.index);
          after.push_back(state);
        end
        EV_TABLE_READ: begin
          table_read(state, e);
          after.push_back(state);
        end
        EV_REGISTER_READ: begin
          register_read(state, e);
          after.push_back(state);
        end
        EV_MEMORY_TEST: begin
          state.schedule.delete();
          state.history.delete();
          state.counters.delete();
          after.push_back(state);
        end
        default: after.push_back(state);
      endcase
    endfunction

    function void classify(branch_state state, tt_frame frame, ref branch_state after[$]);
      int port = frame.port;
      int key;
      bit [63:0] entry;
      int window_hits = 0;
      int window_misses = 0;
      if (state.fate.exists(frame.id) && state.fate[frame.id] == FATE_KILLED) begin
        after.push_back(state);
        return;
      end
      if (state.chip_reset || state.port_reset[port] || frame.t_start < state.release_min[port]) begin
        state.fate[frame.id] = FATE_KILLED;
        after.push_back(state);
        return;
      end
      if (frame.t_start <= state.release_max[port]) begin
        branch_state ignored = state.copy();
        ignored.fate[frame.id] = FATE_KILLED;
        after.push_back(ignored);
      end
      // A carrier with no byte after the delimiter may or may not count as a frame. Without a
      // delimiter the receiver may find a false one among the bytes and count a frame without the tag.
      if (frame.received == 0 || frame.bad_delimiter) begin
        state.untagged_high[port]++;
        state.fate[frame.id] = FATE_DROPPED;
        after.push_back(state);
        return;
      end
      if (frame.received < 18 || frame.ethertype() != state.tag[15:0] || frame.stream_high() != state.tag[23:16]) begin
        state.untagged_low[port]++;
        state.untagged_high[port]++;
        state.fate[frame.id] = FATE_DROPPED;
        after.push_back(state);
        return;
      end
      key = port * 256 + frame.stream();
      if (!state.schedule.exists(key)) begin
        kill(state, $sformatf("bench error: %s arrives for a schedule entry never written", frame.name()));
        after.push_back(state);
        return;
      end
      entry = state.schedule[key];
      if (!entry[11]) begin
        count(state, port, frame.stream(), 2, 1);
        state.fate[frame.id] = FATE_DROPPED;
        after.push_back(state);
        return;
      end
      if (entry[12]) begin
        int open = entry[35:13];
        int close = entry[58:36];
        for (int tick = frame.arrival_low; tick <= frame.arrival_high; tick++) begin
          bit in_window = open <= close ? (tick >= open && tick <= close) : (tick >= open || tick <= close);
          if (in_window) window_hits++;
          else window_misses++;
        end
      end else begin
        window_hits = 1;
      end
      if (window_misses > 0) begin
        branch_state late = window_hits > 0 ? state.copy() : state;
        count(late, port, frame.stream(), 2, 1);
        late.fate[frame.id] = FATE_DROPPED;
        after.push_back(late);
        if (window_hits == 0) return;
      end
      state.fate[frame.id] = FATE_CLASSIFIED;
      state.expected_length[frame.id] = entry[10:0];
      after.push_back(state);
    endfunction

    function bit tentative_is(branch_state state, int port, int stream, bit [15:0] seq);
      tt_frame other;
      if (state.tentative[port] < 0) return 0;
      other = frames[state.tentative[port]];
      return other.stream() == stream && other.seq() == seq;
    endfunction

    function expect_t new_expect(tt_frame frame, int epoch);
      expect_t entry;
      entry.frame_id = frame.id;
      entry.done = 0;
      entry.statuses = 0;
      entry.optional = 0;
      entry.length_low = 0;
      entry.length_high = frame.received;
      entry.epoch = epoch;
      return entry;
    endfunction

    // a frame that finds its staging buffer or frame queue full at the decision is refused
    function void lookup_full(branch_state state, tt_frame frame, ref branch_state after[$]);
      bit needs_room = state.fate.exists(frame.id) && state.fate[frame.id] == FATE_CLASSIFIED &&
                       !state.port_reset[frame.port] && !state.chip_reset;
      if (needs_room && (frame.may_find_full || frame.must_find_full)) begin
        branch_state refused = frame.must_find_full ? state : state.copy();
        count(refused, frame.port, frame.stream(), 2, 1);
        refused.overflow_low[frame.port]++;
        refused.overflow_high[frame.port]++;
        refused.fate[frame.id] = FATE_REFUSED;
        after.push_back(refused);
        if (frame.must_find_full) return;
      end
      lookup(state, frame);
      after.push_back(state);
    endfunction

    function void lookup(branch_state state, tt_frame frame);
      int port = frame.port;
      int other = 1 - port;
      int stream = frame.stream();
      bit [15:0] seq = frame.seq();
      history_t record;
      int verdict;
      if (!state.fate.exists(frame.id) || state.fate[frame.id] != FATE_CLASSIFIED) return;
      if (state.port_reset[port] || state.chip_reset) begin
        state.fate[frame.id] = FATE_KILLED;
        return;
      end
      if (tentative_is(state, other, stream, seq)) begin
        if (state.held[port] < 0) begin
          state.held[port] = frame.id;
          state.held_ended[port] = 0;
          state.held_good[port] = 0;
          state.fate[frame.id] = FATE_HELD;
          state.push_expect(port, new_expect(frame, state.epoch));
        end else begin
          count(state, port, stream, 1, 1);
          state.fate[frame.id] = FATE_DROPPED;
        end
        return;
      end
      if (!state.history.exists(stream)) begin
        kill(state, $sformatf("bench error: %s looks up a history record never written", frame.name()));
        return;
      end
      record = state.history[stream];
      verdict = history_decide(record, seq);
      if (verdict != 0) begin
        count(state, port, stream, 1, 1);
        state.fate[frame.id] = FATE_DROPPED;
        return;
      end
      state.tentative[port] = frame.id;
      state.fate[frame.id] = FATE_TENTATIVE;
      state.push_expect(port, new_expect(frame, state.epoch));
    endfunction

    function bit frame_good(branch_state state, tt_frame frame, bit overflow);
      int expected = state.expected_length.exists(frame.id) ? state.expected_length[frame.id] : 0;
      if (overflow || frame.timed_out() || frame.error_byte >= 0) return 0;
      if (frame.received > MAX_LENGTH) return 0;
      if (expected != 0 && expected != frame.received) return 0;
      return frame.crc_good();
    endfunction

    function void finish_expect(branch_state state, int port, tt_frame frame, int status, int length_low, int length_high);
      int position = state.expect_find(port, frame.id);
      expect_t entry;
      if (position < 0) return;
      entry = state.expect_at(port, position);
      entry.done = 1;
      entry.statuses = 4'b1 << status;
      entry.length_low = length_low;
      entry.length_high = length_high;
      state.expect_set(port, position, entry);
    endfunction

    function void drop_expect(branch_state state, int port, int frame_id);
      int position = state.expect_find(port, frame_id);
      if (position >= 0) state.expect_delete(port, position);
    endfunction

    function void commit(branch_state state, tt_frame frame);
      int stream = frame.stream();
      if (!state.history.exists(stream)) return;
      state.history[stream] = history_commit(state.history[stream], frame.seq());
    endfunction

    function void failed_length(tt_frame frame, int status, output int low, output int high);
      low = frame.received;
      high = frame.received;
      if (status == STATUS_OVERFLOW) low = 0;
      else if (frame.timed_out()) low = frame.received > 8 ? (frame.received & ~3) - 8 : 0;
      else if (frame.received > MAX_LENGTH) low = MAX_LENGTH + 1;
    endfunction

    // the tentative frame of one port failed or went away, so the other port's held copy goes on
    function void release_held(branch_state state, int port);
      int holder = 1 - port;
      int held_id = state.held[holder];
      tt_frame copy;
      if (held_id < 0) return;
      copy = frames[held_id];
      state.held[holder] = -1;
      if (state.held_ended[holder]) begin
        if (state.held_good[holder]) begin
          commit(state, copy);
          count(state, holder, copy.stream(), 0, 1);
          finish_expect(state, holder, copy, STATUS_GOOD, copy.received, copy.received);
          state.fate[held_id] = FATE_DONE;
        end
      end else begin
        state.tentative[holder] = held_id;
        state.fate[held_id] = FATE_TENTATIVE;
      end
      state.held_ended[holder] = 0;
      state.held_good[holder] = 0;
    endfunction

    function void frame_end(branch_state state, tt_frame frame, ref branch_state after[$]);
      if (frame.may_overflow && !frame.must_overflow) begin
        branch_state spilled = state.copy();
        end_with(spilled, frame, 1);
        after.push_back(spilled);
      end
      end_with(state, frame, frame.must_overflow);
      after.push_back(state);
    endfunction

    function void end_with(branch_state state, tt_frame frame, bit overflow);
      int port = frame.port;
      int other = 1 - port;
      int fate = state.fate.exists(frame.id) ? state.fate[frame.id] : FATE_NONE;
      bit good;
      int status;
      int low;
      int high;
      if (fate == FATE_NONE || fate == FATE_CLASSIFIED) begin
        // ended before its lookup: too short to carry a sequence number, or the port was reset
        if (fate == FATE_CLASSIFIED) state.fate[frame.id] = FATE_KILLED;
        return;
      end
      if (fate == FATE_DROPPED) begin
        if (overflow) state.overflow_high[port]++;
        return;
      end
      if (fate != FATE_TENTATIVE && fate != FATE_HELD) return;
      good = frame_good(state, frame, overflow);
      if (overflow) begin
        state.overflow_low[port]++;
        state.overflow_high[port]++;
      end
      status = overflow ? STATUS_OVERFLOW : STATUS_FAILED;
      if (fate == FATE_HELD) begin
        if (good) begin
          state.held_ended[port] = 1;
          state.held_good[port] = 1;
        end else begin
          drop_expect(state, port, frame.id);
          state.held[port] = -1;
          state.held_ended[port] = 0;
          state.fate[frame.id] = FATE_DONE;
          count(state, port, frame.stream(), 2, 1);
        end
        return;
      end
      state.tentative[port] = -1;
      state.fate[frame.id] = FATE_DONE;
      if (good) begin
        commit(state, frame);
        count(state, port, frame.stream(), 0, 1);
        finish_expect(state, port, frame, STATUS_GOOD, frame.received, frame.received);
        if (state.held[other] >= 0) begin
          int held_id = state.held[other];
          drop_expect(state, other, held_id);
          count(state, other, frames[held_id].stream(), 1, 1);
          state.fate[held_id] = FATE_DONE;
          state.held[other] = -1;
          state.held_ended[other] = 0;
          state.held_good[other] = 0;
        end
      end else begin
        failed_length(frame, status, low, high);
        finish_expect(state, port, frame, status, low, high);
        count(state, port, frame.stream(), 2, 1);
        release_held(state, port);
      end
    endfunction

    function void port_reset(branch_state state, int port, realtime t_reset);
      int other = 1 - port;
      state.port_reset[port] = 1;
      if (state.tentative[port] >= 0) begin
        int id = state.tentative[port];
        int position = state.expect_find(port, id);
        if (position >= 0) begin
          expect_t entry = state.expect_at(port, position);
          entry.done = 1;
          entry.optional = 1;
          entry.statuses = 4'b0100;
          entry.length_low = 0;
          entry.length_high = frames[id].received;
          state.expect_set(port, position, entry);
        end
        count(state, port, frames[id].stream(), 2, 0);
        state.fate[id] = FATE_KILLED;
        state.tentative[port] = -1;
        release_held(state, port);
      end
      if (state.held[port] >= 0) begin
        int id = state.held[port];
        drop_expect(state, port, id);
        count(state, port, frames[id].stream(), 1, 0);
        count(state, port, frames[id].stream(), 2, 0);
        state.fate[id] = FATE_KILLED;
        state.held[port] = -1;
        state.held_ended[port] = 0;
        state.held_good[port] = 0;
      end
      // A frame that ended good before the reset keeps its place and goes out whole. Any other that
      // waits for the channel is dropped, or goes out whole if it was already on its way.
      for (int i = 0; i < state.expect_count(port); i++) begin
        expect_t entry = state.expect_at(port, i);
        if (entry.epoch != state.epoch) continue;
        if (entry.done && entry.statuses == 4'b0001) continue;
        entry.optional = 1;
        entry.statuses = entry.statuses | 4'b0100;
        entry.length_low = 0;
        state.expect_set(port, i, entry);
      end
      // frames on the wire are cut off
      foreach (frames[i]) begin
        if (frames[i].port != port) continue;
        if (frames[i].t_start > t_reset) continue;
        if (!state.fate.exists(i)) state.fate[i] = FATE_KILLED;
        else if (state.fate[i] == FATE_CLASSIFIED) state.fate[i] = FATE_KILLED;
      end
    endfunction

    function void chip_reset(branch_state state, realtime t_reset);
      for (int port = 0; port < 2; port++) begin
        for (int i = 0; i < state.expect_count(port); i++) begin
          expect_t entry = state.expect_at(port, i);
          entry.optional = 1;
          if (!entry.done) begin
            entry.done = 1;
            entry.statuses = 4'b1111;
            entry.length_low = 0;
          end
          state.expect_set(port, i, entry);
        end
        state.tentative[port] = -1;
        state.held[port] = -1;
        state.held_ended[port] = 0;
        state.held_good[port] = 0;
        state.port_reset[port] = 1;
        state.untagged_low[port] = 0;
        state.untagged_high[port] = 0;
        state.overflow_low[port] = 0;
        state.overflow_high[port] = 0;
      end
      foreach (state.fate[id])
        if (state.fate[id] != FATE_DONE && state.fate[id] != FATE_DROPPED) state.fate[id] = FATE_KILLED;
      foreach (frames[i])
        if (!state.fate.exists(i) && frames[i].t_start <= t_reset) state.fate[i] = FATE_KILLED;
      state.tag = 24'h00F1C1;
      state.chip_reset = 1;
      state.epoch++;
    endfunction

    function void table_write(branch_state state, int table_id, int index, bit [63:0] data);
      case (table_id)
        TABLE_SCHEDULE_A: state.schedule[index] = data;
        TABLE_SCHEDULE_B: state.schedule[256 + index] = data;
        TABLE_HISTORY: begin
          state.history[index] = history_from_entry(data);
        end
        TABLE_COUNTERS_A: state.counters[index] = counter_exact(data[31:0]);
        TABLE_COUNTERS_B: state.counters[256 + index] = counter_exact(data[31:0]);
        default: ;
      endcase
    endfunction

    function void register_clear(branch_state state, int address);
      case (address)
        REG_UNTAGGED_A: begin
          state.untagged_low[0] = 0;
          state.untagged_high[0] = 0;
        end
        REG_UNTAGGED_B: begin
          state.untagged_low[1] = 0;
          state.untagged_high[1] = 0;
        end
        REG_OVERFLOW_A: begin
          state.overflow_low[0] = 0;
          state.overflow_high[0] = 0;
        end
        REG_OVERFLOW_B: begin
          state.overflow_low[1] = 0;
          state.overflow_high[1] = 0;
        end
        default: ;
      endcase
    endfunction

    function void table_read(branch_state state, model_event e);
      case (e.table_id)
        TABLE_HISTORY: begin
          history_t record;
          if (!state.history.exists(e.index)) return;
          record = state.history[e.index];
          if (history_to_entry(record) != e.data)
            kill(state, $sformatf("history entry %0d read %h, expected %h", e.index, e.data, history_to_entry(record)));
        end
        TABLE_COUNTERS_A, TABLE_COUNTERS_B: begin
          int port = e.table_id == TABLE_COUNTERS_A ? 0 : 1;
          counter_t counter = counter_of(state, port, e.index);
          bit [15:0] good = e.data[15:0];
          bit [7:0] dropped = e.data[23:16];
          bit [7:0] failed = e.data[31:24];
          if (good < counter.good_low || good > counter.good_high ||
              dropped < counter.drop_low || dropped > counter.drop_high ||
              failed < counter.error_low || failed > counter.error_high)
            kill(state, $sformatf("counters %s entry %0d read good %0d dropped %0d errors %0d, expected good %0d..%0d dropped %0d..%0d errors %0d..%0d",
                                  port == 0 ? "A" : "B", e.index, good, dropped, failed,
                                  counter.good_low, counter.good_high, counter.drop_low, counter.drop_high,
                                  counter.error_low, counter.error_high));
        end
        TABLE_SCHEDULE_A, TABLE_SCHEDULE_B: begin
          int key = (e.table_id == TABLE_SCHEDULE_A ? 0 : 256) + e.index;
          if (state.schedule.exists(key) && state.schedule[key] != e.data)
            kill(state, $sformatf("schedule entry %0d read %h, expected %h", e.index, e.data, state.schedule[key]));
        end
        default: ;
      endcase
    endfunction

    function void register_read(branch_state state, model_event e);
      int low;
      int high;
      int value = int'(e.data[31:0]);
      case (e.index)
        REG_UNTAGGED_A: begin low = state.untagged_low[0]; high = state.untagged_high[0]; end
        REG_UNTAGGED_B: begin low = state.untagged_low[1]; high = state.untagged_high[1]; end
        REG_OVERFLOW_A: begin low = state.overflow_low[0]; high = state.overflow_high[0]; end
        REG_OVERFLOW_B: begin low = state.overflow_low[1]; high = state.overflow_high[1]; end
        default: return;
      endcase
      if (value < low || value > high)
        kill(state, $sformatf("register %h read %0d, expected %0d..%0d", e.index, value, low, high));
    endfunction

    // completions against each branch

    function string compare(expect_t entry, completion_seen seen);
      tt_frame frame = frames[entry.frame_id];
      int padded;
      if (seen.stream != frame.stream() || seen.seq != frame.seq())
        return $sformatf("expected %s next", frame.name());
      if (!entry.statuses[seen.status])
        return $sformatf("%s: status %0d, expected one of %b", frame.name(), seen.status, entry.statuses);
      if (seen.length < entry.length_low || seen.length > entry.length_high)
        return $sformatf("%s: length %0d, expected %0d..%0d", frame.name(), seen.length, entry.length_low, entry.length_high);
      if (seen.arrival < frame.arrival_low || seen.arrival > frame.arrival_high)
        return $sformatf("%s: arrival time %0d, expected %0d..%0d", frame.name(), seen.arrival, frame.arrival_low, frame.arrival_high);
      padded = (frame.received + 3) & ~3;
      foreach (seen.written[i]) begin
        if (!seen.written[i]) begin
          if (seen.status == STATUS_GOOD && i < padded)
            return $sformatf("%s: byte %0d of the buffer never written", frame.name(), i);
          continue;
        end
        if (i >= padded) begin
          if (seen.status == STATUS_GOOD)
            return $sformatf("%s: byte %0d written beyond the frame", frame.name(), i);
          if (seen.data[i] != 0 && seen.status != STATUS_RESET)
            return $sformatf("%s: byte %0d beyond the frame is %h", frame.name(), i, seen.data[i]);
          continue;
        end
        if (i >= frame.received) begin
          if (seen.data[i] != 0) return $sformatf("%s: pad byte %0d is %h, not 0", frame.name(), i, seen.data[i]);
          continue;
        end
        if (seen.data[i] != frame.bytes[i] && !(seen.status == STATUS_RESET && seen.data[i] == 0))
          return $sformatf("%s: byte %0d is %h, sent %h", frame.name(), i, seen.data[i], frame.bytes[i]);
      end
      if (seen.status == STATUS_GOOD && seen.written.size() < padded)
        return $sformatf("%s: only %0d of %0d bytes written before the completion", frame.name(), seen.written.size(), padded);
      return "";
    endfunction

    function void match_branch(branch_state state, int port);
      while (!state.dead) begin
        completion_seen seen;
        expect_t entry;
        string verdict;
        if (state.matched[port] >= (port == 0 ? seen_a.size() : seen_b.size())) return;
        seen = port == 0 ? seen_a[state.matched[port]] : seen_b[state.matched[port]];
        if (seen.epoch > state.epoch) return;
        if (state.expect_count(port) == 0) return;
        entry = state.expect_at(port, 0);
        if (entry.epoch < seen.epoch) begin
          if (entry.optional) begin
            state.expect_delete(port, 0);
            continue;
          end
          kill(state, $sformatf("no completion for %s before rst_n", frames[entry.frame_id].name()), port);
          return;
        end
        if (!entry.done) return;
        verdict = compare(entry, seen);
        if (verdict == "") begin
          state.expect_delete(port, 0);
          state.matched[port]++;
        end else if (entry.optional) begin
          state.expect_delete(port, 0);
        end else begin
          kill(state, {seen.name(), ": ", verdict}, port);
        end
      end
    endfunction

    function void match_all();
      branch_state candidates[$];
      bit changed = 0;
      foreach (branches[b]) begin
        int matched_before = branches[b].matched[0] + branches[b].matched[1];
        match_branch(branches[b], 0);
        match_branch(branches[b], 1);
        if (branches[b].dead || branches[b].matched[0] + branches[b].matched[1] != matched_before) changed = 1;
        candidates.push_back(branches[b]);
      end
      if (changed) settle(candidates, "a completion");
    endfunction

    // end of run: every branch that is left must have seen exactly what it expects

    function int finish();
      string failures[$];
      int complete = 0;
      flush();
      foreach (branches[b]) begin
        string missing = "";
        for (int port = 0; port < 2; port++) begin
          int seen_count = port == 0 ? seen_a.size() : seen_b.size();
          if (branches[b].matched[port] < seen_count) begin
            completion_seen seen = port == 0 ? seen_a[branches[b].matched[port]] : seen_b[branches[b].matched[port]];
            missing = {missing, "unexpected ", seen.name(), "; "};
          end
          for (int i = 0; i < branches[b].expect_count(port); i++) begin
            expect_t entry = branches[b].expect_at(port, i);
            if (!entry.optional) missing = {missing, $sformatf("no completion for %s (done %0d, status %b); ", frames[entry.frame_id].name(), entry.done, entry.statuses)};
          end
        end
        if (missing == "") complete++;
        else if (failures.size() < 3) failures.push_back(missing);
      end
      if (complete == 0) begin
        errors++;
        bench_miss("model: at the end of the run no allowed outcome matches the completions seen");
        foreach (failures[i]) $display("  %s", failures[i]);
      end
      return errors;
    endfunction
  endclass

endpackage

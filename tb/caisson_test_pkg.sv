`timescale 1ns/1ps

`include "caisson_fault_pkg.svh"

package caisson_test_pkg;
  import caisson_model_pkg::*;
  import caisson_tb_pkg::*;
  import caisson_bfm_pkg::*;

  class caisson_test;
    virtual host_pins host;
    rmii_transmitter network_a;
    rmii_transmitter network_b;
    spi_master spi;
    jtag_master jtag;
    string test_name;
    int seed;
    random_source random;
    realtime watchdog_ns = 5.0e6;
    realtime t_reset_release = 0;
    bit [1:0] control_value = 2'b11;
    realtime t_pps = 0;
    int pps_count = 0;
    bit traffic_on = 0;
    bit data_low_known = 0;
    bit data_high_known = 0;
    bit [31:0] data_low_cache = 0;
    bit [31:0] data_high_cache = 0;
    int streams_used[$];
    int latency_worst = 0;

    function new(virtual host_pins host, virtual rmii_pins pins_a, virtual rmii_pins pins_b,
                 virtual spi_pins spi_pins, virtual jtag_pins jtag_pins, string test_name, int seed);
      this.host = host;
      network_a = new(pins_a, 0);
      network_b = new(pins_b, 1);
      spi = new(spi_pins);
      jtag = new(jtag_pins);
      this.test_name = test_name;
      this.seed = seed;
      random = new(seed);
    endfunction

    task run();
      case (test_name)
        "workload": run_workload();
        "first_wrap_restart": run_first_wrap_restart();
        "bad_copy": run_bad_copy();
        "reset_port_a": run_port_reset(0);
        "reset_port_b": run_port_reset(1);
        "clock_stop": run_clock_stop();
        "reset_chip": run_reset_chip();
        "max_frames": run_max_frames();
        "backpressure": run_backpressure();
        "spi_traffic": run_spi_traffic();
        "mbist": run_mbist();
        "review_cases": run_review_cases();
        default: begin
          bench_miss($sformatf("unknown run %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      end_run();
    endtask

    task core_cycles(int count);
      repeat (count) @(posedge host.core_clk);
    endtask

    task wait_ns(realtime delay);
      #(delay);
    endtask

    task start_networks(realtime period_a, realtime period_b, realtime phase_b);
      network_a.start(period_a, 1.3);
      network_b.start(period_b, phase_b);
    endtask

    // The pin rises 2 ns after a core_clk edge, and its edge cycle is two cycles on. A given edge
    // cycle is met where it is still ahead.
    task pulse_pps(longint edge_cycle = 0);
      do @(posedge host.core_clk); while (core_edges + 2 < edge_cycle);
      #(2.0);
      host.pps = 1;
      if (edge_cycle > 0 && core_edges + 2 != edge_cycle)
        bench_miss($sformatf("bench: pps edge in cycle %0d, planned for %0d", core_edges + 2, edge_cycle));
      model.clock.restart(core_edges + 2, core_edges + 2);
      t_pps = $realtime;
      pps_count++;
      #(200.0);
      host.pps = 0;
    endtask

    // rst_n falls 1 ns after a core edge, or at fall_at where given
    task chip_reset(int cycles, realtime fall_at = 0);
      if (fall_at > 0) begin
        #(fall_at - $realtime);
      end else begin
        @(posedge host.core_clk);
        #(1.0);
      end
      host.rst_n = 0;
      host.checking = 0;
      model.chip_reset_seen();
      scoreboard.chip_reset();
      model.post_software(EV_CHIP_RESET, 0, 0, 0, 0, $realtime, $realtime + 2 * core_period, TOUCH_ALL);
      core_cycles(cycles);
      #(core_period / 3);
      host.rst_n = 1;
      t_reset_release = $realtime;
      model.clock.reset(core_edges + 1, core_edges + 2);
      control_value = 2'b11;
      data_low_known = 0;
      data_high_known = 0;
      model.post_software(EV_CHIP_RELEASE, 0, 0, 0, 0, $realtime, $realtime + 4 * core_period, TOUCH_ALL);
      fork
        begin
          core_cycles(6);
          host.checking = 1;
        end
      join_none
    endtask

    // registers

    task reg_write(bit [6:0] address, bit [31:0] data);
      bit [31:0] unused;
      spi.transfer(1, address, data, unused);
    endtask

    task reg_read(bit [6:0] address, output bit [31:0] data);
      spi.transfer(0, address, 32'h0, data);
      if (spi.unknown_bits != 0) begin
        bench_miss($sformatf("spi: %0d unknown bits on spi_miso reading register %h", spi.unknown_bits, address));
        spi.unknown_bits = 0;
      end
    endtask

    task reg_expect(bit [6:0] address, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        bench_miss($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    endtask

    // Waits until the next transaction can start so that its rising spi_sclk edge edge_offset
    // after spi_cs_n falls comes half a core cycle after a core_clk edge, in the given cycle or the
    // first one that can still be met. The edge's cycle is then known without a race.
    task spi_align(realtime edge_offset, longint cycle = 0);
      longint target;
      realtime delay;
      if ($realtime < spi.last_deselect + spi.deselect_time) #(spi.last_deselect + spi.deselect_time - $realtime);
      do @(posedge host.core_clk);
      while (core_edges + longint'($ceil(edge_offset / core_period)) + 2 < cycle);
      target = core_edges + longint'($ceil(edge_offset / core_period)) + 1;
      if (cycle > target) target = cycle;
      delay = (target - core_edges) * core_period + core_period / 2 - edge_offset;
      #(delay);
    endtask

    function realtime command_edge();
      return 15 * spi.half_period;
    endfunction

    function realtime last_edge();
      return 79 * spi.half_period;
    endfunction

    // TIME read in the given cycle (the cycle after the command byte is taken) or the first
    // after it, against the model's count
    task time_expect(string what, longint cycle = 0, output int value);
      bit [31:0] data;
      int low;
      int high;
      spi_align(command_edge(), cycle - 3);
      reg_read(REG_TIME, data);
      value = data[22:0];
      if (cycle > 0 && spi.command_cycle + 3 != cycle)
        bench_miss($sformatf("bench: TIME read in cycle %0d, planned for %0d", spi.command_cycle + 3, cycle));
      model.clock.range(spi.command_cycle + 3, spi.command_cycle + 3, low, high);
      if (data[31:23] != 0 || value < low || value > high)
        bench_miss($sformatf("%s: TIME reads %h in cycle %0d (%0d after the origin), count %0d..%0d at increment %h",
                             what, data, spi.command_cycle + 3, spi.command_cycle + 3 - model.clock.origin(),
                             low, high, model.clock.current()));
    endtask

    // a TICK_INCREMENT write added from the given cycle, or the first after it
    task increment_write(bit [31:0] value, longint cycle = 0);
      spi_align(last_edge(), cycle - 4);
      reg_write(REG_TICK_INCREMENT, value);
      if (cycle > 0 && spi.last_edge_cycle + 4 != cycle)
        bench_miss($sformatf("bench: TICK_INCREMENT added from cycle %0d, planned for %0d", spi.last_edge_cycle + 4, cycle));
      model.clock.write(spi.last_edge_cycle + 4, spi.last_edge_cycle + 4, value);
    endtask

    function realtime write_taken_latest();
      return spi.t_last_edge + 4 * core_period;
    endfunction

    function realtime release_latest();
      return write_taken_latest() + 3 * core_period;
    endfunction

    task control_write(bit [1:0] value);
      reg_write(REG_CONTROL, {30'h0, value});
      for (int port = 0; port < 2; port++) begin
        if (value[port] && !control_value[port])
          model.post_software(EV_PORT_RESET, port, 0, 0, 0, spi.t_last_edge, write_taken_latest(), TOUCH_ALL);
        if (!value[port] && control_value[port])
          model.post_software(EV_PORT_RELEASE, port, 0, 0, 0, spi.t_last_edge, release_latest(), TOUCH_ALL);
      end
      control_value = value;
    endtask

    task tag_write(bit [23:0] tag);
      reg_write(REG_TAG, {8'h0, tag});
      model.post_software(EV_TAG_WRITE, 0, 0, 0, {40'h0, tag}, spi.t_last_edge, write_taken_latest(), TOUCH_ALL);
    endtask

    // tables

    function bit [63:0] schedule_entry(int expected_length, bit valid = 1, bit window_on = 0,
                                                  int open = 0, int close = 0);
      return {5'h0, 23'(close), 23'(open), window_on, valid, 11'(expected_length)};
    endfunction

    function bit [31:0] ring_entry(int stream, int size_log2 = 2, int next = 0);
      return {8'(next), 4'(size_log2), 20'(20'h10000 + 8 * stream)};
    endfunction

    function bit wide_table(int table_id);
      return table_id <= TABLE_HISTORY;
    endfunction

    task wait_table_idle(output realtime t_done);
      bit [31:0] value;
      int polls = 0;
      do begin
        reg_read(REG_TABLE_CONTROL, value);
        polls++;
      end while (value[31] && polls < 50);
      if (value[31]) bench_miss("table access still busy after 50 polls");
      t_done = spi.t_command + REGISTER_WINDOW;
    endtask

    task table_write(int table_id, int index, bit [63:0] data, bit poll = 0);
      realtime t_start;
      realtime t_done;
      int touch = table_id == TABLE_BUFFER_POINTER ? TOUCH_NONE : index;
      if (!data_low_known || data_low_cache != data[31:0]) begin
        reg_write(REG_TABLE_DATA_LOW, data[31:0]);
        data_low_cache = data[31:0];
        data_low_known = 1;
      end
      if (wide_table(table_id) && (!data_high_known || data_high_cache != data[63:32])) begin
        reg_write(REG_TABLE_DATA_HIGH, data[63:32]);
        data_high_cache = data[63:32];
        data_high_known = 1;
      end
      reg_write(REG_TABLE_CONTROL, 32'h1000 | (table_id << 8) | index);
      t_start = spi.t_last_edge;
      if (poll || traffic_on) wait_table_idle(t_done);
      else t_done = t_start + 1000.0;
      model.post_software(EV_TABLE_WRITE, 0, table_id, index, data, t_start, t_done, touch);
      if (table_id == TABLE_BUFFER_POINTER) begin
        if (traffic_on) scoreboard.change_ring(index, data[31:0]);
        else scoreboard.set_ring(index, data[31:0]);
      end
    endtask

    task table_read(int table_id, int index, output bit [63:0] data);
      realtime t_start;
      realtime t_done;
      data = 0;
      reg_write(REG_TABLE_CONTROL, (table_id << 8) | index);
      t_start = spi.t_last_edge;
      wait_table_idle(t_done);
      reg_read(REG_TABLE_DATA_LOW, data[31:0]);
      if (wide_table(table_id)) reg_read(REG_TABLE_DATA_HIGH, data[63:32]);
      data_low_known = 0;
      data_high_known = 0;
      model.post_software(EV_TABLE_READ, 0, table_id, index, data, t_start, t_done, index);
    endtask

    task counted_register_read(bit [6:0] address);
      bit [31:0] value;
      reg_read(address, value);
      model.post_software(EV_REGISTER_READ, 0, 0, address, {32'h0, value}, spi.t_select, spi.t_command + REGISTER_WINDOW, TOUCH_ALL);
    endtask

    task counted_register_clear(bit [6:0] address);
      reg_write(address, 32'h0);
      model.post_software(EV_REGISTER_CLEAR, 0, 0, address, 0, spi.t_last_edge, write_taken_latest(), TOUCH_ALL);
    endtask

    task configure_stream(int stream, bit [63:0] schedule, int ring_log2 = 2, int ring_next = 0,
                                    bit [63:0] schedule_b = 64'h1);
      table_write(TABLE_SCHEDULE_A, stream, schedule);
      table_write(TABLE_SCHEDULE_B, stream, schedule_b == 64'h1 ? schedule : schedule_b);
      table_write(TABLE_HISTORY, stream, 64'h0);
      table_write(TABLE_COUNTERS_A, stream, 64'h0);
      table_write(TABLE_COUNTERS_B, stream, 64'h0);
      table_write(TABLE_BUFFER_POINTER, stream, {32'h0, ring_entry(stream, ring_log2, ring_next)});
      foreach (streams_used[i]) if (streams_used[i] == stream) return;
      streams_used.push_back(stream);
    endtask

    task configure_streams(int first, int count, bit [63:0] schedule);
      for (int stream = first; stream < first + count; stream++) table_write(TABLE_SCHEDULE_A, stream, schedule);
      for (int stream = first; stream < first + count; stream++) table_write(TABLE_SCHEDULE_B, stream, schedule);
      for (int stream = first; stream < first + count; stream++) table_write(TABLE_HISTORY, stream, 64'h0);
      for (int stream = first; stream < first + count; stream++) table_write(TABLE_COUNTERS_A, stream, 64'h0);
      for (int stream = first; stream < first + count; stream++) table_write(TABLE_COUNTERS_B, stream, 64'h0);
      for (int stream = first; stream < first + count; stream++)
        table_write(TABLE_BUFFER_POINTER, stream, {32'h0, ring_entry(stream, 2, stream % 4)});
      for (int stream = first; stream < first + count; stream++) streams_used.push_back(stream);
    endtask

    // run start and end

    task start_run(int completion_size_log2 = 5);
      bit [31:0] value;
      model = new();
      scoreboard = new(model);
      jtag.pins.trst_n = 0;
      host.rst_n = 0;
      core_cycles(3);
      #(1.0);
      host.rst_n = 1;
      t_reset_release = $realtime;
      model.clock.reset(core_edges + 1, core_edges + 2);
      model.post_software(EV_CHIP_RELEASE, 0, 0, 0, 0, $realtime, $realtime + 4 * core_period, TOUCH_ALL);
      core_cycles(6);
      host.checking = 1;
      #(30.0);
      jtag.pins.trst_n = 1;
      reg_expect(REG_ID, 32'hFFFFFFFF, CHIP_ID, "ID after rst_n");
      reg_expect(REG_CONTROL, 32'hFFFFFFFF, 32'h3, "CONTROL after rst_n");
      reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after rst_n");
      increment_write(grade_increment(core_period));
      pulse_pps();
      reg_write(REG_COMPLETION_BASE, 32'h40000000);
      reg_write(REG_COMPLETION_SIZE, completion_size_log2);
      scoreboard.completion_settings(32'h40000000, completion_size_log2);
    endtask

    task wait_quiet(realtime quiet_ns = 20000.0);
      wait (!network_a.busy && !network_b.busy);
      do #(2000.0); while ($realtime - host.last_take < quiet_ns || host.valid === 1'b1);
    endtask

    task read_latency();
      bit [31:0] value;
      reg_read(REG_LATENCY_A, value);
      if (value[3:0] > latency_worst) latency_worst = value[3:0];
      if (value[3:0] > 11) bench_miss($sformatf("LATENCY_A is %0d cycles, above 11", value[3:0]));
      reg_read(REG_LATENCY_B, value);
      if (value[3:0] > latency_worst) latency_worst = value[3:0];
      if (value[3:0] > 11) bench_miss($sformatf("LATENCY_B is %0d cycles, above 11", value[3:0]));
    endtask

    // the next-slot field has moved once for every frame that sent data
    task check_ring(int stream);
      bit [63:0] entry;
      ring slot_ring;
      if (!scoreboard.rings.exists(stream)) return;
      slot_ring = scoreboard.rings[stream];
      if (slot_ring.change_pending) return;
      table_read(TABLE_BUFFER_POINTER, stream, entry);
      if (entry[31:0] != {8'(slot_ring.next), 4'(slot_ring.size_log2), slot_ring.base})
        bench_miss($sformatf("buffer pointer entry %0d reads %h, expected next slot %0d of %0d at block %h",
                             stream, entry[31:0], slot_ring.next, 1 << slot_ring.size_log2, slot_ring.base));
    endtask

    task end_run();
      bit [31:0] value;
      bit [63:0] entry;
      traffic_on = 0;
      wait_quiet();
      read_latency();
      reg_read(REG_QUEUE, value);
      if (value[7:0] != 0) bench_miss($sformatf("QUEUE level is %0d after the traffic drained", value[7:0]));
      if (value[15:8] > 16) bench_miss($sformatf("QUEUE highest level %0d is above its 16 entries", value[15:8]));
      foreach (streams_used[i]) begin
        table_read(TABLE_COUNTERS_A, streams_used[i], entry);
        table_read(TABLE_COUNTERS_B, streams_used[i], entry);
        check_ring(streams_used[i]);
      end
      counted_register_read(7'h0A);
      counted_register_read(7'h0B);
      counted_register_read(7'h0C);
      counted_register_read(7'h0D);
      #(1000.0);
      void'(model.finish());
      scoreboard.finish();
      if (jtag.unknown_bits != 0) bench_miss($sformatf("tdo unknown on %0d sampled bits", jtag.unknown_bits));
      $display("run %s: %0d frames sent, %0d completions (%0d without data), %0d data records, %0d beats, %0d model branches at most, queue peak %0d",
               test_name, model.frames.size(), scoreboard.completions.size(), scoreboard.no_data,
               scoreboard.data_records, host.beats, model.branch_peak, value[15:8]);
      if (miss_count == 0) $display("BENCH PASS");
      else begin
        $display("BENCH FAIL");
        $error("%0d misses in run %s", miss_count, test_name);
      end
      $finish;
    endtask

    // frame helpers

    function tt_frame frame(int stream, int seq, int length = 64, string label = "");
      return make_frame(stream, seq, length, random, 24'h00F1C1, label);
    endfunction

    // sends a frame on both networks, network B starting skew_ns after network A (negative: before)
    task send_both(tt_frame original, realtime skew_ns, tt_frame copy_a = null, tt_frame copy_b = null);
      realtime now = $realtime;
      if (copy_a == null) copy_a = copy_frame(original, 0);
      if (copy_b == null) copy_b = copy_frame(original, 1);
      fork
        network_a.send(copy_a, skew_ns < 0 ? now - skew_ns : now);
        network_b.send(copy_b, skew_ns < 0 ? now : now + skew_ns);
      join
    endtask

    // shared senders

    task send_on(int port, tt_frame frame, realtime not_before = 0, int gap_bytes = 12);
      if (port == 0) network_a.send(frame, not_before, gap_bytes);
      else network_b.send(frame, not_before, gap_bytes);
    endtask

    // Each network sends its own list back to back. Network B starts skew_ns after network A
    // (before it when negative). A gap entry, where given, is the gap in bytes before that frame.
    task send_lists(tt_frame list_a[$], tt_frame list_b[$], realtime skew_ns, int gaps_a[$] = {}, int gaps_b[$] = {});
      realtime now = $realtime;
      fork
        begin
          foreach (list_a[i]) send_on(0, list_a[i], i == 0 && skew_ns < 0 ? now - skew_ns : 0, i < gaps_a.size() ? gaps_a[i] : 12);
        end
        begin
          foreach (list_b[i]) send_on(1, list_b[i], i == 0 && skew_ns > 0 ? now + skew_ns : 0, i < gaps_b.size() ? gaps_b[i] : 12);
        end
      join
    endtask

    // copies of one list for both networks
    task send_redundant(tt_frame frames[$], realtime skew_ns, int gaps[$] = {});
      tt_frame list_a[$];
      tt_frame list_b[$];
      foreach (frames[i]) begin
        list_a.push_back(copy_frame(frames[i], 0));
        list_b.push_back(copy_frame(frames[i], 1));
      end
      send_lists(list_a, list_b, skew_ns, gaps, gaps);
    endtask

    // a pair in which the leading port is ahead by lead_ns
    task send_led(int leader, tt_frame original, realtime lead_ns);
      send_both(original, leader == 0 ? lead_ns : -lead_ns);
    endtask

    task history_read(int stream);
      bit [63:0] entry;
      table_read(TABLE_HISTORY, stream, entry);
    endtask

    function realtime slot_ns();
      return 84 * 8 * 10.0;
    endfunction

    // line-rate workload, judged in time: 790 cycles at 8.511 ns a minimum frame
    localparam realtime LINE_RATE_NS = 6723.7;

    task run_workload();
      tt_frame source[$];
      tt_frame list_a[$];
      tt_frame list_b[$];
      int next_seq[int];
      int slots = 150;
      int flip = 60;
      realtime delivered[string];
      real worst_mean = 0;
      tt_frame last_frame[2];

      watchdog_ns = 2.5e6;
      start_networks(20.0, 20.0004, 7.3);
      start_run();
      configure_streams(0, 8, schedule_entry(64));
      configure_stream(9, schedule_entry(64));
      configure_stream(10, schedule_entry(64));
      control_write(2'b00);
      traffic_on = 1;

      for (int stream = 0; stream < 8; stream++) next_seq[stream] = stream == 7 ? 65520 : 1000 * stream + random.below(500);
      next_seq[9] = 0;
      next_seq[10] = 0;
      for (int k = 0; k < slots; k++) begin
        int stream = k % 8;
        source.push_back(frame(stream, next_seq[stream], 64, "workload"));
        next_seq[stream] = (next_seq[stream] + 1) % 65536;
      end

      // B starts three frames behind A; five frames of an A-only stream then put A two frames behind B
      for (int i = 0; i < 3; i++) begin
        list_b.push_back(copy_frame(frame(10, next_seq[10], 64, "B only"), 1));
        next_seq[10]++;
      end
      foreach (source[k]) begin
        tt_frame copy_a = copy_frame(source[k], 0);
        tt_frame copy_b = copy_frame(source[k], 1);
        if (k == flip) begin
          for (int i = 0; i < 5; i++) begin
            list_a.push_back(copy_frame(frame(9, next_seq[9], 64, "A only"), 0));
            next_seq[9]++;
          end
        end
        // a bit error on one network now and then
        if (random.chance(3)) corrupt(random.chance(50) ? copy_a : copy_b, 30, 8'h10);
        list_a.push_back(copy_a);
        list_b.push_back(copy_b);
      end
      send_lists(list_a, list_b, 0);

      // figures
      wait_quiet();
      foreach (scoreboard.completions[i])
        if (scoreboard.completions[i].status == STATUS_GOOD)
          delivered[$sformatf("%0d.%0d.%0d", scoreboard.completions[i].port, scoreboard.completions[i].stream, scoreboard.completions[i].seq)] = scoreboard.completions[i].t;
      // The figure is taken over runs of consecutive frames that a port delivered itself, so that
      // the other network's skew does not enter it. It is the least-squares slope of completion
      // time against frame number, with one intercept per run, because a completion waits up to
      // a record of the other channel and the two ends of a run alone would carry that wait.
      foreach (model.frames[i]) last_frame[model.frames[i].port] = model.frames[i];
      for (int port = 0; port < 2; port++) begin
        real numbers[$];
        real times[$];
        real products = 0;
        real squares = 0;
        int position = 0;
        foreach (model.frames[i]) begin
          tt_frame sent = model.frames[i];
          string key = $sformatf("%0d.%0d.%0d", port, sent.stream(), sent.seq());
          if (sent.port != port) continue;
          position++;
          if (position > 8 && delivered.exists(key)) begin
            numbers.push_back(position);
            times.push_back(delivered[key] / core_period);
          end
          if (!(position > 8 && delivered.exists(key)) || sent == last_frame[port]) begin
            if (numbers.size() > 1) begin
              real number_mean = 0;
              real time_mean = 0;
              foreach (numbers[k]) begin
                number_mean += numbers[k] / numbers.size();
                time_mean += times[k] / numbers.size();
              end
              foreach (numbers[k]) begin
                products += (numbers[k] - number_mean) * (times[k] - time_mean);
                squares += (numbers[k] - number_mean) * (numbers[k] - number_mean);
              end
            end
            numbers.delete();
            times.delete();
          end
        end
        if (squares > 0) begin
          real mean = products / squares;
          $display("port %s: %0.2f core cycles (%0.1f ns) between its own completions", port == 0 ? "A" : "B", mean, mean * core_period);
          if (mean > worst_mean) worst_mean = mean;
        end
      end
      read_latency();
      $display("FIGURE frame_cycles %0d", $rtoi(worst_mean + 0.5));
      $display("FIGURE accept_latency_cycles %0d", latency_worst);
      if (worst_mean * core_period > LINE_RATE_NS)
        bench_miss($sformatf("frame spacing %0.1f ns (%0.1f cycles) above the line rate's %0.1f ns", worst_mean * core_period,
                             worst_mean, LINE_RATE_NS));
      if (latency_worst > 11) bench_miss($sformatf("accept_latency_cycles %0d above the goal of 11", latency_worst));
    endtask

    // first frame, wrap, sender restart

    task run_first_wrap_restart();
      tt_frame frames[$];
      int numbers[$];
      int gaps[$];
      int restart_index;

      watchdog_ns = 1.5e6;
      start_networks(20.0, 20.0, 9.1);
      start_run();
      jtag.pins.clock_on = 1;
      configure_stream(20, schedule_entry(64));
      configure_stream(21, schedule_entry(64));
      configure_stream(22, schedule_entry(64));
      configure_stream(23, schedule_entry(64));
      configure_stream(24, schedule_entry(64));
      configure_stream(25, schedule_entry(64));
      host.ready_mode = READY_RANDOM;
      host.ready_percent = 70;
      control_write(2'b00);
      traffic_on = 1;

      // cleared record, first number far from 0; B's copies are held and then dropped
      send_both(frame(20, 40000), 2000);
      send_both(frame(20, 40001), 2000);

      // wrap with B two frames behind
      numbers = '{65533, 65534, 65535, 0, 1, 2};
      foreach (numbers[i]) frames.push_back(frame(21, numbers[i]));
      send_redundant(frames, 2 * slot_ns());

      // restart: the new numbers are late until the record is cleared
      frames.delete();
      numbers = '{100, 101, 102, 103, 104, 0, 1};
      foreach (numbers[i]) frames.push_back(frame(22, numbers[i]));
      send_redundant(frames, 2000);
      table_write(TABLE_HISTORY, 22, 64'h0, 1);
      frames.delete();
      numbers = '{2, 3, 4, 5};
      foreach (numbers[i]) frames.push_back(frame(22, numbers[i]));
      send_redundant(frames, 2000);

      // one network alone: repeat, late number, out of order inside the window, repeat
      numbers = '{50, 51, 52, 52, 10, 30, 30};
      foreach (numbers[i]) send_on(0, copy_frame(frame(24, numbers[i]), 0));

      // Records cleared with a stale top and bitmap. The first commit must start a new window at
      // its number, so 500 is accepted below the stale top and 1001 after a commit of 1003.
      table_write(TABLE_HISTORY, 23, {15'h0, 1'b0, 16'd505, 32'hAAAA5555}, 1);
      send_both(frame(23, 500), 1500);
      history_read(23);
      send_both(frame(23, 501), -1500);
      table_write(TABLE_HISTORY, 25, {15'h0, 1'b0, 16'd1000, 32'hFFFFFFFF}, 1);
      send_both(frame(25, 1003), 1500);
      history_read(25);
      send_both(frame(25, 1001), 1500);

      wait_quiet();
      history_read(20);
      history_read(21);
      history_read(22);
      history_read(23);
      history_read(24);
      history_read(25);
    endtask

    // bad copies

    task run_bad_copy();
      tt_frame original;
      tt_frame copy_a;
      tt_frame copy_b;

      watchdog_ns = 2.0e6;
      start_networks(20.0, 20.05, 3.7);
      start_run();
      configure_stream(30, schedule_entry(64));
      configure_stream(32, schedule_entry(64));
      host.ready_mode = READY_RANDOM;
      host.ready_percent = 70;
      control_write(2'b00);
      traffic_on = 1;

      // 1001 reads 17385 on A, whose CRC then fails; B's good 1001 and later numbers go through
      send_both(frame(30, 1000), 2000);
      original = frame(30, 1001, 64, "corrupted on A");
      copy_a = copy_frame(original, 0);
      corrupt(copy_a, 16, 8'h40);
      send_both(original, 2000, copy_a);
      for (int seq = 1002; seq < 1005; seq++) send_both(frame(30, seq), 2000);

      // the same with B first and corrupted, A lagging only a little
      original = frame(30, 1005, 64, "corrupted on B");
      copy_b = copy_frame(original, 1);
      corrupt(copy_b, 16, 8'h40);
      send_both(original, -300, null, copy_b);
      for (int seq = 1006; seq < 1008; seq++) send_both(frame(30, seq), 500);
      history_read(30);

      // rx_er and a wrong length on the first copy
      original = frame(30, 1008, 64, "rx_er on A");
      copy_a = copy_frame(original, 0);
      copy_a.error_byte = 50;
      send_both(original, 1500, copy_a);
      original = frame(30, 1009, 64, "long on B");
      copy_b = make_frame(30, 1009, 72, random, 24'h00F1C1, "long on B");
      copy_b.port = 1;
      send_both(original, -1500, null, copy_b);
      send_both(frame(30, 1010), 0);

      // both copies bad
      original = frame(32, 200, 64, "both bad");
      copy_a = copy_frame(original, 0);
      copy_b = copy_frame(original, 1);
      corrupt(copy_a, 30, 8'h02);
      corrupt(copy_b, 31, 8'h04);
      begin
        realtime now = $realtime;
        fork
          network_a.send(copy_a, now);
          network_b.send(copy_b, now + 40.0);
        join
      end
      send_both(frame(32, 201), 0);

      // one and two dibits after the last byte are dropped, and the copies stay good
      original = frame(32, 202, 64, "trailing dibits");
      copy_a = copy_frame(original, 0);
      copy_b = copy_frame(original, 1);
      copy_a.trailing_dibits = 1;
      copy_b.trailing_dibits = 2;
      send_both(original, 1500, copy_a, copy_b);
      original = frame(32, 203, 64, "trailing dibits");
      copy_b = copy_frame(original, 1);
      copy_b.trailing_dibits = 2;
      send_both(original, -1500, null, copy_b);
      history_read(32);
    endtask

    // soft reset of one port in mid-traffic

    task run_port_reset(int port);
      int other = 1 - port;
      bit [1:0] held_in_reset = port == 0 ? 2'b01 : 2'b10;
      int seq = 0;
      tt_frame stopped;
      tt_frame copy_other;

      watchdog_ns = 2.0e6;
      start_networks(20.0, 20.0007, 5.5);
      start_run();
      configure_stream(40, schedule_entry(64));
      configure_stream(41, schedule_entry(64));
      configure_stream(42, schedule_entry(0));
      configure_stream(43, schedule_entry(0), 8);
      control_write(2'b00);
      traffic_on = 1;

      for (int i = 0; i < 4; i++) send_led(port, frame(40 + i % 2, seq++), 1200);

      // reset while this port's copy is tentative and the other port holds its copy
      fork
        send_led(port, frame(42, seq++, 300, "cut by reset"), 1200);
        begin
          #(300.0);
          control_write(held_in_reset);
        end
      join
      reg_expect(REG_STATUS, 32'h3, {30'h0, held_in_reset}, "STATUS with one port in reset");
      reg_expect(REG_TICK_INCREMENT, 32'hFFFFFFFF, grade_increment(core_period), "TICK_INCREMENT with one port in reset");
      for (int i = 0; i < 2; i++) send_led(port, frame(41, seq++, 64, "during reset"), 1200);

      // a frame whose preamble starts in the first cycle after the reset ends
      begin
        tt_frame first = frame(40, seq++, 64, "first after release");
        realtime start;
        fork
          control_write(2'b00);
          begin
            wait (spi.pins.cs_n === 1'b0);
            start = $realtime + 79 * spi.half_period + 7 * core_period + 1.0;
            fork
              send_on(port, copy_frame(first, port), start);
              send_on(other, copy_frame(first, other), start + 1200.0);
            join
          end
        join
      end

      // reset while this port holds the other's copy
      send_led(other, frame(41, seq++), 1200);
      fork
        send_led(other, frame(42, seq++, 300, "held at reset"), 1200);
        begin
          #(400.0);
          control_write(held_in_reset);
        end
      join

      // release during a frame on this port: that frame is ignored up to its end
      fork
        send_led(port, frame(42, seq++, 300, "release mid-frame"), 1200);
        begin
          #(1000.0);
          control_write(2'b00);
        end
      join
      for (int i = 0; i < 3; i++) send_led(port, frame(40 + i % 2, seq++), 1200);

      // With the host stalled, this port's frame ends good and commits, and the other network's
      // copy 20 us later is dropped as its duplicate. A reset of this port while the frame still
      // waits for the host must leave it to go out whole with status 0.
      host.ready_mode = READY_STALL;
      begin
        tt_frame original = frame(43, seq++, 200, "committed, then its port reset");
        realtime now = $realtime;
        fork
          send_on(port, copy_frame(original, port), now);
          send_on(other, copy_frame(original, other), now + 20000.0);
        join
      end
      control_write(held_in_reset);
      control_write(2'b00);
      host.ready_mode = READY_ALWAYS;

      history_read(40);
      history_read(41);
    endtask

    // rst_n and trst_n in mid-traffic

    task run_reset_chip();
      tt_frame frames[$];
      bit [63:0] entry;
      int seq = 0;

      watchdog_ns = 2.0e6;
      start_networks(20.0, 20.0003, 3.3);
      start_run();
      configure_stream(50, schedule_entry(64));
      configure_stream(51, schedule_entry(64));
      configure_stream(52, schedule_entry(64));
      configure_stream(53, schedule_entry(64));
      control_write(2'b00);
      traffic_on = 1;
      for (int i = 0; i < 3; i++) send_both(frame(52, 300 + i), 1000);

      // rst_n falls three quarters through the core cycle in which the commit of A's copy is
      // written to the history, 18 cycles after A's carrier end, among the counter updates of both
      // copies. The wrappers' assertions must see no change of an access between clock edges.
      // Stream 53's record, counters and ring are written afresh after it, because the reset may
      // split a commit from its counter updates.
      begin
        tt_frame original = frame(53, 1, 64, "rst_n at its commit");
        realtime start;
        realtime end_edge;
        plan_end(network_a, 64, start, end_edge);
        fork
          network_a.send(copy_frame(original, 0), start);
          network_b.send(copy_frame(original, 1), start + 700.0);
          chip_reset(20, end_edge + 18.25 * core_period);
        join
        reg_write(REG_COMPLETION_BASE, 32'h40000000);
        reg_write(REG_COMPLETION_SIZE, 5);
        scoreboard.completion_settings(32'h40000000, 5);
        table_write(TABLE_HISTORY, 53, 64'h0);
        table_write(TABLE_COUNTERS_A, 53, 64'h0);
        table_write(TABLE_COUNTERS_B, 53, 64'h0);
        table_write(TABLE_BUFFER_POINTER, 53, {32'h0, ring_entry(53)});
        control_write(2'b00);
        send_both(frame(53, 2), 700);
      end

      // trst_n in mid-traffic, then IDCODE from the first TCK cycle after it
      jtag.pins.clock_on = 1;
      for (int i = 0; i < 8; i++) frames.push_back(frame(50 + i % 2, seq++));
      fork
        send_redundant(frames, 700);
        begin
          bit [3:0] captured;
          bit [63:0] data_out;
          @(negedge jtag.pins.tck);
          jtag.reset_by_tms();
          jtag.shift_ir(IR_BYPASS, captured);
          if (captured != 4'b0101) bench_miss($sformatf("TAP: instruction register captured %b, expected 0101", captured));
          #(12000.0);
          jtag.pulse_trst();
          jtag.skip_trst_sync();
          jtag.idle(1);
          jtag.shift_dr(32, 64'h0, data_out);
          if (data_out[31:0] != JTAG_IDCODE) bench_miss($sformatf("TAP: first access after trst_n read %h, expected IDCODE %h", data_out[31:0], JTAG_IDCODE));
          jtag.reset_by_tms();
        end
      join
      jtag.pins.clock_on = 0;

      // rst_n in mid-frame, with an SPI write that starts while rst_n is low
      frames.delete();
      for (int i = 0; i < 6; i++) frames.push_back(frame(50 + i % 2, seq++, 64, "around rst_n"));
      fork
        send_redundant(frames, 900);
        begin
          #(2.4 * slot_ns());
          fork
            chip_reset(40);
            begin
              bit [31:0] unused;
              core_cycles(10);
              spi.transfer(1, REG_CONTROL, 32'h0, unused);
            end
          join
        end
      join
      reg_expect(REG_CONTROL, 32'hFFFFFFFF, 32'h3, "CONTROL after a write that started during rst_n");
      reg_expect(REG_TAG, 32'hFFFFFFFF, 32'h0000F1C1, "TAG after rst_n");
      reg_expect(REG_TICK_INCREMENT, 32'hFFFFFFFF, TICK_INCREMENT_RESET, "TICK_INCREMENT after rst_n");
      reg_expect(REG_COMPLETION_SIZE, 32'hF, 32'h4, "COMPLETION_SIZE after rst_n");
      table_read(TABLE_COUNTERS_A, 52, entry);
      table_read(TABLE_COUNTERS_B, 52, entry);
      reg_write(REG_COMPLETION_BASE, 32'h40000000);
      reg_write(REG_COMPLETION_SIZE, 5);
      scoreboard.completion_settings(32'h40000000, 5);
      for (int stream = 50; stream < 52; stream++) begin
        table_write(TABLE_HISTORY, stream, 64'h0);
        table_write(TABLE_BUFFER_POINTER, stream, {32'h0, ring_entry(stream, 2, 1)});
      end
      control_write(2'b00);
      frames.delete();
      for (int i = 0; i < 4; i++) frames.push_back(frame(50 + i % 2, seq++));
      send_redundant(frames, 900);

      // rst_n again, and an SPI read that starts in the fourth core cycle after its release
      frames.delete();
      for (int i = 0; i < 4; i++) frames.push_back(frame(50 + i % 2, seq++, 64, "around rst_n"));
      fork
        send_redundant(frames, 900);
        begin
          #(1.5 * slot_ns());
          chip_reset(20);
          repeat (4) @(posedge host.core_clk);
          #(1.0);
          reg_expect(REG_ID, 32'hFFFFFFFF, CHIP_ID, "ID read from the fourth core cycle after rst_n");
        end
      join
      reg_write(REG_COMPLETION_BASE, 32'h40000000);
      reg_write(REG_COMPLETION_SIZE, 5);
      scoreboard.completion_settings(32'h40000000, 5);
      for (int stream = 50; stream < 52; stream++) begin
        table_write(TABLE_HISTORY, stream, 64'h0);
        table_write(TABLE_BUFFER_POINTER, stream, {32'h0, ring_entry(stream, 2, 2)});
      end
      control_write(2'b00);
      frames.delete();
      for (int i = 0; i < 4; i++) frames.push_back(frame(50 + i % 2, seq++));
      send_redundant(frames, 900);
    endtask

    // maximum-size frames

    task run_max_frames();
      tt_frame frames[$];

      watchdog_ns = 3.0e6;
      start_networks(20.0, 20.0002, 11.0);
      start_run();
      configure_stream(60, schedule_entry(0));
      configure_stream(61, schedule_entry(1522));
      control_write(2'b00);
      traffic_on = 1;

      for (int i = 0; i < 3; i++) frames.push_back(frame(60, 500 + i, 1518, "maximum"));
      frames.push_back(frame(61, 7, 1522, "1522 bytes"));
      frames.push_back(frame(60, 503, 1530, "too long"));
      send_redundant(frames, 3000);
      send_both(frame(60, 504, 1518, "maximum, B first"), -3000);
      frames.delete();
      for (int i = 0; i < 4; i++) frames.push_back(frame(61, 8 + i, 1522));
      send_redundant(frames, 500);
      history_read(60);
      history_read(61);
    endtask

    // B's record holds the stalled host port, and A's first header waits behind it
    task reset_behind_record(int stream_b, int seq_b, int stream_a, int seq_a, int port);
      host.ready_mode = READY_STALL;
      #(2000.0);
      fork
        send_on(1, copy_frame(frame(stream_b, seq_b, 300, "holds the host port"), 1));
        send_on(0, copy_frame(frame(stream_a, seq_a, 300, "header waits"), 0), $realtime + 3000.0);
        begin
          #(12000.0);
          control_write(port == 1 ? 2'b10 : 2'b01);
        end
      join
      host.ready_mode = READY_ALWAYS;
      control_write(2'b00);
      wait_quiet();
    endtask

    // host backpressure, frame queue and staging buffer overflow

    task run_backpressure();
      tt_frame frames[$];
      tt_frame none[$];
      tt_frame list_a[$];

      watchdog_ns = 3.0e6;
      start_networks(20.0, 20.0005, 2.2);
      start_run();
      configure_streams(70, 2, schedule_entry(0));
      configure_streams(74, 2, schedule_entry(0));
      control_write(2'b00);
      traffic_on = 1;

      // ready toggling on every core edge, then in bursts
      host.ready_mode = READY_RANDOM;
      host.ready_percent = 50;
      for (int i = 0; i < 24; i++) frames.push_back(frame(74 + i % 2, i));
      send_redundant(frames, 1.5 * slot_ns());
      host.ready_mode = READY_BURSTS;
      frames.delete();
      for (int i = 24; i < 40; i++) frames.push_back(frame(74 + i % 2, i));
      send_redundant(frames, 1.5 * slot_ns());
      host.ready_mode = READY_ALWAYS;
      wait_quiet();

      // a host that waits for host_valid before it raises host_ready still gets every record
      begin
        int delivered = scoreboard.completions.size();
        host.ready_mode = READY_FOLLOW;
        frames.delete();
        for (int i = 40; i < 46; i++) frames.push_back(frame(74 + i % 2, i, 100));
        send_redundant(frames, 1.5 * slot_ns());
        wait_quiet();
        if (scoreboard.completions.size() - delivered != 6)
          bench_miss($sformatf("host: %0d of 6 completions reached a host that raises host_ready after host_valid",
                               scoreboard.completions.size() - delivered));
        host.ready_mode = READY_ALWAYS;
      end

      // host stalled: the 16-frame queue of port A fills
      host.ready_mode = READY_STALL;
      #(2000.0);
      for (int i = 0; i < 20; i++) begin
        tt_frame copy = copy_frame(frame(70, i, 64, "queue"), 0);
        if (i >= 16) begin
          copy.may_find_full = 1;
          copy.must_find_full = i >= 18;
        end
        list_a.push_back(copy);
      end
      send_lists(list_a, none, 0);
      #(20000.0);
      counted_register_read(7'h0C);
      reg_expect(REG_QUEUE, 32'h0, 32'h0, "QUEUE while stalled");
      host.ready_mode = READY_ALWAYS;
      wait_quiet();

      // host stalled: the second maximum frame finds the staging buffer full
      host.ready_mode = READY_STALL;
      #(2000.0);
      list_a.delete();
      list_a.push_back(copy_frame(frame(71, 0, 1518, "fills staging"), 0));
      list_a.push_back(copy_frame(frame(71, 1, 1518, "overflows staging"), 0));
      list_a.push_back(copy_frame(frame(71, 2, 1518, "finds staging full"), 0));
      list_a[1].must_overflow = 1;
      list_a[2].may_find_full = 1;
      list_a[2].must_overflow = 1;
      send_lists(list_a, none, 0);
      #(20000.0);
      host.ready_mode = READY_ALWAYS;
      wait_quiet();

      // a reset of B while its record holds the stalled host port closes the record with zeros
      reset_behind_record(75, 47, 70, 20, 1);
      send_both(frame(70, 21), 1000);
      wait_quiet();

      // With the host stalled behind a good frame on each port, failed frames queue up. They
      // send no data, so their completions follow each other and fill the completion queue.
      // Frames on A first bring the queue's write pointer to 6, so that the 30 completions keep
      // it full while the pointer passes every entry.
      list_a.delete();
      for (int i = 0; i < (22 - scoreboard.completions.size() % 16) % 16; i++)
        list_a.push_back(copy_frame(frame(74, 60 + i, 64, "queue pointer"), 0));
      send_lists(list_a, none, 0);
      wait_quiet();
      host.ready_mode = READY_STALL;
      #(2000.0);
      list_a.delete();
      begin
        tt_frame list_b[$];
        list_a.push_back(copy_frame(frame(74, 80, 64, "ahead of failed frames"), 0));
        list_b.push_back(copy_frame(frame(75, 81, 64, "ahead of failed frames"), 1));
        for (int i = 0; i < 14; i++) begin
          list_a.push_back(bad_copy(70, 30 + i, 64, 0, "fails while queued"));
          list_b.push_back(bad_copy(71, 10 + i, 64, 1, "fails while queued"));
        end
        send_lists(list_a, list_b, 0);
      end
      #(5000.0);
      host.ready_mode = READY_ALWAYS;
      wait_quiet();
      begin
        bit [31:0] value;
        reg_read(REG_QUEUE, value);
        $display("completion queue highest level %0d after the failed frames", value[15:8]);
        if (value[15:8] > 16) bench_miss($sformatf("QUEUE highest level %0d is above its 16 entries", value[15:8]));
      end

    endtask

    // SPI against traffic, and the drop reasons

    task run_spi_traffic();
      tt_frame frames[$];
      tt_frame copy_a;
      tt_frame copy_b;
      bit [63:0] entry;
      bit [31:0] value;
      int seq[int];
      realtime header_after = 0;

      watchdog_ns = 3.0e6;
      // The narrowest high time that the interface allows (35%), and RMII pins that hold each value
      // only inside the PHY's window at the chip's pins: from 10 ns after one rising edge (the
      // latest clock-to-output) to 2 ns after the next (the least hold), inverted in between. A
      // receiver that samples on the falling edge, 7 ns after the rising one, takes the inverted
      // values and loses every frame of its network.
      network_a.pins.high_time = 7.0;
      network_b.pins.high_time = 7.0;
      network_a.output_delay = 10.0;
      network_b.output_delay = 10.0;
      network_a.hold_time = 2.0;
      network_b.hold_time = 2.0;
      start_networks(20.0, 20.0006, 6.0);
      start_run(4);

      // registers
      reg_expect(REG_TAG, 32'hFFFFFFFF, 32'h0000F1C1, "TAG reset value");
      reg_expect(REG_COMPLETION_SIZE, 32'hFFFFFFFF, 32'h4, "COMPLETION_SIZE");
      reg_write(REG_COMPLETION_BASE, 32'h4000002F);
      reg_expect(REG_COMPLETION_BASE, 32'hFFFFFFFF, 32'h40000020, "COMPLETION_BASE bits 3:0");
      reg_write(REG_COMPLETION_BASE, 32'h40000000);
      reg_write(7'h7E, 32'h12345678);
      reg_expect(7'h7E, 32'hFFFFFFFF, 32'h0, "unused address");
      spi.transfer(1, REG_TAG, 32'h00ABCDEF, value, 30);
      reg_expect(REG_TAG, 32'hFFFFFFFF, 32'h0000F1C1, "TAG after a write cut short");
      reg_expect(REG_SECONDS, 32'hFFFFFFFF, 32'h1, "SECONDS after one pps");
      time_base_cases();

      for (int stream = 80; stream < 84; stream++) configure_stream(stream, schedule_entry(64));
      configure_stream(84, schedule_entry(64, 0));
      configure_stream(85, schedule_entry(0, 1, 1, 7000000, 600));
      configure_stream(86, schedule_entry(64));
      configure_stream(87, schedule_entry(64, 0));
      configure_stream(88, schedule_entry(64));
      table_write(TABLE_COUNTERS_A, 88, 64'hFFFFFFFF);
      table_write(TABLE_COUNTERS_B, 88, 64'hFFFFFFFF);
      configure_stream(89, schedule_entry(0));
      table_write(TABLE_BUFFER_POINTER, 89, {32'h0, 8'd254, 4'd8, 20'h20000});
      configure_stream(90, schedule_entry(64, 1, 1, WINDOW_OPEN, WINDOW_CLOSE));
      control_write(2'b00);
      traffic_on = 1;
      for (int stream = 80; stream < 91; stream++) seq[stream] = 10 * stream;

      // traffic with table accesses against it
      for (int i = 0; i < 40; i++) begin
        int stream = 80 + i % 4;
        frames.push_back(frame(stream, seq[stream]++));
      end
      fork
        send_redundant(frames, 1.5 * slot_ns());
        begin
          #(2 * slot_ns());
          for (int i = 0; i < 4; i++) begin
            table_read(TABLE_COUNTERS_A, 80 + i, entry);
            table_read(TABLE_COUNTERS_B, 80 + i, entry);
          end
          table_write(TABLE_COUNTERS_A, 81, 64'h0);
          table_write(TABLE_SCHEDULE_B, 82, schedule_entry(64, 0));
          table_write(TABLE_BUFFER_POINTER, 83, {32'h0, ring_entry(83, 3, 5)});
          table_write(TABLE_SCHEDULE_A, 84, schedule_entry(64));
          table_write(TABLE_SCHEDULE_B, 84, schedule_entry(64));
          history_read(80);
          reg_read(REG_QUEUE, value);
          if (value[15:8] > 16) bench_miss($sformatf("QUEUE highest level %0d is above its 16 entries", value[15:8]));
          for (int i = 0; i < 4; i++) table_read(TABLE_COUNTERS_A, 80 + i, entry);
        end
      join
      scoreboard.settle_ring(83);

      // newly scheduled stream, expected length, rx_er, trailing dibits
      frames.delete();
      frames.push_back(frame(84, seq[84]++));
      frames.push_back(frame(84, seq[84]++));
      send_redundant(frames, 1000);
      send_both(frame(86, seq[86]++, 68, "wrong length"), 1000);
      send_both(frame(86, seq[86]++), 1000);
      copy_a = copy_frame(frame(80, seq[80], 64, "rx_er on A"), 0);
      copy_a.error_byte = 33;
      copy_b = copy_frame(copy_a, 1);
      copy_b.error_byte = -1;
      send_on(0, copy_a);
      send_on(1, copy_b);
      seq[80]++;
      copy_a = copy_frame(frame(81, seq[81]++, 64, "trailing dibits"), 0);
      copy_a.trailing_dibits = 3;
      send_on(0, copy_a);

      // drops without the tag, and an unscheduled stream
      copy_a = copy_frame(make_frame(80, 5, 64, random, 24'h0008AA, "foreign EtherType"), 0);
      send_on(0, copy_a);
      copy_b = copy_frame(make_frame(80, 5, 64, random, 24'h05F1C1, "foreign high byte"), 1);
      send_on(1, copy_b);
      copy_b = copy_frame(frame(80, 6, 64, "short"), 1);
      copy_b.bytes = copy_b.bytes[0:15];
      copy_b.received = 16;
      send_on(1, copy_b);
      send_both(frame(87, seq[87]++, 64, "unscheduled"), 1000);
      counted_register_read(7'h0A);
      counted_register_clear(7'h0A);
      counted_register_read(7'h0B);

      // receive window through the end of the second
      pulse_pps();
      send_both(frame(85, seq[85]++, 64, "inside window"), 500);
      begin
        int time_now;
        time_expect("TIME after a pps", 0, time_now);
      end
      reg_expect(REG_SECONDS, 32'hFFFFFFFF, pps_count, $sformatf("SECONDS after %0d pps", pps_count));
      // a wait on $realtime alone never wakes in an event-driven simulator, so this is a delay
      if ($realtime < t_pps + 100000.0) #(t_pps + 100000.0 - $realtime);
      send_both(frame(85, seq[85]++, 64, "outside window"), 500);

      // a window of 128 ns ticks, the same in ns at both grades with the grade's increment
      window_cases(seq[90]);

      // every tail length, the shortest tagged frame, and a ring of 256 slots wrapping
      begin
        int lengths[5] = '{22, 65, 66, 67, 69};
        foreach (lengths[i]) send_both(frame(89, seq[89]++, lengths[i], "odd length"), i % 2 == 0 ? 900 : -900);
      end

      // runts: no byte after the delimiter, one byte, and one byte short of the sequence number
      begin
        tt_frame runt = new();
        runt.label = "no byte";
        runt.port = 0;
        send_on(0, runt);
        runt = copy_frame(frame(80, 7, 64, "one byte"), 1);
        runt.bytes = runt.bytes[0:0];
        runt.received = 1;
        send_on(1, runt);
        runt = copy_frame(frame(80, 8, 64, "17 bytes"), 0);
        runt.bytes = runt.bytes[0:16];
        runt.received = 17;
        send_on(0, runt);
      end

      // the dibit before the delimiter's closing 11 is 00, so the carrier holds no delimiter
      begin
        tt_frame broken = frame(80, seq[80], 64, "no delimiter");
        broken.bad_delimiter = 1;
        send_both(broken, 1000);
      end

      // saturated counters stay at their top
      send_both(frame(88, 1), 1000);
      copy_a = bad_copy(88, 2, 64, 0, "bad on A, counters saturated");
      send_both(frame(88, 2), 1000, copy_a);
      send_on(0, copy_frame(frame(88, 1, 64, "repeat"), 0));

      // LATENCY clears on a write, and the next decision sets it again
      reg_write(REG_LATENCY_A, 32'h0);
      reg_write(REG_LATENCY_B, 32'h0);
      reg_expect(REG_LATENCY_A, 32'hFFFFFFFF, 32'h0, "LATENCY_A after its clear");
      reg_expect(REG_LATENCY_B, 32'hFFFFFFFF, 32'h0, "LATENCY_B after its clear");
      send_both(frame(88, 3), 1000);
      reg_read(REG_LATENCY_A, value);
      if (value[3:0] == 0 || value[31:4] != 0) bench_miss($sformatf("LATENCY_A reads %h after a decision", value));

      // new tag: frames with the old one are untagged
      tag_write(24'h01F1C2);
      send_both(frame(80, seq[80]++, 64, "old tag"), 1000);
      send_both(make_frame(80, seq[80]++, 64, random, 24'h01F1C2, "new tag"), 1000);
      tag_write(24'h00F1C1);
      send_both(frame(80, seq[80]++), 1000);

      // COMPLETION_BASE and then COMPLETION_SIZE written as a completion record starts. The size
      // goes from 3 to 5 bits with index bits 4:3 not both 0, so that the two settings give another
      // index in beat 7 and another address.
      settings_meet_record(REG_COMPLETION_BASE, 32'h8BF131F0, 32'h944A11E0, '{5, 6, 7, 8}, seq[80], header_after);
      settings_write(REG_COMPLETION_BASE, 32'h11110000, 0);
      settings_write(REG_COMPLETION_SIZE, 3, 0);
      while (scoreboard.index[4:3] == 0) begin
        send_on(0, bad_copy(80, seq[80]++, 64, 0, "CRC error, completion index"));
        #(3000.0);
      end
      settings_meet_record(REG_COMPLETION_SIZE, 3, 5, '{5, 6, 7, 8}, seq[80], header_after);
      settings_write(REG_COMPLETION_BASE, 32'h40000000, 0);
      settings_write(REG_COMPLETION_SIZE, 4, 0);
      reg_write(REG_QUEUE, 32'h0);
      wait_quiet();
      reg_expect(REG_QUEUE, 32'hFFFF, 32'h0, "QUEUE after its highest level was cleared");
      history_read(80);
      history_read(84);

      // Both schedule tables read back. Stream 82's entries differ since its change during traffic
      // (B's is not valid), and stream 85's window fills the high word of both.
      schedule_expect(TABLE_SCHEDULE_A, 82, schedule_entry(64));
      schedule_expect(TABLE_SCHEDULE_B, 82, schedule_entry(64, 0));
      schedule_expect(TABLE_SCHEDULE_A, 85, schedule_entry(0, 1, 1, 7000000, 600));
      schedule_expect(TABLE_SCHEDULE_B, 85, schedule_entry(0, 1, 1, 7000000, 600));
    endtask

    task schedule_expect(int table_id, int stream, bit [63:0] expected);
      bit [63:0] entry;
      table_read(table_id, stream, entry);
      if (entry != expected)
        bench_miss($sformatf("schedule %s entry %0d reads %h, expected %h",
                             table_id == TABLE_SCHEDULE_A ? "A" : "B", stream, entry, expected));
    endtask

    // COMPLETION_BASE or COMPLETION_SIZE, and the scoreboard told of it. Near a record, one that
    // started before the write took effect may still carry the old settings within 2 us of the
    // write, which covers its wait behind the data records of both channels.
    task settings_write(bit [6:0] address, bit [31:0] value, bit near_record);
      realtime settle;
      reg_write(address, value);
      settle = near_record ? spi.t_last_edge + 2000.0 : 0;
      if (address == REG_COMPLETION_BASE) scoreboard.completion_settings(value, scoreboard.completion_size_log2, settle);
      else scoreboard.completion_settings(scoreboard.completion_base, value[3:0], settle);
    endtask

    // COMPLETION_BASE or COMPLETION_SIZE written as a completion record starts. Each frame fails
    // its CRC, so that its completion comes alone, and its carrier end is put in the middle of a
    // core cycle. A first frame without a write gives the time from that end to the cycle in which
    // the bench takes the header beat (header_after, unless given), and the write's 40th spi_sclk
    // edge then comes the given numbers of cycles before it, in the middle of a cycle. The scoreboard takes either setting for a record near the
    // write, but one copy of both registers for its address and its beat 7. The old value is
    // written back once the record is in.
    task settings_meet_record(bit [6:0] address, bit [31:0] old_value, bit [31:0] new_value, int cycles[$], inout int seq,
                              inout realtime header_after);
      realtime start;
      realtime end_edge;
      int count;
      settings_write(address, old_value, 0);
      for (int i = header_after > 0 ? 0 : -1; i < cycles.size(); i++) begin
        count = scoreboard.completions.size();
        plan_end(network_a, 64, start, end_edge);
        fork
          send_on(0, bad_copy(80, seq++, 64, 0, "CRC error, completion meets a settings write"), start);
          if (i >= 0) begin
            #(end_edge + header_after - cycles[i] * core_period - 79 * spi.half_period - $realtime);
            settings_write(address, new_value, 1);
          end
        join
        wait (scoreboard.completions.size() > count);
        if (i < 0) header_after = scoreboard.record_header - end_edge;
        else settings_write(address, old_value, 0);
      end
    endtask

    // Frames of stream 90 whose first word enters the core at given times after a pps, on
    // alternate networks. Ticks 6% longer or shorter put a frame near an edge on its other side.
    localparam int WINDOW_OPEN = 400;
    localparam int WINDOW_CLOSE = 600;

    task window_cases(inout int seq);
      realtime arrival_ns[4] = '{49000.0, 53000.0, 75000.0, 79000.0};
      bit planned_in[4] = '{0, 1, 1, 0};
      realtime first_word = 48 * 20.0;
      tt_frame frames[4];
      pulse_pps();
      foreach (frames[i]) frames[i] = copy_frame(frame(90, seq++, 64, planned_in[i] ? "inside 128 ns window" : "outside 128 ns window"), i % 2);
      fork
        begin
          send_on(0, frames[0], t_pps + arrival_ns[0] - first_word);
          send_on(0, frames[2], t_pps + arrival_ns[2] - first_word);
        end
        begin
          send_on(1, frames[1], t_pps + arrival_ns[1] - first_word);
          send_on(1, frames[3], t_pps + arrival_ns[3] - first_word);
        end
      join
      foreach (frames[i]) begin
        bit in_window = frames[i].arrival_low >= WINDOW_OPEN && frames[i].arrival_high <= WINDOW_CLOSE;
        bit out_of_window = frames[i].arrival_high < WINDOW_OPEN || frames[i].arrival_low > WINDOW_CLOSE;
        if (planned_in[i] ? !in_window : !out_of_window)
          bench_miss($sformatf("bench: %s arrives at ticks %0d..%0d of 128 ns, against the window %0d..%0d",
                               frames[i].name(), frames[i].arrival_low, frames[i].arrival_high, WINDOW_OPEN, WINDOW_CLOSE));
      end
    endtask

    // first cycles that a read of TIME, or a write's first add, can still be planned for
    function longint earliest_cycle(realtime edge_offset, int after_edge);
      realtime wait_ns = spi.last_deselect + spi.deselect_time - $realtime;
      if (wait_ns < 0) wait_ns = 0;
      return core_edges + longint'($ceil((wait_ns + edge_offset) / core_period)) + after_edge + 3;
    endfunction

    // Reads where the accumulator holds under a quarter of a tick and over three quarters, so
    // that a quarter of a tick lost or gained shows in TIME.
    task time_expect_phases(string what);
      int time_now;
      string part[2] = '{"under a quarter of", "over three quarters of"};
      for (int high = 0; high < 2; high++) begin
        longint cycle = earliest_cycle(command_edge(), 3);
        for (int step = 0; step < 64; step++) begin
          bit [1:0] quarter = model.clock.phase(cycle) >> 30;
          if (high ? quarter == 3 : quarter == 0) break;
          cycle++;
        end
        time_expect($sformatf("%s, %s a tick", what, part[high]), cycle, time_now);
      end
    endtask

    // TIME against the model's count: the reset increment, a pps edge in a cycle that carries,
    // a write between ticks, a large increment, the 117.5 MHz increment and 0
    task time_base_cases();
      int time_now;
      longint origin;
      longint cycle;

      increment_write(TICK_INCREMENT_RESET);
      reg_expect(REG_TICK_INCREMENT, 32'hFFFFFFFF, TICK_INCREMENT_RESET, "TICK_INCREMENT written");
      pulse_pps();
      origin = model.clock.origin();
      time_expect("TIME in the last cycle before a tick of 16 cycles", origin + 80 * 16 + 16, time_now);
      time_expect("TIME in the first cycle after a tick of 16 cycles", origin + 160 * 16 + 17, time_now);

      pulse_pps(model.clock.next_carry(core_edges + 40));
      time_expect_phases("TIME at increment 10000000 after a pps in a cycle that carries");

      // halfway through a tick, so the new increment carries at once if the sum is kept
      cycle = earliest_cycle(last_edge(), 4);
      while (model.clock.phase(cycle) != 32'h80000000) cycle++;
      increment_write(32'hF0000001, cycle);
      time_expect_phases("TIME after a write between ticks");
      reg_expect(REG_TICK_INCREMENT, 32'hFFFFFFFF, 32'hF0000001, "TICK_INCREMENT written");
      pulse_pps(model.clock.next_carry(core_edges + 40));
      time_expect_phases("TIME at increment F0000001 after a pps in a cycle that carries");

      increment_write(32'h11057262);
      reg_expect(REG_TICK_INCREMENT, 32'hFFFFFFFF, 32'h11057262, "TICK_INCREMENT written");
      pulse_pps(model.clock.next_carry(core_edges + 40));
      time_expect_phases("TIME at increment 11057262 after a pps in a cycle that carries");
      reg_expect(REG_TICK_INCREMENT, 32'hFFFFFFFF, 32'h11057262, "TICK_INCREMENT after a pps");
      #(20000.0);
      time_expect_phases("TIME at increment 11057262");

      // 0 holds TIME, and after a pps holds it at 0
      increment_write(32'h0);
      time_expect("TIME at increment 0", 0, time_now);
      #(20000.0);
      time_expect("TIME at increment 0", 0, time_now);
      pulse_pps();
      time_expect("TIME at increment 0 after a pps", 0, time_now);
      #(20000.0);
      time_expect("TIME at increment 0 after a pps", 0, time_now);

      increment_write(grade_increment(core_period));
      reg_expect(REG_SECONDS, 32'hFFFFFFFF, pps_count, $sformatf("SECONDS after %0d pps", pps_count));
    endtask

    // TAP and memory test

    task run_mbist();
      bit [3:0] captured;
      bit [63:0] data_out;
      bit [63:0] status;
      realtime t_start = 0;
      realtime t_done;
      realtime control_offset = 0;
      tt_frame frames[$];
      int polls = 0;

      watchdog_ns = 2.5e6;
      start_networks(20.0, 20.0, 4.0);
      start_run();
      jtag.pins.clock_on = 1;

      // after trst_n the TAP holds IDCODE
      jtag.skip_trst_sync();
      jtag.idle(1);
      jtag.shift_dr(32, 64'h0, data_out);
      if (data_out[31:0] != JTAG_IDCODE) bench_miss($sformatf("TAP: IDCODE %h after trst_n, expected %h", data_out[31:0], JTAG_IDCODE));
      jtag.reset_by_tms();
      jtag.shift_ir(IR_BYPASS, captured);
      if (captured != 4'b0101) bench_miss($sformatf("TAP: instruction register captured %b, expected 0101", captured));
      jtag.shift_dr(9, 64'h1A5, data_out);
      if (data_out[8:0] != 9'h14A) bench_miss($sformatf("TAP: BYPASS returned %h for 1A5, expected 14A", data_out[8:0]));
      jtag.shift_ir(4'h3, captured);
      jtag.shift_dr(9, 64'h0F3, data_out);
      if (data_out[8:0] != 9'h1E6) bench_miss($sformatf("TAP: unused instruction 3 returned %h for 0F3, expected BYPASS (1E6)", data_out[8:0]));
      jtag.reset_by_tms();
      jtag.shift_dr(32, 64'h0, data_out);
      if (data_out[31:0] != JTAG_IDCODE) bench_miss($sformatf("TAP: IDCODE %h after five TMS-high cycles", data_out[31:0]));

      // scans through the pause states
      jtag.shift_dr_paused(32, 13, 64'h0, data_out);
      if (data_out[31:0] != JTAG_IDCODE) bench_miss($sformatf("TAP: IDCODE %h through Pause-DR", data_out[31:0]));
      jtag.shift_ir_paused(IR_BYPASS, captured);
      if (captured != 4'b0101) bench_miss($sformatf("TAP: instruction register captured %b through Pause-IR, expected 0101", captured));
      jtag.shift_dr_paused(9, 4, 64'h0B3, data_out);
      if (data_out[8:0] != 9'h166) bench_miss($sformatf("TAP: BYPASS through Pause-DR returned %h for 0B3, expected 166", data_out[8:0]));
      jtag.shift_dr(9, 64'h0F3, data_out);
      if (data_out[8:0] != 9'h1E6) bench_miss($sformatf("TAP: BYPASS after Update-DR from Exit2-DR returned %h for 0F3, expected 1E6", data_out[8:0]));
      jtag.shift_ir(IR_IDCODE, captured);
      jtag.empty_ir();
      jtag.shift_dr(9, 64'h0F3, data_out);
      if (data_out[8:0] != 9'h1E6) bench_miss($sformatf("TAP: after an IR scan with no shift, DR returned %h for 0F3, expected BYPASS (1E6)", data_out[8:0]));

      // refused while port A is out of soft reset
      control_write(2'b10);
      jtag.shift_ir(IR_MBIST_START, captured);
      jtag.shift_dr(1, 64'h1, data_out);
      #(2000.0);
      jtag.shift_ir(IR_MBIST_STATUS, captured);
      jtag.shift_dr(16, 64'h0, status);
      if (status[15] != 1 || status[2] != 0 || status[0] != 0)
        bench_miss($sformatf("TAP: MBIST_STATUS %h after a start with port A running, expected refused (bit 15) and not running", status[15:0]));
      reg_expect(REG_STATUS, 32'h38, 32'h0, "STATUS after a refused start");
      control_write(2'b11);

      // Update-DR without a shifted bit leaves the captured 0, which is no start
      jtag.shift_ir(IR_MBIST_START, captured);
      jtag.empty_dr();
      #(2000.0);
      reg_expect(REG_STATUS, 32'h38, 32'h0, "STATUS after Update-DR with nothing shifted");

      // table 6 starts no access, and TABLE_CONTROL reads back its fields
      reg_write(REG_TABLE_CONTROL, 32'h0000_1642);
      reg_expect(REG_TABLE_CONTROL, 32'h8000_17FF, 32'h0000_1642, "TABLE_CONTROL after a start on table 6");
      reg_expect(REG_STATUS, 32'h4, 32'h0, "STATUS busy after a start on table 6");
      reg_write(REG_TABLE_CONTROL, 32'h0000_0759);
      reg_expect(REG_TABLE_CONTROL, 32'h8000_17FF, 32'h0000_0759, "TABLE_CONTROL after a start on table 7");

      // A start that reaches the core in the cycle of a CONTROL write is refused. A write of 0 is
      // moved in 4 ns steps from before the start to after it, and the first start that is taken
      // must have left the write ignored. TCK is stopped and restarted 2 ns after a core edge for
      // every step, so that only the write moves against the core clock.
      jtag.shift_ir(IR_MBIST_START, captured);
      for (realtime offset = -48.0; offset <= 48.0 && t_start == 0; offset += 4.0) begin
        bit [31:0] value;
        realtime t_update;
        start_against_write(REG_CONTROL, 32'h0, offset, value, t_update);
        if (value[3]) begin
          t_start = t_update;
          control_offset = offset;
          $display("MBIST start taken with the CONTROL write %0.0f ns from its start", offset);
          model.post_software(EV_MEMORY_TEST, 0, 0, 0, 0, t_update, t_update + 200000.0, TOUCH_ALL);
          if (value[1:0] != 2'b11)
            bench_miss($sformatf("MBIST runs with STATUS %h after a CONTROL write %0.0f ns from its start", value, offset));
        end else begin
          reg_write(REG_CONTROL, 32'h3);
        end
      end
      if (t_start == 0) bench_miss("MBIST start never taken in the sweep against a CONTROL write");
      #(3000.0);
      reg_expect(REG_STATUS, 32'h38, 32'h08, "STATUS while MBIST runs");
      reg_write(REG_CONTROL, 32'h0);
      reg_expect(REG_CONTROL, 32'hFFFFFFFF, 32'h3, "CONTROL after a write during MBIST");
      reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS ports during MBIST");
      jtag.shift_ir(IR_MBIST_STATUS, captured);
      jtag.shift_dr(16, 64'h0, status);
      if (status[2] != 1 || status[0] != 0 || status[15] != 0)
        bench_miss($sformatf("TAP: MBIST_STATUS %h during a run, expected running", status[15:0]));
      #(10000.0);
      jtag.pulse_trst();
      jtag.skip_trst_sync();
      jtag.idle(1);
      jtag.shift_dr(32, 64'h0, data_out);
      if (data_out[31:0] != JTAG_IDCODE) bench_miss($sformatf("TAP: first access after trst_n read %h, expected IDCODE", data_out[31:0]));
      jtag.reset_by_tms();
      jtag.shift_ir(IR_MBIST_STATUS, captured);
      do begin
        #(5000.0);
        jtag.shift_dr(16, 64'h0, status);
        polls++;
      end while (status[0] != 1 && polls < 60);
      t_done = $realtime;
      $display("MBIST done after %0.0f core cycles, status %h", (t_done - t_start) / core_period, status[15:0]);
      if (status[0] != 1) bench_miss("TAP: MBIST never reports done");
      if (status[1] != 1 || status[2] != 0 || status[14:3] != 0 || status[15] != 0)
        bench_miss($sformatf("TAP: MBIST_STATUS %h at the end, expected done and pass only", status[15:0]));
      if ((t_done - t_start) / core_period < 9000.0)
        bench_miss($sformatf("MBIST finished after %0.0f core cycles, a full run takes about 10240", (t_done - t_start) / core_period));
      reg_expect(REG_STATUS, 32'h38, 32'h30, "STATUS after MBIST");
      reg_expect(REG_MBIST_RESULT, 32'h1FFF, 32'h0, "MBIST_RESULT after a passing run");
      jtag.shift_dr(16, 64'h0, data_out);
      if (data_out[15:0] != status[15:0]) bench_miss($sformatf("TAP: MBIST_STATUS changed from %h to %h after done", status[15:0], data_out[15:0]));

      mbist_fault_run();
      mbist_table_write_meets_start(control_offset);
      mbist_table_read_meets_run();
      jtag.pins.clock_on = 0;

      // tables reloaded, traffic flows again
      configure_stream(90, schedule_entry(64));
      configure_stream(91, schedule_entry(64));
      control_write(2'b00);
      traffic_on = 1;
      for (int i = 0; i < 6; i++) frames.push_back(frame(90 + i % 2, i));
      send_redundant(frames, 1500);

      // A soft reset keeps a frame that ended good while the host is stalled, and its channel still
      // reads it from the staging buffer, so a start must be refused until the frame has gone out.
      wait_quiet();
      host.ready_mode = READY_STALL;
      send_on(0, copy_frame(frame(90, 6, 200, "kept by a soft reset ahead of an MBIST start"), 0));
      #(2000.0);
      control_write(2'b11);
      jtag.pins.clock_on = 1;
      jtag.shift_ir(IR_MBIST_START, captured);
      jtag.shift_dr(1, 64'h1, data_out);
      #(2000.0);
      jtag.shift_ir(IR_MBIST_STATUS, captured);
      jtag.shift_dr(16, 64'h0, status);
      if (status[15] != 1 || status[2] != 0)
        bench_miss($sformatf("TAP: MBIST_STATUS %h after a start while a kept frame waits for the host, expected refused (bit 15) and not running", status[15:0]));
      jtag.pins.clock_on = 0;
      host.ready_mode = READY_ALWAYS;
      wait_quiet();
    endtask

    // MBIST starts against a register write. TCK is stopped and restarted 2 ns after a core edge,
    // the start's Update-DR follows 85.5 TCK periods later, and the write's last SPI edge lies
    // offset ns from it, so that only the write moves against the core clock from step to step.
    // The instruction register must hold MBIST_START. Returns STATUS as read after the write.
    task start_against_write(bit [6:0] address, bit [31:0] data, realtime offset, output bit [31:0] value,
                             output realtime t_update);
      bit [63:0] data_out;
      jtag.pins.clock_on = 0;
      #(2 * jtag.pins.period);
      @(posedge host.core_clk);
      #(2.0);
      jtag.pins.clock_on = 1;
      t_update = $realtime + 0.5 * jtag.pins.period + 85 * jtag.pins.period;
      fork
        begin
          jtag.idle(80);
          jtag.shift_dr(1, 64'h1, data_out);
        end
        begin
          #(t_update + offset - 79 * spi.half_period - $realtime);
          reg_write(address, data);
        end
      join
      reg_read(REG_STATUS, value);
    endtask

    // an MBIST start through the TAP, with MBIST_STATUS selected afterwards
    task mbist_start(output realtime t_update);
      bit [3:0] captured;
      bit [63:0] data_out;
      jtag.shift_ir(IR_MBIST_START, captured);
      jtag.shift_dr(1, 64'h1, data_out);
      t_update = $realtime;
      model.post_software(EV_MEMORY_TEST, 0, 0, 0, 0, t_update - jtag.pins.period, t_update + 200000.0, TOUCH_ALL);
      jtag.shift_ir(IR_MBIST_STATUS, captured);
    endtask

    // polls MBIST_STATUS through the TAP until done, and returns it
    task mbist_wait_done(output bit [15:0] status);
      bit [63:0] data_out;
      int polls = 0;
      do begin
        #(5000.0);
        jtag.shift_dr(16, 64'h0, data_out);
        polls++;
      end while (data_out[0] != 1 && polls < 60);
      status = data_out[15:0];
      if (!status[0]) bench_miss("TAP: MBIST never reports done");
    endtask

    // A stuck cell in staging buffer B (macro 1): bit 13 of word 0x16D reads 1 on either port. The
    // first element of March C- that reads the word expecting 0 (r0 up, through port A) fails, so
    // the run must end with done set, pass clear, failing macro 1 and failing address 0x16D, in
    // MBIST_STATUS, STATUS and MBIST_RESULT. +no_mbist_fault runs the same checks without the fault.
    task mbist_fault_run();
      localparam int FAULT_MACRO = 1;
      localparam int FAULT_ADDRESS = 'h16D;
      bit [15:0] status;
      bit [15:0] expected;
      realtime t_update;
      caisson_fault_pkg::fault_instance = "u_stage_b";
      caisson_fault_pkg::fault_address = FAULT_ADDRESS;
      caisson_fault_pkg::fault_bit = 13;
      caisson_fault_pkg::fault_value = 1'b1;
      caisson_fault_pkg::fault_on = !$test$plusargs("no_mbist_fault");
      mbist_start(t_update);
      mbist_wait_done(status);
      caisson_fault_pkg::fault_on = 0;
      // [0] done, [1] pass, [2] running, [5:3] failing macro, [14:6] failing address, [15] refused
      expected = {1'b0, 9'(FAULT_ADDRESS), 3'(FAULT_MACRO), 1'b0, 1'b0, 1'b1};
      $display("MBIST with a stuck cell in macro %0d at %h: status %h", FAULT_MACRO, FAULT_ADDRESS, status);
      if (status != expected)
        bench_miss($sformatf("TAP: MBIST_STATUS %h after a run over a stuck cell in macro %0d at word %h, expected %h (done, failing macro %0d, address %h)",
                             status, FAULT_MACRO, FAULT_ADDRESS, expected, FAULT_MACRO, FAULT_ADDRESS));
      reg_expect(REG_STATUS, 32'h38, 32'h10, "STATUS after a failing MBIST");
      reg_expect(REG_MBIST_RESULT, 32'hFFFFFFFF, {19'h0, 1'b1, 9'(FAULT_ADDRESS), 3'(FAULT_MACRO)}, "MBIST_RESULT after a failing MBIST");
    endtask

    // A history write against an MBIST start, on the same grid as the CONTROL sweep. control_offset
    // is the first offset at which a start was taken against a CONTROL write: there the write reaches
    // the core one cycle after the start, and 4 ns earlier in the start's cycle. At the five offsets
    // before control_offset (20 ns, more than two core cycles) the TABLE_CONTROL write reaches the
    // core in the start's cycle (refused with the write) or in a cycle before it (refused while the
    // access is busy): the start is refused and the access is made at once. At control_offset the
    // start is taken, the access stays busy until the run has ended and is then made, after the
    // march, so the entry reads back as written. A TABLE_DATA_LOW write during the wait is ignored.
    task mbist_table_write_meets_start(realtime control_offset);
      localparam int ENTRY = 200;
      bit [3:0] captured;
      bit [31:0] value;
      bit [63:0] entry;
      bit [15:0] status;
      realtime t_update;
      realtime t_write;
      for (int step = -5; step <= 0; step++) begin
        realtime offset = control_offset + 4.0 * step;
        bit [63:0] data = {32'h0001_0000 | (16'h0A00 + step + 5), 32'hC0DE_0000 | (step + 5)};
        reg_write(REG_TABLE_DATA_LOW, data[31:0]);
        reg_write(REG_TABLE_DATA_HIGH, data[63:32]);
        data_low_known = 0;
        data_high_known = 0;
        jtag.shift_ir(IR_MBIST_START, captured);
        start_against_write(REG_TABLE_CONTROL, 32'h1000 | (TABLE_HISTORY << 8) | ENTRY, offset, value, t_update);
        t_write = spi.t_last_edge;
        $display("MBIST start against a history write %0.0f ns from it: STATUS %h", offset, value);
        if (step < 0) begin
          if (value[3] || value[2])
            bench_miss($sformatf("MBIST start with a history write %0.0f ns from it: STATUS %h, expected the start refused and the write made",
                                 offset, value));
          jtag.shift_ir(IR_MBIST_STATUS, captured);
          jtag.shift_dr(16, 64'h0, entry);
          if (entry[15] != 1 || entry[2] != 0)
            bench_miss($sformatf("TAP: MBIST_STATUS %h after a start against a history write %0.0f ns from it, expected refused",
                                 entry[15:0], offset));
          model.post_software(EV_TABLE_WRITE, 0, TABLE_HISTORY, ENTRY, data, t_write, spi.t_command + REGISTER_WINDOW, ENTRY);
          table_read(TABLE_HISTORY, ENTRY, entry);
          if (entry != data)
            bench_miss($sformatf("history entry %0d reads %h after a refused start, expected %h", ENTRY, entry, data));
        end else begin
          model.post_software(EV_MEMORY_TEST, 0, 0, 0, 0, t_update, t_update + 200000.0, TOUCH_ALL);
          if (value[3:2] != 2'b11)
            bench_miss($sformatf("MBIST start with a history write %0.0f ns after it: STATUS %h, expected running with the access busy",
                                 offset, value));
          #(3000.0);
          reg_write(REG_TABLE_DATA_LOW, 32'h5A5A_5A5A);
          reg_expect(REG_TABLE_DATA_LOW, 32'hFFFFFFFF, data[31:0], "TABLE_DATA_LOW written while the access waits for MBIST");
          jtag.shift_ir(IR_MBIST_STATUS, captured);
          do begin
            #(5000.0);
            reg_read(REG_STATUS, value);
            if (value[3] && !value[2])
              bench_miss($sformatf("STATUS %h: the history write left busy while MBIST runs", value));
          end while (value[3]);
          mbist_wait_done(status);
          if (status[2:0] != 3'b011)
            bench_miss($sformatf("TAP: MBIST_STATUS %h after the run with a waiting write, expected done and pass", status));
          reg_expect(REG_TABLE_CONTROL, 32'h8000_0000, 32'h0, "TABLE_CONTROL busy after MBIST ended");
          model.post_software(EV_TABLE_WRITE, 0, TABLE_HISTORY, ENTRY, data, t_write, spi.t_command + REGISTER_WINDOW, ENTRY);
          table_read(TABLE_HISTORY, ENTRY, entry);
          if (entry != data)
            bench_miss($sformatf("history entry %0d reads %h after a write that waited for MBIST, expected %h", ENTRY, entry, data));
        end
      end
    endtask

    // A history read during an MBIST run stays busy until the run has ended and then reads the entry
    // as the march left it. March C- ends with a read of 0 after writing 0, so it reads 0, not the
    // value written before the run.
    task mbist_table_read_meets_run();
      localparam int ENTRY = 200;
      bit [31:0] value;
      bit [15:0] status;
      bit [63:0] entry;
      realtime t_update;
      realtime t_read;
      mbist_start(t_update);
      #(3000.0);
      reg_write(REG_TABLE_CONTROL, (TABLE_HISTORY << 8) | ENTRY);
      t_read = spi.t_last_edge;
      reg_expect(REG_STATUS, 32'h0C, 32'h0C, "STATUS with a history read during MBIST");
      do begin
        #(5000.0);
        reg_read(REG_STATUS, value);
        if (value[3] && !value[2])
          bench_miss($sformatf("STATUS %h: the history read left busy while MBIST runs", value));
      end while (value[3]);
      mbist_wait_done(status);
      if (status[2:0] != 3'b011)
        bench_miss($sformatf("TAP: MBIST_STATUS %h after the run with a waiting read, expected done and pass", status));
      reg_expect(REG_TABLE_CONTROL, 32'h8000_0000, 32'h0, "TABLE_CONTROL busy after MBIST ended");
      reg_read(REG_TABLE_DATA_LOW, entry[31:0]);
      reg_read(REG_TABLE_DATA_HIGH, entry[63:32]);
      data_low_known = 0;
      data_high_known = 0;
      if (entry != 64'h0)
        bench_miss($sformatf("history entry %0d read during MBIST returned %h, expected 0 as the march leaves it", ENTRY, entry));
      model.post_software(EV_TABLE_READ, 0, TABLE_HISTORY, ENTRY, entry, t_read, spi.t_command + REGISTER_WINDOW, ENTRY);
    endtask

    // a reference clock that stops mid-frame, on each network in turn

    task run_clock_stop();
      int seq = 0;

      watchdog_ns = 1.0e6;
      start_networks(20.0, 20.0007, 5.5);
      start_run();
      configure_stream(40, schedule_entry(64));
      configure_stream(41, schedule_entry(64));
      host.ready_mode = READY_RANDOM;
      host.ready_percent = 70;
      control_write(2'b00);
      traffic_on = 1;
      for (int port = 0; port < 2; port++) begin
        int other = 1 - port;
        tt_frame stopped;
        tt_frame copy_other;
        for (int i = 0; i < 2; i++) send_led(port, frame(40 + i % 2, seq++), 1200);
        // the stopped copy is tentative: it times out and the held copy goes out
        stopped = frame(40, seq++, 64, "clock stops");
        copy_other = copy_frame(stopped, other);
        stopped = copy_frame(stopped, port);
        stopped.stop_byte = 40;
        begin
          realtime now = $realtime;
          fork
            send_on(port, stopped, now);
            send_on(other, copy_other, now + 1200.0);
          join
        end
        for (int i = 0; i < 3; i++) send_led(port, frame(41 - i % 2, seq++, 64, "after the stop"), 1200);
      end
      history_read(40);
      history_read(41);
    endtask

    // a soft-reset write whose last bit is taken at_ns from now
    task control_at(bit [1:0] value, realtime at_ns);
      #(at_ns - 79 * spi.half_period);
      control_write(value);
    endtask

    // a history clear whose table access starts at_ns from now; the data registers are zeroed first
    task clear_at(int stream, realtime at_ns);
      realtime start = $realtime;
      reg_write(REG_TABLE_DATA_LOW, 32'h0);
      reg_write(REG_TABLE_DATA_HIGH, 32'h0);
      data_low_cache = 0;
      data_high_cache = 0;
      data_low_known = 1;
      data_high_known = 1;
      #(start + at_ns - 79 * spi.half_period - $realtime);
      reg_write(REG_TABLE_CONTROL, 32'h1000 | (TABLE_HISTORY << 8) | stream);
      model.post_software(EV_TABLE_WRITE, 0, TABLE_HISTORY, stream, 64'h0, spi.t_last_edge, spi.t_last_edge + 2000.0, stream);
    endtask

    // copies of one number on both networks from given starts
    task send_copies(tt_frame copy_a, tt_frame copy_b, realtime start_a, realtime start_b);
      realtime now = $realtime;
      fork
        network_a.send(copy_a, now + start_a);
        network_b.send(copy_b, now + start_b);
      join
    endtask

    function tt_frame bad_copy(int stream, int seq, int length, int port, string label);
      tt_frame copy = copy_frame(make_frame(stream, seq, length, random, 24'h00F1C1, label), port);
      corrupt(copy, length - 10, 8'h20);
      return copy;
    endfunction

    // Cases of the protocol models. The models step cycle by cycle; from the pins the crossing
    // events are only brought within a few cycles of each other, and swept across that range.
    task protocol_cases();
      int stream = 34;
      realtime word4 = 32 * 20.0 + 20 * 80.0;
      realtime end_64 = 32 * 20.0 + 64 * 80.0 + 40.0;
      realtime end_300 = 32 * 20.0 + 300 * 80.0 + 40.0;
      realtime lead = 4000.0;
      tt_frame copy_a;
      tt_frame copy_b;

      // release crossing the held copy's bad end: A's long copy is tentative, B holds a bad copy
      for (int i = 0; i < 3; i++) begin
        copy_a = copy_frame(make_frame(stream, 12 + i, 300, random, 24'h00F1C1, "tentative, reset"), 0);
        copy_b = bad_copy(stream, 12 + i, 64, 1, "held, ends bad");
        fork
          send_copies(copy_a, copy_b, lead, lead + 400.0);
          control_at(2'b01, lead + 400.0 + end_64 + (i - 1) * 60.0);
        join
        control_write(2'b00);
      end

      // good end followed by a port reset: B's later copy is a duplicate
      for (int i = 0; i < 2; i++) begin
        tt_frame original = frame(stream, 30 + i, 64, "good end then reset");
        fork
          send_copies(copy_frame(original, 0), copy_frame(original, 1), lead, lead + 4500.0);
          control_at(2'b01, lead + end_64 + i * 60.0);
        join
        control_write(2'b00);
      end

      // lookup against a queued commit: B's lookup meets A's end
      for (int i = 0; i < 5; i++) begin
        tt_frame original = frame(stream, 40 + i, 64, "lookup at the commit");
        send_copies(copy_frame(original, 0), copy_frame(original, 1), 0, end_64 - word4 + (i - 2) * 50.0);
      end

      // reset of the tentative port, then of the holding port
      begin
        tt_frame original = frame(stream, 50, 64, "tentative port reset");
        fork
          send_copies(copy_frame(original, 0), copy_frame(original, 1), lead, lead + 600.0);
          control_at(2'b01, lead + 600.0 + word4 + 500.0);
        join
        control_write(2'b00);
        original = frame(stream, 51, 64, "holding port reset");
        fork
          send_copies(copy_frame(original, 0), copy_frame(original, 1), lead, lead + 600.0);
          control_at(2'b10, lead + 600.0 + word4 + 500.0);
        join
        control_write(2'b00);
        send_both(frame(stream, 52), 600);
      end

      // corrupted copy on the holding port: B's next frame reads as the number B holds
      copy_a = bad_copy(stream, 60, 300, 0, "long, ends bad");
      copy_b = copy_frame(frame(stream, 60, 64, "held, ends good"), 1);
      fork
        send_copies(copy_a, copy_b, 0, 500.0);
        begin
          tt_frame corrupted = copy_frame(frame(stream, 61, 64, "61 read as 60"), 1);
          corrupt(corrupted, 17, 8'h01);
          #(600.0);
          network_b.send(corrupted);
        end
      join
      send_on(0, copy_frame(frame(stream, 61, 64, "61 on A"), 0));

      // held copy that ended good, with the holding port's next frame accepted behind it
      copy_b = bad_copy(stream, 70, 300, 1, "long, ends bad");
      copy_a = copy_frame(frame(stream, 70, 64, "held, ends good"), 0);
      fork
        send_copies(copy_a, copy_b, 500.0, 0);
        begin
          #(600.0);
          network_a.send(copy_frame(frame(stream, 71, 64, "behind the held copy"), 0));
        end
      join
      history_read(stream);

      // reset of a port around its own decision
      for (int i = 0; i < 3; i++) begin
        tt_frame original = frame(stream, 80 + i, 64, "reset at the decision");
        fork
          send_copies(copy_frame(original, 0), copy_frame(original, 1), lead, lead + 800.0);
          control_at(2'b01, lead + word4 + i * 100.0);
        join
        control_write(2'b00);
      end

      // SPI clear of the record against a lookup and against a commit
      for (int i = 0; i < 2; i++) begin
        tt_frame original = frame(35, 5 + i, 64, "clear against traffic");
        fork
          send_copies(copy_frame(original, 0), copy_frame(original, 1), 3 * lead, 3 * lead + 300.0);
          clear_at(35, 3 * lead + (i == 0 ? word4 : end_64));
        join
      end
      send_both(frame(35, 7), 300);
      history_read(35);
    endtask

    // The time of a core clock edge and the period between edges, as the simulator rounds it
    task core_grid(output realtime core_edge, output realtime core);
      @(posedge host.core_clk);
      core_edge = $realtime;
      @(posedge host.core_clk);
      core = $realtime - core_edge;
    endtask

    // a time within tolerance ns of the middle of a core cycle
    function bit mid_cycle(realtime t, realtime core_edge, realtime core, realtime tolerance = 1.0);
      realtime phase = t - core_edge - $floor((t - core_edge) / core) * core;
      return phase - core / 2 <= tolerance && core / 2 - phase <= tolerance;
    endfunction

    // The start of a frame whose carrier end is seen within a nanosecond of the middle of a core
    // cycle, so that the chip takes the end in a known cycle. A reference edge moves about 3 ns
    // against the core clock from one to the next, so a few edges are enough. At 8.000 ns a 20 ns
    // reference edge takes only two phases of the core cycle, 4 ns apart, so where neither lies
    // that close the search takes a quarter of a core cycle on either side of the middle. The start
    // returned is a nanosecond ahead of the planned edge. With centre_after set, the edge that many
    // reference cycles after the carrier end is the one placed, and end_edge is still the carrier end.
    task plan_end(rmii_transmitter network, int length, output realtime start, output realtime end_edge,
                  input int centre_after = 0);
      realtime period = network.period();
      realtime core_edge;
      realtime core;
      realtime clock_edge;
      realtime tolerances[2];
      bit found = 0;
      wait (!network.busy);
      core_grid(core_edge, core);
      tolerances = '{1.0, core / 4};
      @(posedge network.pins.ref_clk);
      clock_edge = $realtime;
      foreach (tolerances[t]) begin
        if (found) break;
        start = clock_edge + $ceil(((network.line_free > $realtime ? network.line_free : $realtime) - clock_edge) / period + 1) * period;
        for (int step = 0; step < 100 && !found; step++) begin
          end_edge = start + (32 + 4 * length + 2) * period;
          found = mid_cycle(end_edge + centre_after * period, core_edge, core, tolerances[t]);
          if (!found) start += period;
        end
      end
      if (!found) bench_miss("bench: no start within 100 edges puts the carrier end in the middle of a core cycle");
      start -= 1.0;
    endtask

    // Plans a copy on each network so that the edge of B's clock that samples the last dibit of
    // B's byte 20 (B's word 4 is then complete) falls offset ns after the edge of A's clock at which
    // A's carrier end is seen, the second one with crs_dv low. A's end, or B's byte 20 where
    // centre_b is set, is put in the middle of a core cycle, with plan_end's two tolerances, so that
    // the outcome does not hang on where the run has brought the clocks. A's start moves on one edge
    // at a time until all fits, which takes a few hundred edges at most with B's clock 0.25% slow.
    // The starts returned are a nanosecond ahead of the planned edges.
    task plan_meeting(int length_a, realtime offset, bit centre_b, output realtime start_a, output realtime start_b,
                      output realtime byte20_b);
      realtime period_a = network_a.period();
      realtime period_b = network_b.period();
      realtime end_after = (32 + 4 * length_a + 2) * period_a;
      realtime byte20_after = (32 + 4 * 21) * period_b;
      realtime core_edge;
      realtime core;
      realtime edge_a;
      realtime edge_b;
      realtime end_a;
      realtime tolerances[2];
      bit found = 0;
      wait (!network_a.busy && !network_b.busy);
      core_grid(core_edge, core);
      tolerances = '{1.0, core / 4};
      @(posedge network_a.pins.ref_clk);
      edge_a = $realtime;
      @(posedge network_b.pins.ref_clk);
      edge_b = $realtime;
      foreach (tolerances[t]) begin
        if (found) break;
        start_a = edge_a + $ceil(((network_a.line_free > $realtime ? network_a.line_free : $realtime) - edge_a) / period_a + 1) * period_a;
        for (int step = 0; step < 2000 && !found; step++) begin
          end_a = start_a + end_after;
          byte20_b = end_a + offset;
          start_b = edge_b + $floor((byte20_b - byte20_after - edge_b) / period_b + 0.5) * period_b;
          found = mid_cycle(centre_b ? byte20_b : end_a, core_edge, core, tolerances[t]) && start_b + byte20_after - byte20_b <= 0.5 &&
                  byte20_b - start_b - byte20_after <= 0.5 && start_b > network_b.line_free && start_b > $realtime + period_b;
          if (!found) start_a += period_a;
        end
      end
      if (!found) bench_miss($sformatf("bench: no start of A within 2000 edges puts B's byte 20 %0.1f ns from A's end", offset));
      byte20_b = start_b + byte20_after;
      start_a -= 1.0;
      start_b -= 1.0;
    endtask

    function completion_seen completion_of(tt_frame sent);
      foreach (scoreboard.completions[c])
        if (scoreboard.completions[c].port == sent.port && scoreboard.completions[c].stream == sent.stream() &&
            scoreboard.completions[c].seq == sent.seq())
          return scoreboard.completions[c];
      return null;
    endfunction

    // waits until 5 us after a frame's end, or after release_at where later, for its completion
    task expect_completion(tt_frame sent, realtime release_at = 0);
      realtime deadline = (release_at > sent.t_end ? release_at : sent.t_end) + 5000.0;
      string since = release_at > sent.t_end ? "release" : "end";
      while (completion_of(sent) == null && $realtime < deadline) #(500.0);
      if (completion_of(sent) == null) bench_miss($sformatf("no completion of %s within 5 us of its %s", sent.name(), since));
    endtask

    // A held copy released or cancelled in the cycle in which it is opened to the DMA. B's copy is
    // held while A's is tentative, and B's byte 20 meets A's carrier end at the pins within a few
    // nanoseconds. A good end drops B's copy, and B's next frame must then come out. A CRC error
    // (kind 1) delivers B's copy, and so does a soft reset of A (kind 2) about 100 ns after B's
    // byte 20, 2 us before A's end. Each copy is checked at once, because a release or cancel of a
    // later copy could free a channel that an earlier one left stalled.
    task held_copy_meets_end(int stream, int kind, realtime offsets[$], inout int seq);
      string against[3] = '{"a good end", "a bad end", "a reset"};
      string label = {"B held against ", against[kind]};
      foreach (offsets[i]) begin
        tt_frame copy_a = copy_frame(make_frame(stream, seq, 128, random, 24'h00F1C1, label), 0);
        tt_frame copy_b = copy_frame(make_frame(stream, seq, 86, random, 24'h00F1C1, label), 1);
        realtime start_a;
        realtime start_b;
        realtime byte20_b;
        if (kind == 1) corrupt(copy_a, 100, 8'h08);
        plan_meeting(128, kind == 2 ? -2000.0 : offsets[i], kind == 2, start_a, start_b, byte20_b);
        fork
          network_a.send(copy_a, start_a);
          network_b.send(copy_b, start_b);
          if (kind == 2) begin
            #(byte20_b + offsets[i] - 79 * spi.half_period - $realtime);
            control_write(2'b01);
          end
        join
        seq++;
        if (kind == 0) begin
          tt_frame next = copy_frame(frame(stream, seq++, 64, "B after its copy was dropped"), 1);
          send_on(1, next);
          expect_completion(next);
        end else begin
          expect_completion(copy_b);
        end
        if (kind == 2) control_write(2'b00);
      end
    endtask

    // A held copy that ended good meets its own port's soft reset. A's 400-byte copy is tentative
    // and B's 64-byte copy, 2 us behind it, is held and ends good long before A's ends. A's copy
    // then ends with a bad FCS, which releases B's copy, or good (good_a), which cancels it, and
    // B's reset is taken at the edge of that pulse or one or two edges after it. B's copy must
    // count once in counters B, in field 0 with a completion of status 0, or in field 1 without one.
    task held_copy_meets_reset(int stream, bit good_a, inout int seq);
      // On the RTL the release or cancel comes 10 cycles after the cycle in which A's last word
      // enters the clock-crossing FIFO, three reference edges after the carrier end, and B's reset
      // 6 cycles after the cycle of the CONTROL write's 40th spi_sclk edge. That edge is therefore
      // placed 4 cycles after the last word, and the word in the middle of a core cycle.
      int write_after_word = 4;
      string pulse = good_a ? "cancel" : "release";
      string expected = good_a ? "dropped 1 alone" : "good 1 alone";
      for (int lag = 0; lag < 3; lag++) begin
        string label = $sformatf("B held, its reset %0d edges after the %s", lag, pulse);
        tt_frame copy_a = copy_frame(make_frame(stream, seq, 400, random, 24'h00F1C1, label), 0);
        tt_frame copy_b = copy_frame(make_frame(stream, seq, 64, random, 24'h00F1C1, label), 1);
        realtime start_a;
        realtime end_a;
        realtime core_edge;
        realtime core;
        longint write_cycle;
        bit [63:0] entry;
        completion_seen seen;
        seq++;
        if (!good_a) corrupt(copy_a, 398, 8'h10);
        wait (!network_b.busy);

        // last word and CONTROL write at known phases, counters B read while B is still in reset
        plan_end(network_a, 400, start_a, end_a, 3);
        fork
          network_a.send(copy_a, start_a);
          network_b.send(copy_b, start_a + 2000.0);
          begin
            core_grid(core_edge, core);
            write_cycle = core_edges - 1 + longint'($floor((end_a + 3 * network_a.period() - core_edge) / core))
                        + write_after_word + lag;
            table_write(TABLE_COUNTERS_B, stream, 64'h0);
            spi_align(last_edge(), write_cycle);
            control_write(2'b10);
            if (spi.last_edge_cycle != write_cycle)
              bench_miss($sformatf("bench: CONTROL write's last edge in cycle %0d, planned for %0d", spi.last_edge_cycle, write_cycle));
            if (!good_a) expect_completion(copy_b, copy_a.t_end);
            table_read(TABLE_COUNTERS_B, stream, entry);
            if (entry[31:0] != (good_a ? 32'h00010000 : 32'h00000001))
              bench_miss($sformatf("counters B entry %0d reads good %0d dropped %0d errors %0d after %s, expected %s",
                                   stream, entry[15:0], entry[23:16], entry[31:24], copy_b.name(), expected));
            control_write(2'b00);
          end
        join

        if (good_a) begin
          if ($realtime < copy_a.t_end + 5000.0) #(copy_a.t_end + 5000.0 - $realtime);
          if (completion_of(copy_b) != null) bench_miss($sformatf("%s was cancelled and gave a completion", copy_b.name()));
        end else begin
          seen = completion_of(copy_b);
          if (seen != null && (seen.status != STATUS_GOOD || seen.length != 64))
            bench_miss($sformatf("%s was released and gave status %0d length %0d", copy_b.name(), seen.status, seen.length));
        end
      end
    endtask

    // B's held copy that ended good is dropped by B's own reset, and B's next held copy must then
    // take the release itself. In the first pair A's 240-byte copy is tentative and B's 64-byte
    // copy, 2 us behind it, is held and ends good. B's soft reset is set 10 us before A's end and
    // cleared 5 us before it, so no release or cancel comes near it, and A's copy ends good. In the
    // second pair A's 128-byte copy fails on its FCS while B's 400-byte copy is still arriving.
    task held_copy_dropped_by_reset(int stream, inout int seq);
      tt_frame copy_a = copy_frame(make_frame(stream, seq, 240, random, 24'h00F1C1, "tentative, ends good"), 0);
      tt_frame copy_b = copy_frame(make_frame(stream, seq, 64, random, 24'h00F1C1, "held, dropped by its reset"), 1);
      realtime start_a;
      realtime start_b;
      realtime end_a;
      realtime byte20_b;
      bit [63:0] entry;
      completion_seen seen;
      seq++;
      table_write(TABLE_COUNTERS_B, stream, 64'h0);

      // B reset while its held copy waits
      plan_end(network_a, 240, start_a, end_a);
      fork
        network_a.send(copy_a, start_a);
        network_b.send(copy_b, start_a + 2000.0);
        begin
          control_at(2'b10, end_a - 10000.0 - $realtime);
          if (network_b.busy) bench_miss($sformatf("bench: B's reset set before the end of %s", copy_b.name()));
          control_at(2'b00, end_a - 5000.0 - $realtime);
          if (!network_a.busy) bench_miss($sformatf("bench: B's reset cleared after the end of %s", copy_a.name()));
        end
      join
      table_read(TABLE_COUNTERS_B, stream, entry);
      if (entry[31:0] != 32'h0)
        bench_miss($sformatf("counters B entry %0d reads good %0d dropped %0d errors %0d after %s, expected nothing counted",
                             stream, entry[15:0], entry[23:16], entry[31:24], copy_b.name()));
      if ($realtime < copy_a.t_end + 5000.0) #(copy_a.t_end + 5000.0 - $realtime);
      if (completion_of(copy_b) != null) bench_miss($sformatf("%s was dropped by its port's reset and gave a completion", copy_b.name()));

      // next held copy of B released while it arrives
      copy_a = copy_frame(make_frame(stream, seq, 128, random, 24'h00F1C1, "tentative, bad FCS"), 0);
      copy_b = copy_frame(make_frame(stream, seq, 400, random, 24'h00F1C1, "held, released while arriving"), 1);
      seq++;
      corrupt(copy_a, 126, 8'h10);
      plan_meeting(128, -2000.0, 0, start_a, start_b, byte20_b);
      fork
        network_b.send(copy_b, start_b);
        begin
          network_a.send(copy_a, start_a);
          #(1000.0);
          // Counters B are read before B's copy ends, because a release taken by a wait left
          // over from the first pair counts at once, and the totals at the end would match.
          table_read(TABLE_COUNTERS_B, stream, entry);
          if (!network_b.busy) bench_miss($sformatf("bench: counters B read after the end of %s", copy_b.name()));
          if (entry[31:0] != 32'h0)
            bench_miss($sformatf("counters B entry %0d reads good %0d dropped %0d errors %0d while %s arrives, expected nothing counted",
                                 stream, entry[15:0], entry[23:16], entry[31:24], copy_b.name()));
        end
      join
      expect_completion(copy_b);
      seen = completion_of(copy_b);
      if (seen != null && (seen.status != STATUS_GOOD || seen.length != 400))
        bench_miss($sformatf("%s was released and gave status %0d length %0d", copy_b.name(), seen.status, seen.length));
      table_read(TABLE_COUNTERS_B, stream, entry);
      if (entry[31:0] != 32'h00000001)
        bench_miss($sformatf("counters B entry %0d reads good %0d dropped %0d errors %0d after %s, expected good 1 alone",
                             stream, entry[15:0], entry[23:16], entry[31:24], copy_b.name()));
    endtask

    // Plans a copy on each network so that A's last word enters its clock-crossing FIFO in the
    // middle of a core cycle, three reference edges after its carrier end, and B's last word enters
    // its own within half a nanosecond of cycles_after core cycles later. Both words are then taken
    // in known cycles. A's start moves on one edge at a time until both fit, which takes a few
    // hundred edges at most with B's clock 0.25% slow. The starts returned are a nanosecond ahead
    // of the planned edges, and word_a is the edge at which A's last word is written.
    task plan_ends(int length_a, int length_b, int cycles_after, output realtime start_a, output realtime start_b,
                   output realtime word_a);
      realtime period_a = network_a.period();
      realtime period_b = network_b.period();
      realtime word_after_a = (32 + 4 * length_a + 2 + 3) * period_a;
      realtime word_after_b = (32 + 4 * length_b + 2 + 3) * period_b;
      realtime core_edge;
      realtime core;
      realtime edge_a;
      realtime edge_b;
      realtime word_b;
      realtime tolerances[2];
      bit found = 0;
      wait (!network_a.busy && !network_b.busy);
      core_grid(core_edge, core);
      tolerances = '{1.0, core / 4};
      @(posedge network_a.pins.ref_clk);
      edge_a = $realtime;
      @(posedge network_b.pins.ref_clk);
      edge_b = $realtime;
      foreach (tolerances[t]) begin
        if (found) break;
        start_a = edge_a + $ceil(((network_a.line_free > $realtime ? network_a.line_free : $realtime) - edge_a) / period_a + 1) * period_a;
        for (int step = 0; step < 2000 && !found; step++) begin
          word_a = start_a + word_after_a;
          word_b = word_a + cycles_after * core;
          start_b = edge_b + $floor((word_b - word_after_b - edge_b) / period_b + 0.5) * period_b;
          found = mid_cycle(word_a, core_edge, core, tolerances[t]) && start_b + word_after_b - word_b <= 0.5 &&
                  word_b - start_b - word_after_b <= 0.5 && start_b > network_b.line_free && start_b > $realtime + period_b;
          if (!found) start_a += period_a;
        end
      end
      if (!found) bench_miss($sformatf("bench: no start of A within 2000 edges puts B's last word %0d cycles after A's", cycles_after));
      start_a -= 1.0;
      start_b -= 1.0;
    endtask

    // whether the history record read holds number n
    function bit history_holds(bit [63:0] entry, int n);
      bit [15:0] behind = entry[47:32] - 16'(n);
      return entry[48] && behind < 16'd32 && entry[behind[4:0]];
    endfunction

    // A held copy whose end meets the first cycle of its own port's soft reset. A's 400-byte copy
    // is tentative, B's 64-byte copy is held, and A's copy ends with a bad FCS, which releases B's,
    // or good (good_a), which cancels it. B's reset is taken at the edge of that pulse, and B's last
    // word is taken so that B's copy ends good in the cycle before that edge (end_at 0), one cycle
    // earlier (-1) or one cycle later (1). Released, B's copy must count good in counters B exactly
    // where it goes out with status 0, and the history must hold its number exactly then too.
    // Cancelled, it must not go out, the history holds A's copy, and B's copy counts as dropped
    // only where its end was taken before the reset (end_at -1).
    task held_end_meets_reset(int stream, bit good_a, int end_at, inout int seq);
      // On the RTL the release comes 10 cycles after the cycle in which A's last word enters the
      // clock-crossing FIFO, and B's reset 6 cycles after the cycle of the CONTROL write's 40th
      // spi_sclk edge, placed 4 cycles after A's last word. B's copy ends good in the cycle before
      // the release where its last word enters B's FIFO 2 cycles after A's.
      int write_after_word = 4;
      string label = $sformatf("B held, its end %0d cycles from its reset's first, then a %0s", end_at - 1,
                               good_a ? "cancel" : "release");
      tt_frame copy_a = copy_frame(make_frame(stream, seq, 400, random, 24'h00F1C1, label), 0);
      tt_frame copy_b = copy_frame(make_frame(stream, seq, 64, random, 24'h00F1C1, label), 1);
      int number = seq;
      realtime start_a;
      realtime start_b;
      realtime word_a;
      realtime core_edge;
      realtime core;
      longint write_cycle;
      bit [63:0] counters;
      bit [63:0] history;
      completion_seen seen;
      bit sent;
      seq++;
      if (!good_a) corrupt(copy_a, 398, 8'h10);
      table_write(TABLE_COUNTERS_B, stream, 64'h0);
      plan_ends(400, 64, 2 + end_at, start_a, start_b, word_a);
      fork
        network_a.send(copy_a, start_a);
        network_b.send(copy_b, start_b);
        begin
          core_grid(core_edge, core);
          write_cycle = core_edges - 1 + longint'($floor((word_a - core_edge) / core)) + write_after_word;
          spi_align(last_edge(), write_cycle);
          control_write(2'b10);
          if (spi.last_edge_cycle != write_cycle)
            bench_miss($sformatf("bench: CONTROL write's last edge in cycle %0d, planned for %0d", spi.last_edge_cycle, write_cycle));
        end
      join
      if ($realtime < copy_a.t_end + 5000.0) #(copy_a.t_end + 5000.0 - $realtime);
      control_write(2'b00);
      table_read(TABLE_COUNTERS_B, stream, counters);
      table_read(TABLE_HISTORY, stream, history);
      seen = completion_of(copy_b);
      if (good_a) begin
        if (seen != null) bench_miss($sformatf("%s was cancelled and gave a completion", copy_b.name()));
        if (counters[31:0] != {8'h0, 7'h0, end_at < 0, 16'h0})
          bench_miss($sformatf("counters B entry %0d reads good %0d dropped %0d errors %0d after %s, expected %s",
                               stream, counters[15:0], counters[23:16], counters[31:24], copy_b.name(),
                               end_at < 0 ? "dropped 1 alone" : "nothing counted"));
        if (!history_holds(history, number))
          bench_miss($sformatf("history of stream %0d (top %0d, bitmap %h) lacks number %0d of %s",
                               stream, history[47:32], history[31:0], number, copy_a.name()));
        return;
      end
      if (seen != null && (seen.status != STATUS_GOOD || seen.length != 64))
        bench_miss($sformatf("%s gave status %0d length %0d", copy_b.name(), seen.status, seen.length));
      sent = seen != null && seen.status == STATUS_GOOD;
      if (counters[31:0] != {31'h0, sent})
        bench_miss($sformatf("counters B entry %0d reads good %0d dropped %0d errors %0d after %s, with %0d completion of status 0",
                             stream, counters[15:0], counters[23:16], counters[31:24], copy_b.name(), sent));
      if (history_holds(history, number) != sent)
        bench_miss($sformatf("history of stream %0d (top %0d, bitmap %h) %s number %0d, with %0d completion of %s of status 0",
                             stream, history[47:32], history[31:0], sent ? "lacks" : "holds", number, sent, copy_b.name()));
    endtask

    // cases from the design review and the protocol models

    task run_review_cases();
      tt_frame frames[$];
      tt_frame original;
      tt_frame copy_a;
      tt_frame copy_b;
      tt_frame filler;
      int numbers[$];
      int gaps[$];
      int restart_index;
      int held_number = 0;
      int reset_number = 0;
      int stale_number = 0;

      watchdog_ns = 4.0e6;
      start_networks(20.0, 20.05, 3.7);
      start_run();
      configure_stream(31, schedule_entry(64));
      configure_stream(32, schedule_entry(64));
      configure_stream(33, schedule_entry(64));
      configure_stream(72, schedule_entry(0));
      configure_stream(73, schedule_entry(0));
      configure_stream(22, schedule_entry(64));
      configure_stream(34, schedule_entry(0));
      configure_stream(35, schedule_entry(64));
      configure_stream(36, schedule_entry(0));
      table_write(TABLE_HISTORY, 36, {15'h0, 1'b1, 16'd63, 32'h1});
      table_write(TABLE_BUFFER_POINTER, 36, {32'h0, 8'd0, 4'd1, 20'h04000});
      configure_stream(37, schedule_entry(0), 8);
      table_write(TABLE_HISTORY, 37, {15'h0, 1'b1, 16'hFFFF, 32'h1});
      // stream 37's ring of 256 slots reaches into the blocks of streams 38 to 68
      configure_stream(70, schedule_entry(0));
      configure_stream(71, schedule_entry(0));
      control_write(2'b00);
      traffic_on = 1;

      // case a: A loses 10 and receives 11 while B receives 10
      send_both(frame(31, 8), 0);
      send_both(frame(31, 9), 0);
      begin
        realtime now = $realtime;
        fork
          network_a.send(copy_frame(frame(31, 11, 64, "A after losing 10"), 0), now);
          network_b.send(copy_frame(frame(31, 10, 64, "B"), 1), now);
        join
      end
      send_on(1, copy_frame(frame(31, 11), 1));
      send_both(frame(31, 12), 0);
      history_read(31);

      // Two frames of one stream in flight with a ring of two slots at block 0x4000: B's 65 and 66
      // (A lost them) pass A's 300-byte 64 (B lost it). 64 takes slot 0 and 65 slot 1. 66 finds
      // slot 0 still taken by 64, takes slot 1, and leaves the next slot at 0.
      begin
        realtime now = $realtime;
        fork
          network_a.send(copy_frame(frame(36, 64, 300, "long, in slot 0"), 0), now);
          begin
            network_b.send(copy_frame(frame(36, 65, 64, "in slot 1"), 1), now + 3000.0);
            network_b.send(copy_frame(frame(36, 66, 64, "slot 0 still taken"), 1));
          end
        join
      end

      // case b: one copy fails at its end with the other within a few core cycles of it: CRC, length
      // (four bytes long, so it ends after the good copy) or rx_er. Network B's clock runs 0.25%
      // slow, so the sub-cycle offset moves from pair to pair.
      for (int i = 0; i < 18; i++) begin
        int bad_port = i % 2;
        int kind = (i / 2) % 3;
        realtime skew = (i % 5 - 2) * 20.0;
        int seq = 100 + 2 * i;
        int stream = kind == 1 ? 33 : 32;
        tt_frame good = frame(stream, seq, 64, "near pair");
        tt_frame bad;
        if (kind == 1) begin
          bad = make_frame(stream, seq, 68, random, 24'h00F1C1, "long copy");
        end else begin
          bad = copy_frame(good, bad_port);
          if (kind == 0) corrupt(bad, 40, 8'h01);
          else bad.error_byte = 60;
        end
        bad.port = bad_port;
        if (bad_port == 0) begin
          realtime now = $realtime;
          fork
            network_a.send(bad, now);
            network_b.send(copy_frame(good, 1), now + skew);
          join
        end else begin
          realtime now = $realtime;
          fork
            network_a.send(copy_frame(good, 0), now + skew);
            network_b.send(bad, now);
          join
        end
        // the holding port's next frame
        send_both(frame(stream, seq + 1, 64, "next"), skew);
      end

      history_read(32);
      history_read(33);

      // case c: the tentative copy on A overflows while B holds the good one
      wait_quiet();
      host.ready_mode = READY_STALL;
      #(2000.0);
      filler = copy_frame(frame(72, 0, 1518, "fills staging A"), 0);
      send_on(0, filler);
      original = frame(73, 0, 1518, "overflow with held copy");
      copy_a = copy_frame(original, 0);
      copy_a.must_overflow = 1;
      send_both(original, 2000, copy_a);
      #(20000.0);
      host.ready_mode = READY_ALWAYS;
      wait_quiet();
      frames.delete();
      for (int i = 1; i < 4; i++) frames.push_back(frame(73, i));
      send_redundant(frames, 1000);
      history_read(73);

      // case d: restart with B two frames behind, the record cleared once both networks are past the old numbers
      frames.delete();
      numbers = '{100, 101, 102, 103, 104, 0, 1, 2, 3, 4, 5};
      foreach (numbers[i]) frames.push_back(frame(22, numbers[i]));
      restart_index = 7;
      gaps = '{12, 12, 12, 12, 12, 12, 12, 500};
      fork
        send_redundant(frames, 2 * slot_ns(), gaps);
        begin
          int base = network_b.frames_sent;
          wait (network_b.frames_sent >= base + restart_index);
          table_write(TABLE_HISTORY, 22, 64'h0);
        end
      join
      history_read(22);

      protocol_cases();

      // A reset of A while its first header waits takes the header back before any beat of it
      // went out, so the frame has sent no data.
      wait_quiet();
      reset_behind_record(73, 10, 72, 1, 0);
      send_on(0, copy_frame(frame(72, 2), 0));

      // A held copy released or cancelled as it opens: B's byte 20 within a few nanoseconds of A's
      // end, and a reset of A in one of the three core cycles around 100 ns after B's byte 20
      held_copy_meets_end(37, 0, '{-2.0, 2.0}, held_number);
      held_copy_meets_end(37, 1, '{-2.0, 2.0}, held_number);
      held_copy_meets_end(37, 2, '{11 * core_period, 12 * core_period, 13 * core_period}, held_number);

      // a held copy that ended good, released or cancelled as its port's reset is taken
      held_copy_meets_reset(70, 0, reset_number);
      held_copy_meets_reset(70, 1, reset_number);

      // a held copy dropped by its port's reset, then a release of B's next held copy
      held_copy_dropped_by_reset(71, stale_number);

      // a held copy whose end meets the first cycle of its port's reset, with the release or
      // cancel there
      for (int end_at = -1; end_at <= 1; end_at++) held_end_meets_reset(70, 0, end_at, reset_number);
      for (int end_at = -1; end_at <= 1; end_at++) held_end_meets_reset(70, 1, end_at, reset_number);
    endtask
  endclass

endpackage

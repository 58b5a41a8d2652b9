`timescale 1ns/1ps

package caisson_bfm_pkg;
  import caisson_model_pkg::*;
  import caisson_tb_pkg::*;

  class rmii_transmitter;
    virtual rmii_pins pins;
    int port;
    realtime output_delay = 4.0;
    // Above 0, the pins hold each value only from output_delay after one rising edge of the
    // reference clock to hold_time after the next, and carry the inverted values in between.
    realtime hold_time = 0.0;
    bit busy = 0;
    realtime line_free = 0;
    int frames_sent = 0;

    function new(virtual rmii_pins pins, int port);
      this.pins = pins;
      this.port = port;
    endfunction

    function void start(realtime period, realtime phase);
      pins.period = period;
      pins.phase = phase;
      pins.clock_on = 1;
    endfunction

    function realtime period();
      return pins.period;
    endfunction

    // Sends one frame from the first clock edge at or after not_before that also keeps the
    // inter-frame gap. Returns once the receiver has seen the end of the carrier.
    task send(tt_frame frame, realtime not_before = 0, int gap_bytes = 12);
      bit [1:0] dibits[$];
      realtime byte_time[$];
      bit classified = 0;
      bit looked_up = 0;

      wait (!busy);
      busy = 1;
      do @(posedge pins.ref_clk); while ($realtime < line_free || $realtime < not_before);

      // preamble and start-of-frame delimiter
      for (int i = 0; i < 31; i++) dibits.push_back(2'b01);
      if (frame.bad_delimiter) dibits[30] = 2'b00;
      dibits.push_back(2'b11);
      foreach (frame.bytes[b])
        for (int d = 0; d < 4; d++) dibits.push_back(frame.bytes[b][2*d +: 2]);
      for (int d = 0; d < frame.trailing_dibits; d++) dibits.push_back(2'b10);

      frame.port = port;
      frame.t_start = $realtime;
      frame.received = frame.stop_byte >= 0 ? frame.stop_byte : frame.bytes.size();
      void'(model.add_frame(frame));

      foreach (dibits[i]) begin
        int position;
        int byte_index;
        position = i - 32;
        byte_index = position >= 0 ? position / 4 : -1;
        if (frame.stop_byte >= 0 && byte_index == frame.stop_byte && position % 4 == 0) begin
          stop_clock(frame, byte_time[(frame.stop_byte & ~3) - 1]);
          return;
        end
        settle(i > 0);
        pins.crs_dv = 1;
        pins.rxd = dibits[i];
        pins.rx_er = byte_index >= 0 && byte_index == frame.error_byte;
        @(posedge pins.ref_clk);
        if (position >= 0 && position % 4 == 3 && byte_index < frame.bytes.size()) begin
          byte_time.push_back($realtime);
          if (byte_index % 4 == 3) frame.t_word.push_back($realtime);
          if (byte_index == 3) arrival_range(frame, $realtime);
          if (byte_index == 15) begin
            model.post_classify(frame, $realtime);
            classified = 1;
          end
          if (byte_index == 19) begin
            model.post_lookup(frame, $realtime);
            looked_up = 1;
          end
        end
      end

      // end of carrier, seen low on two edges
      settle(1);
      pins.crs_dv = 0;
      pins.rxd = 2'b00;
      pins.rx_er = 0;
      line_free = $realtime - output_delay + gap_bytes * 4 * pins.period - pins.period / 2;
      @(posedge pins.ref_clk);
      @(posedge pins.ref_clk);
      frame.t_end = $realtime;
      if (frame.t_word.size() == 0) arrival_range(frame, $realtime);
      if (!classified) model.post_classify(frame, $realtime);
      if (!looked_up) model.post_lookup(frame, $realtime);
      model.post_end(frame, $realtime, $realtime + END_WINDOW);
      frames_sent++;
      busy = 0;
    endtask

    // Waits from the rising edge just taken to the moment the next values go out. A PHY may
    // change its outputs anywhere from hold_time to output_delay after the edge, so when hold_time
    // is set the pins carry the inverse of the values just sampled over that span: a receiver that
    // samples inside it, on the falling edge of a high time of 35%, takes wrong values.
    task settle(bit after_edge);
      if (hold_time > 0.0 && after_edge) begin
        #(hold_time);
        pins.crs_dv = ~pins.crs_dv;
        pins.rxd = ~pins.rxd;
        pins.rx_er = ~pins.rx_er;
        #(output_delay - hold_time);
      end else begin
        #(output_delay);
      end
    endtask

    // The clock stops before the frame's stop byte. The frame has then timed out in the chip
    // long before the clock comes back and the carrier drops.
    task stop_clock(tt_frame frame, realtime last_word);
      pins.stop_request = 1;
      frame.t_last_word = last_word;
      // the receiver may still hold the last word when its clock stops
      model.post_end(frame, last_word - 16 * pins.period + TIMEOUT_CYCLES * core_period,
                     last_word + TIMEOUT_CYCLES * core_period + WORD_WINDOW + 300.0);
      #(output_delay);
      pins.crs_dv = 0;
      pins.rxd = 2'b00;
      pins.rx_er = 0;
      wait (!pins.stop_request);
      @(posedge pins.ref_clk);
      @(posedge pins.ref_clk);
      frame.t_end = $realtime;
      line_free = $realtime + 12 * 4 * pins.period;
      frames_sent++;
      busy = 0;
    endtask
  endclass

  class spi_master;
    virtual spi_pins pins;
    realtime half_period = 50.0;
    realtime deselect_time = 120.0;
    realtime last_deselect = 0;
    realtime t_select;
    realtime t_command;
    realtime t_last_edge;
    realtime t_done;
    longint command_cycle;
    longint last_edge_cycle;
    int unknown_bits = 0;

    function new(virtual spi_pins pins);
      this.pins = pins;
    endfunction

    // Mode 0, most significant bit first. Stops after bit_count bits when that is below 40.
    task transfer(bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] read_data, input int bit_count = 40);
      bit [39:0] word = {write, address, data};
      read_data = 0;
      if ($realtime < last_deselect + deselect_time) #(last_deselect + deselect_time - $realtime);
      pins.cs_n = 0;
      t_select = $realtime;
      for (int i = 39; i >= 40 - bit_count; i--) begin
        pins.mosi = word[i];
        #(half_period);
        pins.sclk = 1;
        if (i < 32) begin
          read_data[i] = pins.miso === 1'b1;
          if (!write && pins.miso !== 1'b0 && pins.miso !== 1'b1) unknown_bits++;
        end
        if (i == 32) begin
          t_command = $realtime;
          command_cycle = core_edges;
        end
        t_last_edge = $realtime;
        last_edge_cycle = core_edges;
        #(half_period);
        pins.sclk = 0;
      end
      #(half_period);
      pins.cs_n = 1;
      pins.mosi = 0;
      last_deselect = $realtime;
      t_done = $realtime;
    endtask
  endclass

  class jtag_master;
    virtual jtag_pins pins;
    int unknown_bits = 0;

    function new(virtual jtag_pins pins);
      this.pins = pins;
    endfunction

    // one TCK cycle: inputs change on the falling edge, TDO is taken on the rising edge
    task step(bit tms_value, bit tdi_value, output bit tdo_value);
      pins.tms = tms_value;
      pins.tdi = tdi_value;
      @(posedge pins.tck);
      tdo_value = pins.tdo === 1'b1;
      if (pins.tdo !== 1'b0 && pins.tdo !== 1'b1) unknown_bits++;
      @(negedge pins.tck);
    endtask

    task idle(int cycles);
      bit unused;
      for (int i = 0; i < cycles; i++) step(0, 0, unused);
    endtask

    // five cycles with TMS high reach Test-Logic-Reset from any state, then Run-Test/Idle
    task reset_by_tms();
      bit unused;
      for (int i = 0; i < 5; i++) step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task shift_ir(bit [3:0] instruction, output bit [3:0] captured);
      bit unused;
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
      step(0, 0, unused);
      for (int i = 0; i < 4; i++) step(i == 3, instruction[i], captured[i]);
      step(1, 0, unused);
      step(0, 0, unused);
    endtask

    task shift_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
      bit unused;
      data_out = 0;
      step(1, 0, unused);
      step(0, 0, unused);
      step(0, 0, unused);
      for (int i = 0; i < length; i++) step(i == length - 1, data_in[i], data_out[i]);
      step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // The TAP must ignore the two edges after trst_n rises. Moving tms here would take a TAP
    // without the synchronizer to Select-DR-Scan, and the access that follows would fail.
    task skip_trst_sync();
      bit unused;
      step(0, 0, unused);
      step(1, 0, unused);
    endtask

    // A data scan that pauses once after pause_at bits, resumes through Exit2-DR and ends
    // in Update-DR from Exit2-DR after a second pause.
    task shift_dr_paused(int length, int pause_at, bit [63:0] data_in, output bit [63:0] data_out);
      bit unused;
      data_out = 0;
      step(1, 0, unused);
      step(0, 0, unused);
      step(0, 0, unused);
      for (int i = 0; i < length; i++) begin
        step(i == pause_at - 1 || i == length - 1, data_in[i], data_out[i]);
        if (i == pause_at - 1 || i == length - 1) begin
          step(0, 0, unused);
          step(0, 0, unused);
          step(1, 0, unused);
          if (i != length - 1) step(0, 0, unused);
        end
      end
      step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // an instruction scan through Pause-IR and Exit2-IR
    task shift_ir_paused(bit [3:0] instruction, output bit [3:0] captured);
      bit unused;
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
      step(0, 0, unused);
      for (int i = 0; i < 2; i++) step(i == 1, instruction[i], captured[i]);
      step(0, 0, unused);
      step(0, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
      for (int i = 2; i < 4; i++) step(i == 3, instruction[i], captured[i]);
      step(0, 0, unused);
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // Capture-DR straight to Exit1-DR and Update-DR, with no bit shifted
    task empty_dr();
      bit unused;
      step(1, 0, unused);
      step(0, 0, unused);
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // Capture-IR straight to Exit1-IR, then Pause-IR and back out through Update-IR
    task empty_ir();
      bit unused;
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // trst_n low for three cycles, released on a falling edge
    task pulse_trst();
      @(negedge pins.tck);
      pins.trst_n = 0;
      repeat (3) @(negedge pins.tck);
      pins.tms = 0;
      pins.trst_n = 1;
    endtask
  endclass

endpackage

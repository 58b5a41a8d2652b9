`timescale 1ns/1ps

module activity_window;

  localparam int START_BEAT = 1000;
  // a minimum frame with its preamble and gap takes 84 bytes at 80 ns on the wire, whatever the grade
  localparam real FRAME_SLOT_NS = 6720.0;
  // a minimum frame takes 46 host beats, and one copy of each reaches the host
  localparam int LINE_RATE_BEATS = 4 * 46;

  string file_name;
  int    beats;
  int    window_beats;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", file_name)) begin
      $error("activity_window: no +activity_vcd=FILE");
      $finish;
    end
    beats = 0;
    while (beats < START_BEAT) begin
      @(posedge caisson_tb.dut.host_clk);
      beats += caisson_tb.dut.host_valid && caisson_tb.dut.host_ready;
    end

    // four frame slots at line rate
    $dumpfile(file_name);
    $dumpvars(0, caisson_tb.dut);
    window_beats = 0;
    fork
      #(4 * FRAME_SLOT_NS);
      forever begin
        @(posedge caisson_tb.dut.host_clk);
        window_beats += caisson_tb.dut.host_valid && caisson_tb.dut.host_ready;
      end
    join_any
    disable fork;
    $display("activity_window: %0.0f ns to %0t, %0d host beats", 4 * FRAME_SLOT_NS, $time, window_beats);
    if (window_beats < LINE_RATE_BEATS * 9 / 10) begin
      $error("activity_window: %0d host beats, line rate gives %0d", window_beats, LINE_RATE_BEATS);
    end
    // The run ends with the window, because a dump that is only switched off still spans the rest
    // of the run and would dilute every toggle rate.
    $dumpflush;
    $finish;
  end

endmodule

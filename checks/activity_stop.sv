`timescale 1ns/1ps

module activity_stop;

  realtime stop_ns;

  // the run ends at +stop_ns, so that its activity covers no more than the window
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("activity_stop: run ended at %0t", $time);
      $finish;
    end
  end

endmodule

module classifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        classify_valid,
  input  logic [7:0]  classify_stream,
  input  logic [22:0] classify_time,
  output logic        classify_done,
  output logic        classify_scheduled,
  output logic        classify_in_window,
  output logic [10:0] classify_length,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data
);

  logic        table_start;
  logic        table_busy;
  logic [2:0]  table_stage;
  logic [1:0]  lookup_stage;
  logic [10:0] entry_length;
  logic        entry_valid;
  logic        entry_check;
  logic [22:0] window_open;
  logic [22:0] window_close;
  logic        after_open;
  logic        before_close;
  logic        in_window;
  logic        result_clk;

  // schedule entry fields
  assign entry_length = sram_read_data[10:0];
  assign entry_valid  = sram_read_data[11];
  assign entry_check  = sram_read_data[12];
  assign window_open  = sram_read_data[35:13];
  assign window_close = sram_read_data[58:36];

  // lookups take the macro whenever they come, table accesses take a free cycle
  assign table_start = table_request & ~table_busy & ~classify_valid;

  assign sram_enable     = classify_valid | table_start;
  assign sram_write      = table_start & table_write;
  assign sram_address    = classify_valid ? classify_stream : table_index;
  assign sram_write_data = table_write_data;

  // classify_time is held by the requester until classify_done
  assign after_open   = classify_time >= window_open;
  assign before_close = classify_time <= window_close;
  assign in_window    = (window_close < window_open) ? (after_open | before_close)
                                                     : (after_open & before_close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage  <= 2'd0;
      classify_done <= 1'b0;
    end else begin
      lookup_stage  <= {lookup_stage[0], classify_valid};
      classify_done <= lookup_stage[1];
    end
  end

  // lookup result, loaded when the entry is read
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      classify_scheduled <= 1'b0;
      classify_in_window <= 1'b0;
      classify_length    <= 11'd0;
    end else begin
      classify_scheduled <= entry_valid;
      classify_in_window <= ~entry_check | in_window;
      classify_length    <= entry_length;
    end
  end

  // One read or one write, done in the cycle its read data is out. The
  // request is taken again no earlier than two cycles after table_done, to
  // give the requester time to drop it. The stages gate the macro enable, so they take the
  // memory reset.
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      table_stage <= 3'd0;
    end else begin
      table_stage <= {table_stage[1:0], table_start};
    end
  end

  assign table_busy      = |table_stage;
  assign table_done      = table_stage[1];
  assign table_read_data = sram_read_data;

endmodule

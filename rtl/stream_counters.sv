module stream_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        count_valid,
  input  logic [7:0]  count_stream,
  input  logic [1:0]  count_field,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data
);

  localparam int EVENT_DEPTH = 4;

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] UPDATE_READ = 3'd1;
  localparam logic [2:0] UPDATE_WAIT = 3'd2;
  localparam logic [2:0] UPDATE_DATA = 3'd3;
  localparam logic [2:0] TABLE_READ  = 3'd4;
  localparam logic [2:0] TABLE_WAIT  = 3'd5;
  localparam logic [2:0] TABLE_DATA  = 3'd6;
  localparam logic [2:0] TABLE_END   = 3'd7;

  logic [9:0]  events [EVENT_DEPTH];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_level;
  logic        event_pop;
  logic [7:0]  head_stream;
  logic [1:0]  head_field;

  logic [2:0]  state;
  logic [1:0]  field;
  logic [31:0] counters;
  logic [31:0] updated;

  logic [EVENT_DEPTH-1:0] event_clk;
  logic        address_load;
  logic        address_clk;
  logic        write_data_load;
  logic        write_data_clk;

  // event queue
  assign head_stream = events[event_head][9:2];
  assign head_field  = events[event_head][1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_head  <= 2'd0;
      event_tail  <= 2'd0;
      event_level <= 3'd0;
    end else begin
      if (count_valid) begin
        event_tail <= event_tail + 2'd1;
      end
      if (event_pop) begin
        event_head <= event_head + 2'd1;
      end
      event_level <= event_level + {2'd0, count_valid} - {2'd0, event_pop};
    end
  end

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_event
    logic       write_enable;
    logic [9:0] stored;

    assign write_enable = count_valid & (event_tail == 2'(i));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (event_clk[i])
    );

    always_ff @(posedge event_clk[i]) begin
      stored <= {count_stream, count_field};
    end

    assign events[i] = stored;
  end

  // saturating increment of one field
  assign counters = sram_read_data;

  always_comb begin
    updated = counters;
    case (field)
      2'd0: begin
        if (counters[15:0] != 16'hFFFF) begin
          updated[15:0] = counters[15:0] + 16'd1;
        end
      end
      2'd1: begin
        if (counters[23:16] != 8'hFF) begin
          updated[23:16] = counters[23:16] + 8'd1;
        end
      end
      2'd2: begin
        if (counters[31:24] != 8'hFF) begin
          updated[31:24] = counters[31:24] + 8'd1;
        end
      end
      default: begin
        updated = counters;
      end
    endcase
  end

  // One update or one table access at a time. An update writes three cycles
  // after its read and the next access follows the write, so two updates of
  // one stream, or an update and a table write of the same entry, never
  // interleave. The table request is taken again no earlier than two cycles
  // after table_done, to give the requester time to drop it.
  assign event_pop = (state == IDLE) & (event_level != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      field       <= 2'd0;
      table_done  <= 1'b0;
    end else begin
      table_done  <= 1'b0;

      case (state)
        IDLE: begin
          if (event_pop) begin
            state        <= UPDATE_READ;
            field        <= head_field;
          end else if (table_request) begin
            state       <= TABLE_READ;
          end
        end

        UPDATE_READ: begin
          state <= UPDATE_WAIT;
        end

        UPDATE_WAIT: begin
          state <= UPDATE_DATA;
        end

        UPDATE_DATA: begin
          state       <= IDLE;
        end

        TABLE_READ: begin
          state <= TABLE_WAIT;
        end

        TABLE_WAIT: begin
          state      <= TABLE_DATA;
          table_done <= 1'b1;
        end

        TABLE_DATA: begin
          state <= TABLE_END;
        end

        TABLE_END: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory enables, on the memory reset
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= ((state == IDLE) & (event_pop | table_request)) | (state == UPDATE_DATA);
      sram_write  <= ((state == IDLE) & ~event_pop & table_request & table_write)
                   | (state == UPDATE_DATA);
    end
  end

  // memory address, loaded when an access starts
  assign address_load = (state == IDLE) & ((event_level != 3'd0) | table_request);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      sram_address <= 8'd0;
    end else if (event_pop) begin
      sram_address <= head_stream;
    end else begin
      sram_address <= table_index;
    end
  end

  // memory write data, for a table access or the write back of an update
  assign write_data_load = (state == UPDATE_DATA)
                         | ((state == IDLE) & (event_level == 3'd0) & table_request);

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      sram_write_data <= 32'd0;
    end else if (state == UPDATE_DATA) begin
      sram_write_data <= updated;
    end else begin
      sram_write_data <= table_write_data;
    end
  end

  assign table_read_data = sram_read_data;

  assert property (@(posedge clk) disable iff (!rst_n) count_valid |-> event_level != 3'(EVENT_DEPTH) || event_pop);

endmodule

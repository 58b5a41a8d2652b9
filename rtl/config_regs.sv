module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        soft_reset_a,
  output logic        soft_reset_b,
  input  logic        port_reset_a,
  input  logic        port_reset_b,
  output logic [15:0] tag_ethertype,
  output logic [7:0]  stream_high,
  output logic [31:0] completion_base,
  output logic [3:0]  completion_size,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [63:0] table_write_data,
  output logic        sched_a_table_request,
  input  logic        sched_a_table_done,
  input  logic [63:0] sched_a_table_read_data,
  output logic        sched_b_table_request,
  input  logic        sched_b_table_done,
  input  logic [63:0] sched_b_table_read_data,
  output logic        history_table_request,
  input  logic        history_table_done,
  input  logic [63:0] history_table_read_data,
  output logic        bufptr_table_request,
  input  logic        bufptr_table_done,
  input  logic [31:0] bufptr_table_read_data,
  output logic        count_a_table_request,
  input  logic        count_a_table_done,
  input  logic [31:0] count_a_table_read_data,
  output logic        count_b_table_request,
  input  logic        count_b_table_done,
  input  logic [31:0] count_b_table_read_data,
  input  logic        untagged_a,
  input  logic        untagged_b,
  input  logic        overflow_a,
  input  logic        overflow_b,
  input  logic        latency_valid_a,
  input  logic [3:0]  latency_a,
  input  logic        latency_valid_b,
  input  logic [3:0]  latency_b,
  input  logic [22:0] time_now,
  input  logic [31:0] seconds,
  output logic [31:0] tick_increment,
  input  logic [7:0]  queue_level,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [2:0]  mbist_fail_macro,
  input  logic [8:0]  mbist_fail_address,
  output logic        mbist_start_allowed
);

  localparam logic [6:0] ID              = 7'h00;
  localparam logic [6:0] CONTROL         = 7'h01;
  localparam logic [6:0] TAG             = 7'h02;
  localparam logic [6:0] COMPLETION_BASE = 7'h03;
  localparam logic [6:0] COMPLETION_SIZE = 7'h04;
  localparam logic [6:0] TABLE_CONTROL   = 7'h05;
  localparam logic [6:0] TABLE_DATA_LOW  = 7'h06;
  localparam logic [6:0] TABLE_DATA_HIGH = 7'h07;
  localparam logic [6:0] STATUS          = 7'h08;
  localparam logic [6:0] MBIST_RESULT    = 7'h09;
  localparam logic [6:0] UNTAGGED_A      = 7'h0A;
  localparam logic [6:0] UNTAGGED_B      = 7'h0B;
  localparam logic [6:0] OVERFLOW_A      = 7'h0C;
  localparam logic [6:0] OVERFLOW_B      = 7'h0D;
  localparam logic [6:0] LATENCY_A       = 7'h0E;
  localparam logic [6:0] LATENCY_B       = 7'h0F;
  localparam logic [6:0] TIME            = 7'h10;
  localparam logic [6:0] SECONDS         = 7'h11;
  localparam logic [6:0] QUEUE           = 7'h12;
  localparam logic [6:0] TICK_INCREMENT  = 7'h13;

  localparam logic [31:0] ID_VALUE = 32'hCA150002;
  localparam int          TABLES   = 6;

  logic [27:0] completion_base_high;
  logic [2:0]  table_select;
  logic        table_busy;
  logic [31:0] table_data_low;
  logic [31:0] table_data_high;
  logic [5:0]  table_request;
  logic [7:0]  table_done_vector;
  logic        table_done;
  logic [63:0] table_read_data;
  logic        table_start;
  logic [31:0] untagged_count_a;
  logic [31:0] untagged_count_b;
  logic [31:0] overflow_count_a;
  logic [31:0] overflow_count_b;
  logic [3:0]  latency_max_a;
  logic [3:0]  latency_max_b;
  logic [7:0]  queue_high;
  logic [31:0] read_value;
  logic        completion_base_enable;
  logic        untagged_a_enable;
  logic        untagged_b_enable;
  logic        overflow_a_enable;
  logic        overflow_b_enable;
  logic        completion_base_clk;
  logic        table_control_clk;
  logic        table_data_low_enable;
  logic        table_data_high_enable;
  logic        table_data_low_clk;
  logic        table_data_high_clk;
  logic        untagged_a_clk;
  logic        untagged_b_clk;
  logic        overflow_a_clk;
  logic        overflow_b_clk;
  logic        queue_high_enable;
  logic        queue_high_clk;
  logic        read_clk;

  function automatic logic write_to(input logic [6:0] address);
    return reg_write && reg_address == address;
  endfunction

  function automatic logic [31:0] saturating_count(input logic [31:0] count, input logic clear, input logic event_seen);
    logic [31:0] base;
    base = clear ? 32'd0 : count;
    if (event_seen && base != 32'hFFFFFFFF) begin
      base = base + 32'd1;
    end
    return base;
  endfunction

  function automatic logic [3:0] latency_maximum(input logic [3:0] maximum, input logic clear, input logic valid, input logic [3:0] latency);
    logic [3:0] base;
    base = clear ? 4'd0 : maximum;
    if (valid && latency > base) begin
      base = latency;
    end
    return base;
  endfunction

  // Gate enables. They are built in always_comb, because a continuous assignment would not see
  // the strobe and address that write_to reads.
  always_comb begin
    completion_base_enable = write_to(COMPLETION_BASE);
    table_data_low_enable  = (table_busy && !table_write) || write_to(TABLE_DATA_LOW);
    table_data_high_enable = (table_busy && !table_write) || write_to(TABLE_DATA_HIGH);
    untagged_a_enable      = untagged_a || write_to(UNTAGGED_A);
    untagged_b_enable      = untagged_b || write_to(UNTAGGED_B);
    overflow_a_enable      = overflow_a || write_to(OVERFLOW_A);
    overflow_b_enable      = overflow_b || write_to(OVERFLOW_B);
    queue_high_enable      = write_to(QUEUE) || queue_level != 8'd0;
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_a    <= 1'b1;
      soft_reset_b    <= 1'b1;
      tag_ethertype   <= 16'hF1C1;
      stream_high     <= 8'h00;
      completion_size <= 4'd4;
    end else begin
      // ports stay in reset while the memories are under test
      if (write_to(CONTROL) && !mbist_running) begin
        soft_reset_a <= reg_write_data[0];
        soft_reset_b <= reg_write_data[1];
      end
      // The tag stays on the free clock. Its reset value is not zero, and a two-state simulator
      // whose reset is low from time zero would never load it through a closed gate.
      if (write_to(TAG)) begin
        tag_ethertype <= reg_write_data[15:0];
        stream_high   <= reg_write_data[23:16];
      end
      if (write_to(COMPLETION_SIZE)) begin
        completion_size <= reg_write_data[3:0];
      end
    end
  end

  // Tick increment, on the free clock with a load enable like the tag and for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_increment <= 32'h10000000;
    end else if (write_to(TICK_INCREMENT)) begin
      tick_increment <= reg_write_data;
    end
  end

  // completion base
  clock_gate u_completion_base_gate (
    .clk         (clk),
    .enable      (completion_base_enable),
    .test_enable (scan_en),
    .gated_clk   (completion_base_clk)
  );

  always_ff @(posedge completion_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_base_high <= 28'd0;
    end else begin
      completion_base_high <= reg_write_data[31:4];
    end
  end

  assign completion_base = {completion_base_high, 4'd0};

  // table access
  assign table_start = write_to(TABLE_CONTROL) && !table_busy;

  assign table_done_vector = {2'b00,
                              count_b_table_done,
                              count_a_table_done,
                              bufptr_table_done,
                              history_table_done,
                              sched_b_table_done,
                              sched_a_table_done};

  assign table_done = table_busy && table_done_vector[table_select];

  always_comb begin
    case (table_select)
      3'd0:    table_read_data = sched_a_table_read_data;
      3'd1:    table_read_data = sched_b_table_read_data;
      3'd2:    table_read_data = history_table_read_data;
      3'd3:    table_read_data = {32'd0, bufptr_table_read_data};
      3'd4:    table_read_data = {32'd0, count_a_table_read_data};
      default: table_read_data = {32'd0, count_b_table_read_data};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy    <= 1'b0;
    end else begin
      if (table_start) begin
        table_busy <= (reg_write_data[10:8] < 3'(TABLES));
      end else if (table_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // The table bus reaches the schedule macros' pins through the classifiers' logic, so its
  // requests, index, write flag and data take the memory reset.
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      table_request <= '0;
    end else begin
      for (int index = 0; index < TABLES; index++) begin
        table_request[index] <= table_busy && !table_done && !mbist_running && table_select == 3'(index);
      end
    end
  end

  clock_gate u_table_control_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_control_clk)
  );

  always_ff @(posedge table_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= 3'd0;
    end else begin
      table_select <= reg_write_data[10:8];
    end
  end

  always_ff @(posedge table_control_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      table_index  <= 8'd0;
      table_write  <= 1'b0;
    end else begin
      table_index  <= reg_write_data[7:0];
      table_write  <= reg_write_data[12];
    end
  end

  // The data registers are the write bus, so they ignore writes while busy. The done select is
  // too deep for a gate enable, so the gates stay open for the whole of a table read.

  clock_gate u_table_data_low_gate (
    .clk         (clk),
    .enable      (table_data_low_enable),
    .test_enable (scan_en),
    .gated_clk   (table_data_low_clk)
  );

  always_ff @(posedge table_data_low_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      table_data_low <= 32'd0;
    end else begin
      if (table_done && !table_write) begin
        table_data_low <= table_read_data[31:0];
      end
      if (write_to(TABLE_DATA_LOW) && !table_busy) begin
        table_data_low <= reg_write_data;
      end
    end
  end

  clock_gate u_table_data_high_gate (
    .clk         (clk),
    .enable      (table_data_high_enable),
    .test_enable (scan_en),
    .gated_clk   (table_data_high_clk)
  );

  always_ff @(posedge table_data_high_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      table_data_high <= 32'd0;
    end else begin
      if (table_done && !table_write) begin
        table_data_high <= table_read_data[63:32];
      end
      if (write_to(TABLE_DATA_HIGH) && !table_busy) begin
        table_data_high <= reg_write_data;
      end
    end
  end

  assign table_write_data      = {table_data_high, table_data_low};
  assign sched_a_table_request = table_request[0];
  assign sched_b_table_request = table_request[1];
  assign history_table_request = table_request[2];
  assign bufptr_table_request  = table_request[3];
  assign count_a_table_request = table_request[4];
  assign count_b_table_request = table_request[5];

  // a start in the same cycle as a CONTROL or TABLE_CONTROL write is refused,
  // because that write would take effect after the run had begun
  assign mbist_start_allowed = soft_reset_a
                            && soft_reset_b
                            && !table_busy
                            && !write_to(CONTROL)
                            && !write_to(TABLE_CONTROL);

  // event counters, an event in the cycle of a clearing write is kept
  clock_gate u_untagged_a_gate (
    .clk         (clk),
    .enable      (untagged_a_enable),
    .test_enable (scan_en),
    .gated_clk   (untagged_a_clk)
  );

  always_ff @(posedge untagged_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      untagged_count_a <= 32'd0;
    end else begin
      untagged_count_a <= saturating_count(untagged_count_a, write_to(UNTAGGED_A), untagged_a);
    end
  end

  clock_gate u_untagged_b_gate (
    .clk         (clk),
    .enable      (untagged_b_enable),
    .test_enable (scan_en),
    .gated_clk   (untagged_b_clk)
  );

  always_ff @(posedge untagged_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      untagged_count_b <= 32'd0;
    end else begin
      untagged_count_b <= saturating_count(untagged_count_b, write_to(UNTAGGED_B), untagged_b);
    end
  end

  clock_gate u_overflow_a_gate (
    .clk         (clk),
    .enable      (overflow_a_enable),
    .test_enable (scan_en),
    .gated_clk   (overflow_a_clk)
  );

  always_ff @(posedge overflow_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count_a <= 32'd0;
    end else begin
      overflow_count_a <= saturating_count(overflow_count_a, write_to(OVERFLOW_A), overflow_a);
    end
  end

  clock_gate u_overflow_b_gate (
    .clk         (clk),
    .enable      (overflow_b_enable),
    .test_enable (scan_en),
    .gated_clk   (overflow_b_clk)
  );

  always_ff @(posedge overflow_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count_b <= 32'd0;
    end else begin
      overflow_count_b <= saturating_count(overflow_count_b, write_to(OVERFLOW_B), overflow_b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max_a <= 4'd0;
      latency_max_b <= 4'd0;
    end else begin
      latency_max_a <= latency_maximum(latency_max_a, write_to(LATENCY_A), latency_valid_a, latency_a);
      latency_max_b <= latency_maximum(latency_max_b, write_to(LATENCY_B), latency_valid_b, latency_b);
    end
  end

  // The compare with the queue level is too deep for a gate enable. The gate opens whenever the
  // queue holds an entry, and the compare stays inside.
  clock_gate u_queue_high_gate (
    .clk         (clk),
    .enable      (queue_high_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_high_clk)
  );

  always_ff @(posedge queue_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_high <= 8'd0;
    end else if (write_to(QUEUE) || queue_level > queue_high) begin
      queue_high <= queue_level;
    end
  end

  // read data, sampled when the command byte is complete
  always_comb begin
    case (reg_address)
      ID:              read_value = ID_VALUE;
      CONTROL:         read_value = {30'd0, soft_reset_b, soft_reset_a};
      TAG:             read_value = {8'd0, stream_high, tag_ethertype};
      COMPLETION_BASE: read_value = completion_base;
      COMPLETION_SIZE: read_value = {28'd0, completion_size};
      TABLE_CONTROL:   read_value = {table_busy, 18'd0, table_write, 1'b0, table_select, table_index};
      TABLE_DATA_LOW:  read_value = table_data_low;
      TABLE_DATA_HIGH: read_value = table_data_high;
      STATUS:          read_value = {26'd0, mbist_pass, mbist_done, mbist_running, table_busy, port_reset_b, port_reset_a};
      MBIST_RESULT:    read_value = {19'd0, mbist_done && !mbist_pass, mbist_fail_address, mbist_fail_macro};
      UNTAGGED_A:      read_value = untagged_count_a;
      UNTAGGED_B:      read_value = untagged_count_b;
      OVERFLOW_A:      read_value = overflow_count_a;
      OVERFLOW_B:      read_value = overflow_count_b;
      LATENCY_A:       read_value = {28'd0, latency_max_a};
      LATENCY_B:       read_value = {28'd0, latency_max_b};
      TIME:            read_value = {9'd0, time_now};
      SECONDS:         read_value = seconds;
      QUEUE:           read_value = {16'd0, queue_high, queue_level};
      TICK_INCREMENT:  read_value = tick_increment;
      default:         read_value = 32'd0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= 32'd0;
    end else begin
      reg_read_data <= read_value;
    end
  end

endmodule

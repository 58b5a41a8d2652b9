module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        start_request,
  input  logic        start_allowed,
  output logic        mbist_hold,
  output logic        mbist_bist_enable,
  output logic        mbist_valid,
  output logic        mbist_write,
  output logic        mbist_data,
  output logic [8:0]  mbist_address,
  output logic        mbist_port_b,
  output logic        mbist_clear,
  input  logic [7:0]  fail,
  input  logic [71:0] fail_address,
  output logic        running,
  output logic        done,
  output logic        pass,
  output logic        refused,
  output logic [2:0]  fail_macro,
  output logic [8:0]  fail_address_out
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    DISABLE,
    RESULT
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state;
  logic        start_synced;
  logic        start_previous;
  logic [1:0]  settle;
  logic        start;
  logic        accept;
  logic [2:0]  element;
  logic        second_operation;
  logic        second_pass;
  logic [8:0]  address;
  logic        descending;
  logic        operation_write;
  logic        operation_data;
  logic        background;
  logic        last_address;
  logic        element_done;
  logic        march_done;
  logic [1:0]  drain_count;
  logic [2:0]  lowest_fail;
  logic [8:0]  lowest_fail_address;
  logic        march;
  logic        address_enable;
  logic        status_enable;
  logic        operation_clk;
  logic        address_clk;
  logic        status_clk;

  // start line from the tck domain
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_synced)
  );

  // the first edges after reset only load the synchronizer. they are ignored,
  // or a start line left high by the TAP would start a run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle          <= 2'd0;
      start_previous <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      start_previous <= start_synced;
    end
  end

  assign start  = (settle == 2'd3) && start_synced && !start_previous;
  assign accept = start && start_allowed && (state == IDLE);

  // march C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign descending       = (element == 3'd3) || (element == 3'd4);
  assign background       = (element == 3'd2) || (element == 3'd4);
  assign operation_write  = (element == 3'd0) || ((element != LAST_ELEMENT) && second_operation);
  assign operation_data   = (element != 3'd0) && (element != LAST_ELEMENT) && (background ^ second_operation);
  assign last_address     = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_done     = last_address && (second_operation || (element == 3'd0) || (element == LAST_ELEMENT));
  assign march_done       = element_done && (element == LAST_ELEMENT) && second_pass;

  // operation sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      mbist_valid       <= 1'b0;
      mbist_clear       <= 1'b0;
      element           <= 3'd0;
      second_operation  <= 1'b0;
      second_pass       <= 1'b0;
      drain_count       <= 2'd0;
    end else begin
      mbist_clear <= 1'b0;
      mbist_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state            <= ENTER;
            mbist_clear      <= 1'b1;
            second_pass      <= 1'b0;
            element          <= 3'd0;
            second_operation <= 1'b0;
          end
        end

        // the collar adds a register stage, so the cycle after the enable
        // rises has no BIST access at the macro
        ENTER: begin
          state             <= MARCH;
        end

        MARCH: begin
          mbist_valid <= 1'b1;
          if (element == 3'd0 || element == LAST_ELEMENT) begin
            second_operation <= 1'b0;
          end else begin
            second_operation <= !second_operation;
          end
          if (element_done) begin
            if (element == LAST_ELEMENT) begin
              element     <= 3'd0;
              second_pass <= 1'b1;
            end else begin
              element <= element + 3'd1;
            end
          end
          if (march_done) begin
            state       <= DRAIN;
            drain_count <= 2'd0;
          end
        end

        // let the last access pass the collar, then one quiet cycle before the enable drops
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state             <= DISABLE;
          end
        end

        DISABLE: begin
          state      <= RESULT;
        end

        RESULT: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold and BIST enable, on the memory reset
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      mbist_hold        <= 1'b0;
      mbist_bist_enable <= 1'b0;
    end else begin
      if (accept) begin
        mbist_hold <= 1'b1;
      end else if (state == DISABLE) begin
        mbist_hold <= 1'b0;
      end
      if (state == ENTER) begin
        mbist_bist_enable <= 1'b1;
      end else if (state == DRAIN && drain_count == 2'd2) begin
        mbist_bist_enable <= 1'b0;
      end
    end
  end

  assign march = state == MARCH;

  // operation to the collars
  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (march),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_write   <= 1'b0;
      mbist_data    <= 1'b0;
      mbist_address <= 9'd0;
      mbist_port_b  <= 1'b0;
    end else begin
      mbist_write   <= operation_write;
      mbist_data    <= operation_data;
      mbist_address <= address;
      mbist_port_b  <= second_pass;
    end
  end

  // The start permission arrives from the register block through several levels, so the address
  // gate opens on any start edge in IDLE and the accept stays inside.
  assign address_enable = march || (start && state == IDLE);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 9'd0;
    end else if (accept) begin
      address <= 9'd0;
    end else if (march) begin
      if (element_done) begin
        if (element == LAST_ELEMENT) begin
          address <= 9'd0;
        end else begin
          address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end
      end else if (second_operation || element == 3'd0 || element == LAST_ELEMENT) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // lowest-numbered failing macro
  always_comb begin
    lowest_fail         = 3'd0;
    lowest_fail_address = 9'd0;
    for (int index = 7; index >= 0; index--) begin
      if (fail[index]) begin
        lowest_fail         = 3'(index);
        lowest_fail_address = fail_address[index*9 +: 9];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (start) begin
      refused <= !accept;
    end
  end

  // Status, stable from done until the next accepted start. The gate opens on any start edge for
  // the same reason as the address gate.
  assign status_enable = start || state == RESULT;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      done             <= 1'b0;
      pass             <= 1'b0;
      fail_macro       <= 3'd0;
      fail_address_out <= 9'd0;
    end else if (accept) begin
      running          <= 1'b1;
      done             <= 1'b0;
      pass             <= 1'b0;
      fail_macro       <= 3'd0;
      fail_address_out <= 9'd0;
    end else if (state == RESULT) begin
      running          <= 1'b0;
      done             <= 1'b1;
      pass             <= (fail == 8'd0);
      fail_macro       <= lowest_fail;
      fail_address_out <= lowest_fail_address;
    end
  end

endmodule

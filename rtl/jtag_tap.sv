module jtag_tap (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_start_request,
  input  logic       mbist_running,
  input  logic       mbist_done,
  input  logic       mbist_pass,
  input  logic       mbist_refused,
  input  logic [2:0] mbist_fail_macro,
  input  logic [8:0] mbist_fail_address
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  MBIST_START  = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h2CA15001;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_next;
  logic        done_synced;
  logic        running_synced;
  logic        refused_synced;
  logic [15:0] status;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= 4'b0101;
      instruction       <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0101;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // memory test status from the core clock domain
  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_synced)
  );

  sync_2ff u_running_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_running),
    .q     (running_synced)
  );

  sync_2ff u_refused_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_refused),
    .q     (refused_synced)
  );

  // pass, macro and address cross without a synchronizer. they change only with
  // done, and this TAP needs an instruction scan after a start before it can
  // capture again, so they are taken only while the synchronized done is high
  assign status = {refused_synced,
                   done_synced ? mbist_fail_address : 9'd0,
                   done_synced ? mbist_fail_macro : 3'd0,
                   running_synced,
                   done_synced && mbist_pass,
                   done_synced};

  // data registers share one shift register, tdi enters at the length of the selected one
  always_comb begin
    data_next = {tdi, data_shift[31:1]};
    if (instruction == MBIST_STATUS) begin
      data_next[15] = tdi;
    end else if (instruction != IDCODE) begin
      data_next[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= 32'd0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (instruction == IDCODE) begin
            data_shift <= IDCODE_VALUE;
          end else if (instruction == MBIST_STATUS) begin
            data_shift <= {16'd0, status};
          end else begin
            data_shift <= 32'd0;
          end
        end
        SHIFT_DR: begin
          data_shift <= data_next;
        end
        default: ;
      endcase
    end
  end

  // the start line rises at Update-DR and falls at the next capture or reset,
  // and the controller acts on its rising edge only, so a trst_n never reads
  // as a start. the line stays high for at least two tck periods.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: mbist_start_request <= 1'b0;
        CAPTURE_DR:       mbist_start_request <= 1'b0;
        CAPTURE_IR:       mbist_start_request <= 1'b0;
        UPDATE_DR: begin
          if (instruction == MBIST_START && data_shift[0]) begin
            mbist_start_request <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

module redundancy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        port_reset_a,
  input  logic        port_reset_b,
  input  logic        lookup_valid_a,
  input  logic [7:0]  lookup_stream_a,
  input  logic [15:0] lookup_sequence_a,
  output logic        decision_valid_a,
  output logic [1:0]  decision_a,
  input  logic        end_valid_a,
  input  logic        end_good_a,
  output logic        held_release_a,
  output logic        held_cancel_a,
  input  logic        lookup_valid_b,
  input  logic [7:0]  lookup_stream_b,
  input  logic [15:0] lookup_sequence_b,
  output logic        decision_valid_b,
  output logic [1:0]  decision_b,
  input  logic        end_valid_b,
  input  logic        end_good_b,
  output logic        held_release_b,
  output logic        held_cancel_b,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data,
  output logic        history_enable,
  output logic        history_write,
  output logic [7:0]  history_address,
  output logic [63:0] history_write_data,
  input  logic [63:0] history_read_data
);

  typedef struct packed {
    logic        valid;
    logic [15:0] top;
    logic [31:0] bitmap;
  } history_t;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_PENDING,
    REQUEST_FLIGHT
  } request_state_t;

  typedef enum logic [1:0] {
    TENTATIVE_FREE,
    TENTATIVE_OPEN,
    TENTATIVE_QUEUED,
    TENTATIVE_FLIGHT
  } tentative_state_t;

  typedef enum logic [2:0] {
    HELD_FREE,
    HELD_WAIT,
    HELD_DONE,
    HELD_QUEUED,
    HELD_FLIGHT
  } held_state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_TENTATIVE,
    OWNER_HELD
  } owner_t;

  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_LOOKUP,
    SLOT_COMMIT,
    SLOT_TABLE_READ,
    SLOT_WRITE
  } slot_kind_t;

  localparam logic [1:0] DROP_DUPLICATE = 2'd0;
  localparam logic [1:0] ACCEPT = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;
  localparam logic [1:0] DROP_LATE = 2'd3;

  function automatic logic [1:0] window_verdict(history_t record, logic [15:0] number);
    logic [15:0] ahead;
    logic [15:0] behind;
    ahead = number - record.top;
    behind = record.top - number;
    if (!record.valid) begin
      return ACCEPT;
    end
    if (behind[15:5] == 11'd0) begin
      return record.bitmap[behind[4:0]] ? DROP_DUPLICATE : ACCEPT;
    end
    if (!ahead[15]) begin
      return ACCEPT;
    end
    return DROP_LATE;
  endfunction

  function automatic history_t merged_record(history_t record, logic [15:0] number);
    logic [15:0] ahead;
    logic [15:0] behind;
    history_t result;
    ahead = number - record.top;
    behind = record.top - number;
    result = record;
    if (!record.valid) begin
      result.valid = 1'b1;
      result.top = number;
      result.bitmap = 32'd1;
    end else if (behind[15:5] == 11'd0) begin
      result.bitmap[behind[4:0]] = 1'b1;
    end else if (!ahead[15]) begin
      result.top = number;
      if (ahead[15:5] == 11'd0) begin
        result.bitmap = (record.bitmap << ahead[4:0]) | 32'd1;
      end else begin
        result.bitmap = 32'd1;
      end
    end
    return result;
  endfunction

  // port inputs as arrays, index 0 is network A
  logic [1:0]  port_reset;
  logic [1:0]  lookup_valid;
  logic [7:0]  lookup_stream [2];
  logic [15:0] lookup_number [2];
  logic [1:0]  end_valid;
  logic [1:0]  end_good;

  assign port_reset = {port_reset_b, port_reset_a};
  assign lookup_valid = {lookup_valid_b, lookup_valid_a};
  assign lookup_stream[0] = lookup_stream_a;
  assign lookup_stream[1] = lookup_stream_b;
  assign lookup_number[0] = lookup_sequence_a;
  assign lookup_number[1] = lookup_sequence_b;
  assign end_valid = {end_valid_b, end_valid_a};
  assign end_good = {end_good_b, end_good_a};

  // registers
  request_state_t   request_state [2];
  logic [7:0]       request_stream [2];
  logic [15:0]      request_number [2];
  logic [1:0]       end_pending;
  logic [1:0]       end_pending_good;
  tentative_state_t tentative_state [2];
  logic [7:0]       tentative_stream [2];
  logic [15:0]      tentative_number [2];
  held_state_t      held_state [2];
  logic [7:0]       held_stream [2];
  logic [15:0]      held_number [2];
  owner_t           owner [2];
  logic             last_lookup;
  slot_kind_t       slot_kind [3];
  logic [2:0]       slot_port;
  logic [2:0]       slot_from_held;
  logic [7:0]       check_stream;
  logic [15:0]      check_number;
  logic             previous_write_valid;
  logic [7:0]       previous_write_address;
  history_t         previous_write_data;
  logic [1:0]       decision_valid;
  logic [1:0]       decision [2];
  logic [1:0]       held_release;
  logic [1:0]       held_cancel;
  logic             table_busy;

  // next state
  request_state_t   next_request_state [2];
  logic [7:0]       next_request_stream [2];
  logic [15:0]      next_request_number [2];
  tentative_state_t next_tentative_state [2];
  logic [7:0]       next_tentative_stream [2];
  logic [15:0]      next_tentative_number [2];
  held_state_t      next_held_state [2];
  owner_t           next_owner [2];
  logic [1:0]       success;
  logic [1:0]       failure;
  logic [1:0]       release_now;
  logic [1:0]       cancel_now;
  logic [1:0]       next_decision_valid;
  logic [1:0]       verdict;
  logic             next_last_lookup;
  slot_kind_t       next_slot_kind;
  logic             next_slot_port;
  logic             next_slot_from_held;
  logic [7:0]       next_check_stream;
  logic [15:0]      next_check_number;
  logic             next_history_enable;
  logic             next_history_write;
  logic [7:0]       next_history_address;
  history_t         next_history_data;
  logic             next_table_done;
  logic             next_table_busy;
  logic [1:0]       eligible;
  logic             check_valid;
  logic             check_port;
  logic             other_port;
  history_t         current_record;
  history_t         merged;
  logic             granted;
  logic             winner;

  // gate enables and gated clocks
  logic             table_read_enable;
  logic             history_data_enable;
  logic             history_address_enable;
  logic             check_enable;
  logic             table_read_clk;
  logic             history_data_clk;
  logic             history_address_clk;
  logic             check_clk;

  // same-stream bypass: the write presented now, then the one presented last cycle
  always_comb begin
    if (history_enable && history_write && history_address == check_stream) begin
      current_record = history_write_data[48:0];
    end else if (previous_write_valid && previous_write_address == check_stream) begin
      current_record = previous_write_data;
    end else begin
      current_record = history_read_data[48:0];
    end
  end

  assign merged = merged_record(current_record, check_number);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      next_request_state[p] = request_state[p];
      next_request_stream[p] = request_stream[p];
      next_request_number[p] = request_number[p];
      next_tentative_state[p] = tentative_state[p];
      next_tentative_stream[p] = tentative_stream[p];
      next_tentative_number[p] = tentative_number[p];
      next_held_state[p] = held_state[p];
      next_owner[p] = owner[p];
    end
    success = 2'b00;
    failure = 2'b00;
    release_now = 2'b00;
    cancel_now = 2'b00;

    // held copies that end
    for (int p = 0; p < 2; p++) begin
      if (end_pending[p] && owner[p] == OWNER_HELD && held_state[p] == HELD_WAIT) begin
        if (end_pending_good[p]) begin
          next_held_state[p] = HELD_DONE;
        end else begin
          next_held_state[p] = HELD_FREE;
          cancel_now[p] = 1'b1;
        end
      end
    end

    // tentative copies that end, or fail through a port reset
    for (int p = 0; p < 2; p++) begin
      if (end_pending[p] && owner[p] == OWNER_TENTATIVE && tentative_state[p] == TENTATIVE_OPEN) begin
        if (end_pending_good[p]) begin
          next_tentative_state[p] = TENTATIVE_QUEUED;
          success[p] = 1'b1;
        end else begin
          next_tentative_state[p] = TENTATIVE_FREE;
          failure[p] = 1'b1;
        end
      end else if (port_reset[p] && tentative_state[p] == TENTATIVE_OPEN) begin
        next_tentative_state[p] = TENTATIVE_FREE;
        failure[p] = 1'b1;
      end
      if (end_pending[p]) begin
        next_owner[p] = OWNER_NONE;
      end
    end

    // a held copy follows the tentative copy on the other port
    for (int p = 0; p < 2; p++) begin
      if (!port_reset[p]) begin
        if (success[1 - p] && (next_held_state[p] == HELD_WAIT || next_held_state[p] == HELD_DONE)) begin
          next_held_state[p] = HELD_FREE;
          cancel_now[p] = 1'b1;
        end else if (failure[1 - p] && next_held_state[p] == HELD_WAIT) begin
          next_tentative_state[p] = TENTATIVE_OPEN;
          next_tentative_stream[p] = held_stream[p];
          next_tentative_number[p] = held_number[p];
          next_owner[p] = OWNER_TENTATIVE;
          next_held_state[p] = HELD_FREE;
          release_now[p] = 1'b1;
        end else if (failure[1 - p] && next_held_state[p] == HELD_DONE) begin
          next_held_state[p] = HELD_QUEUED;
          release_now[p] = 1'b1;
        end
      end
    end

    // port resets drop the held copy without a pulse and discard the lookup
    for (int p = 0; p < 2; p++) begin
      if (port_reset[p]) begin
        if (next_held_state[p] == HELD_WAIT || next_held_state[p] == HELD_DONE) begin
          next_held_state[p] = HELD_FREE;
        end
        next_owner[p] = OWNER_NONE;
        next_request_state[p] = REQUEST_IDLE;
        release_now[p] = 1'b0;
        cancel_now[p] = 1'b0;
      end
    end

    // window check against the newest record and the other port's copies
    check_port = slot_port[2];
    other_port = !slot_port[2];
    check_valid = slot_kind[2] == SLOT_LOOKUP && request_state[check_port] == REQUEST_FLIGHT
      && !port_reset[check_port];
    verdict = window_verdict(current_record, check_number);
    if (verdict == ACCEPT) begin
      if (next_held_state[check_port] != HELD_FREE && held_stream[check_port] == check_stream
          && held_number[check_port] == check_number) begin
        verdict = DROP_DUPLICATE;
      end else if (next_tentative_state[other_port] != TENTATIVE_FREE
          && next_tentative_stream[other_port] == check_stream
          && next_tentative_number[other_port] == check_number) begin
        verdict = next_tentative_state[other_port] == TENTATIVE_OPEN ? HOLD : DROP_DUPLICATE;
      end else if (next_held_state[other_port] != HELD_FREE && held_stream[other_port] == check_stream
          && held_number[other_port] == check_number) begin
        verdict = DROP_DUPLICATE;
      end
    end
    next_decision_valid = 2'b00;
    if (check_valid) begin
      next_decision_valid[check_port] = 1'b1;
      next_request_state[check_port] = REQUEST_IDLE;
      if (verdict == ACCEPT) begin
        next_tentative_state[check_port] = TENTATIVE_OPEN;
        next_tentative_stream[check_port] = check_stream;
        next_tentative_number[check_port] = check_number;
        next_owner[check_port] = OWNER_TENTATIVE;
      end else if (verdict == HOLD) begin
        next_held_state[check_port] = HELD_WAIT;
        next_owner[check_port] = OWNER_HELD;
      end
    end

    // commit data back: merge, and write it in the next slot
    next_history_enable = 1'b0;
    next_history_write = 1'b0;
    next_history_address = history_address;
    next_history_data = history_write_data[48:0];
    next_slot_kind = SLOT_NONE;
    next_slot_port = 1'b0;
    next_slot_from_held = 1'b0;
    if (slot_kind[2] == SLOT_COMMIT) begin
      if (slot_from_held[2]) begin
        next_held_state[slot_port[2]] = HELD_FREE;
      end else begin
        next_tentative_state[slot_port[2]] = TENTATIVE_FREE;
      end
      next_history_enable = 1'b1;
      next_history_write = 1'b1;
      next_history_address = check_stream;
      next_history_data = merged;
      next_slot_kind = SLOT_WRITE;
    end

    // arbiter: lookups alternate, then commits, then SPI
    next_last_lookup = last_lookup;
    next_table_done = slot_kind[2] == SLOT_TABLE_READ;
    next_table_busy = table_busy && slot_kind[2] != SLOT_TABLE_READ;
    for (int p = 0; p < 2; p++) begin
      eligible[p] = request_state[p] == REQUEST_PENDING && !port_reset[p]
        && tentative_state[p] != TENTATIVE_QUEUED && held_state[p] != HELD_QUEUED;
    end
    granted = slot_kind[2] == SLOT_COMMIT;
    winner = eligible[1] && (!eligible[0] || !last_lookup);
    if (!granted && eligible != 2'b00) begin
      granted = 1'b1;
      next_last_lookup = winner;
      next_request_state[winner] = REQUEST_FLIGHT;
      next_history_enable = 1'b1;
      next_history_address = request_stream[winner];
      next_slot_kind = SLOT_LOOKUP;
      next_slot_port = winner;
    end
    for (int p = 0; p < 2; p++) begin
      if (!granted && tentative_state[p] == TENTATIVE_QUEUED) begin
        granted = 1'b1;
        next_tentative_state[p] = TENTATIVE_FLIGHT;
        next_history_enable = 1'b1;
        next_history_address = tentative_stream[p];
        next_slot_kind = SLOT_COMMIT;
        next_slot_port = p[0];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!granted && held_state[p] == HELD_QUEUED) begin
        granted = 1'b1;
        next_held_state[p] = HELD_FLIGHT;
        next_history_enable = 1'b1;
        next_history_address = held_stream[p];
        next_slot_kind = SLOT_COMMIT;
        next_slot_port = p[0];
        next_slot_from_held = 1'b1;
      end
    end
    if (!granted && table_request && !table_busy && !table_done) begin
      granted = 1'b1;
      next_history_enable = 1'b1;
      next_history_address = table_index;
      if (table_write) begin
        next_history_write = 1'b1;
        next_history_data = table_write_data[48:0];
        next_slot_kind = SLOT_WRITE;
        next_table_done = 1'b1;
      end else begin
        next_slot_kind = SLOT_TABLE_READ;
        next_table_busy = 1'b1;
      end
    end

    // lookups are registered on arrival
    for (int p = 0; p < 2; p++) begin
      if (lookup_valid[p] && !port_reset[p]) begin
        next_request_state[p] = REQUEST_PENDING;
        next_request_stream[p] = lookup_stream[p];
        next_request_number[p] = lookup_number[p];
      end
    end

    // stream and number of the access whose data returns next cycle
    next_check_stream = check_stream;
    next_check_number = check_number;
    if (slot_kind[1] == SLOT_LOOKUP) begin
      next_check_stream = request_stream[slot_port[1]];
      next_check_number = request_number[slot_port[1]];
    end else if (slot_kind[1] == SLOT_COMMIT && slot_from_held[1]) begin
      next_check_stream = held_stream[slot_port[1]];
      next_check_number = held_number[slot_port[1]];
    end else if (slot_kind[1] == SLOT_COMMIT) begin
      next_check_stream = tentative_stream[slot_port[1]];
      next_check_number = tentative_number[slot_port[1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        request_state[p] <= REQUEST_IDLE;
        tentative_state[p] <= TENTATIVE_FREE;
        held_state[p] <= HELD_FREE;
        owner[p] <= OWNER_NONE;
        decision[p] <= DROP_DUPLICATE;
      end
      for (int s = 0; s < 3; s++) begin
        slot_kind[s] <= SLOT_NONE;
      end
      end_pending <= 2'b00;
      end_pending_good <= 2'b00;
      last_lookup <= 1'b1;
      slot_port <= 3'b000;
      slot_from_held <= 3'b000;
      previous_write_valid <= 1'b0;
      previous_write_address <= 8'd0;
      previous_write_data <= '0;
      decision_valid <= 2'b00;
      held_release <= 2'b00;
      held_cancel <= 2'b00;
      table_busy <= 1'b0;
      table_done <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        request_state[p] <= next_request_state[p];
        tentative_state[p] <= next_tentative_state[p];
        held_state[p] <= next_held_state[p];
        owner[p] <= next_owner[p];
        if (next_decision_valid[p]) begin
          decision[p] <= verdict;
        end
      end

      slot_kind[0] <= next_slot_kind;
      slot_kind[1] <= slot_kind[0];
      slot_kind[2] <= slot_kind[1];
      slot_port <= {slot_port[1:0], next_slot_port};
      slot_from_held <= {slot_from_held[1:0], next_slot_from_held};
      last_lookup <= next_last_lookup;

      end_pending <= end_valid & ~port_reset;
      end_pending_good <= end_good;

      previous_write_valid <= history_enable && history_write;
      previous_write_address <= history_address;
      previous_write_data <= history_write_data[48:0];

      decision_valid <= next_decision_valid;
      held_release <= release_now;
      held_cancel <= cancel_now;
      table_busy <= next_table_busy;
      table_done <= next_table_done;
    end
  end

  // history enables, on the memory reset
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_write_data[63:49] <= 15'd0;
    end else begin
      history_enable <= next_history_enable;
      history_write <= next_history_write;
      history_write_data[63:49] <= 15'd0;
    end
  end

  // table read data
  assign table_read_enable = slot_kind[2] == SLOT_TABLE_READ;

  clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (table_read_enable),
    .test_enable (scan_en),
    .gated_clk   (table_read_clk)
  );

  always_ff @(posedge table_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_data <= 64'd0;
    end else begin
      table_read_data <= history_read_data;
    end
  end

  // history write data, changed by a commit or a table write. The grant of a table write is too
  // deep for a gate enable, so the gate opens on any table write request and the hold stays in
  // next_history_data. The upper 15 bits are always zero and stay on the free clock.
  assign history_data_enable = slot_kind[2] == SLOT_COMMIT
    || (table_request && table_write && !table_busy && !table_done);

  clock_gate u_history_data_gate (
    .clk         (clk),
    .enable      (history_data_enable),
    .test_enable (scan_en),
    .gated_clk   (history_data_clk)
  );

  always_ff @(posedge history_data_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      history_write_data[48:0] <= '0;
    end else begin
      history_write_data[48:0] <= next_history_data;
    end
  end

  // history address, opened by every request that can win the slot
  assign history_address_enable = slot_kind[2] == SLOT_COMMIT
    || request_state[0] == REQUEST_PENDING
    || request_state[1] == REQUEST_PENDING
    || tentative_state[0] == TENTATIVE_QUEUED
    || tentative_state[1] == TENTATIVE_QUEUED
    || held_state[0] == HELD_QUEUED
    || held_state[1] == HELD_QUEUED
    || (table_request && !table_busy && !table_done);

  clock_gate u_history_address_gate (
    .clk         (clk),
    .enable      (history_address_enable),
    .test_enable (scan_en),
    .gated_clk   (history_address_clk)
  );

  always_ff @(posedge history_address_clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      history_address <= 8'd0;
    end else begin
      history_address <= next_history_address;
    end
  end

  // stream and number under check
  assign check_enable = slot_kind[1] == SLOT_LOOKUP || slot_kind[1] == SLOT_COMMIT;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stream <= 8'd0;
      check_number <= 16'd0;
    end else begin
      check_stream <= next_check_stream;
      check_number <= next_check_number;
    end
  end

  // per-port records. A verdict is too deep for a gate enable, so the tentative and held records
  // open on every lookup that returns for their port and the load condition stays inside.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic lookup_return;
    logic request_enable;
    logic tentative_enable;
    logic request_clk;
    logic tentative_clk;
    logic held_clk;

    assign lookup_return = slot_kind[2] == SLOT_LOOKUP && slot_port[2] == 1'(p);

    // request
    assign request_enable = lookup_valid[p];

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_enable),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_stream[p] <= 8'd0;
        request_number[p] <= 16'd0;
      end else begin
        request_stream[p] <= next_request_stream[p];
        request_number[p] <= next_request_number[p];
      end
    end

    // tentative copy, also taken over from a held copy when the other port fails
    assign tentative_enable = lookup_return
      || (held_state[p] == HELD_WAIT && (end_pending[1 - p] || port_reset[1 - p]));

    clock_gate u_tentative_gate (
      .clk         (clk),
      .enable      (tentative_enable),
      .test_enable (scan_en),
      .gated_clk   (tentative_clk)
    );

    always_ff @(posedge tentative_clk or negedge rst_n) begin
      if (!rst_n) begin
        tentative_stream[p] <= 8'd0;
        tentative_number[p] <= 16'd0;
      end else begin
        tentative_stream[p] <= next_tentative_stream[p];
        tentative_number[p] <= next_tentative_number[p];
      end
    end

    // held copy
    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (lookup_return),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_stream[p] <= 8'd0;
        held_number[p] <= 16'd0;
      end else if (check_valid && verdict == HOLD && check_port == 1'(p)) begin
        held_stream[p] <= check_stream;
        held_number[p] <= check_number;
      end
    end
  end

  assign decision_valid_a = decision_valid[0];
  assign decision_valid_b = decision_valid[1];
  assign decision_a = decision[0];
  assign decision_b = decision[1];
  assign held_release_a = held_release[0];
  assign held_release_b = held_release[1];
  assign held_cancel_a = held_cancel[0];
  assign held_cancel_b = held_cancel[1];

  // a lookup inside the unit for 9 cycles misses the decision bound
  logic [1:0] lookup_inside;

  assign lookup_inside[0] = request_state[0] != REQUEST_IDLE;
  assign lookup_inside[1] = request_state[1] != REQUEST_IDLE;

  for (genvar p = 0; p < 2; p++) begin : decision_bound
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(lookup_inside[p] && $past(lookup_inside[p], 1) && $past(lookup_inside[p], 2)
        && $past(lookup_inside[p], 3) && $past(lookup_inside[p], 4) && $past(lookup_inside[p], 5)
        && $past(lookup_inside[p], 6) && $past(lookup_inside[p], 7) && $past(lookup_inside[p], 8)))
      else $error("lookup on port %0d not decided within 9 cycles", p);
  end

endmodule

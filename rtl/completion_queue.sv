module completion_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 93
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             full,
  output logic             valid,
  output logic [WIDTH-1:0] entry,
  input  logic             pop,
  output logic [7:0]       level
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    accept_push;
  logic                    accept_pop;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign accept_push = push & ~full;
  assign accept_pop = pop & valid;

  always_comb begin
    count_next = count;
    if (accept_push && !accept_pop) begin
      count_next = count + 1'b1;
    end else if (accept_pop && !accept_push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers wrap at DEPTH, which need not be a power of two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (accept_push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (accept_pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      full <= (count_next == COUNT_BITS'(DEPTH));
      valid <= (count_next != '0);
    end
  end

  assign level = 8'(count);

  // entry storage, each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_enable;
    logic [WIDTH-1:0] stored;

    assign write_enable = accept_push & (write_pointer == POINTER_BITS'(i));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_entry;
    end

    assign entries[i] = stored;
  end

  assign entry = entries[read_pointer];

endmodule

module mbist_collar #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 32,
  parameter int WORDS        = 256,
  parameter bit TWO_PORT     = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mbist_valid,
  input  logic                    mbist_write,
  input  logic                    mbist_data,
  input  logic [8:0]              mbist_address,
  input  logic                    mbist_port_b,
  input  logic                    mbist_clear,
  output logic                    bist_memory_enable_a,
  output logic                    bist_memory_enable_b,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic                    bist_data,
  output logic                    read_capture,
  output logic                    read_port_a,
  input  logic [DATA_BITS-1:0]    read_data,
  output logic                    mbist_fail,
  output logic [8:0]              mbist_fail_address
);

  logic                    in_range;
  logic                    use_port_b;
  logic                    operation_port_b;
  logic                    check_read;
  logic                    check_port_b;
  logic                    check_expected;
  logic [ADDRESS_BITS-1:0] check_address;
  logic                    compare_valid;
  logic                    compare_expected;
  logic [ADDRESS_BITS-1:0] compare_address;
  logic                    mismatch;
  logic [ADDRESS_BITS-1:0] fail_address;

  // a 256-word macro skips the upper half of the march
  assign in_range = ({1'b0, mbist_address} < 10'(WORDS));

  assign use_port_b = TWO_PORT && mbist_port_b;

  // operation stage at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_memory_enable_a <= 1'b0;
      bist_write           <= 1'b0;
      bist_read            <= 1'b0;
      bist_address         <= '0;
      bist_data            <= 1'b0;
    end else begin
      bist_memory_enable_a <= mbist_valid && in_range && !use_port_b;
      bist_write           <= mbist_write;
      bist_read            <= !mbist_write;
      bist_address         <= mbist_address[ADDRESS_BITS-1:0];
      bist_data            <= mbist_data;
    end
  end

  generate
    if (TWO_PORT) begin : g_port_b
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bist_memory_enable_b <= 1'b0;
          operation_port_b     <= 1'b0;
          check_port_b         <= 1'b0;
        end else begin
          bist_memory_enable_b <= mbist_valid && in_range && use_port_b;
          operation_port_b     <= use_port_b;
          check_port_b         <= operation_port_b;
        end
      end
    end else begin : g_single_port
      assign bist_memory_enable_b = 1'b0;
      assign operation_port_b     = 1'b0;
      assign check_port_b         = 1'b0;
    end
  endgenerate

  // read data appears on the macro output in this stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read     <= 1'b0;
      check_expected <= 1'b0;
      check_address  <= '0;
    end else begin
      check_read     <= (bist_memory_enable_a || bist_memory_enable_b) && bist_read;
      check_expected <= bist_data;
      check_address  <= bist_address;
    end
  end

  assign read_capture = check_read;
  assign read_port_a  = check_read && !check_port_b;

  // compare against the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid    <= 1'b0;
      compare_expected <= 1'b0;
      compare_address  <= '0;
    end else begin
      compare_valid    <= check_read;
      compare_expected <= check_expected;
      compare_address  <= check_address;
    end
  end

  assign mismatch = compare_valid && (read_data != {DATA_BITS{compare_expected}});

  // sticky fail and first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail   <= 1'b0;
      fail_address <= '0;
    end else if (mbist_clear) begin
      mbist_fail   <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !mbist_fail) begin
      mbist_fail   <= 1'b1;
      fail_address <= compare_address;
    end
  end

  assign mbist_fail_address = 9'(fail_address);

endmodule

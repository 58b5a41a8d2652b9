module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  logic        sclk_synced;
  logic        cs_n_synced;
  logic        mosi_synced;
  logic        sclk_previous;
  logic        sclk_rise;
  logic        sclk_fall;
  logic        armed;
  logic        selected;
  logic [5:0]  bit_count;
  logic        command_write;
  logic [31:0] shift_in;
  logic [31:0] shift_out;
  logic        shift_in_enable;
  logic        command_enable;
  logic        shift_out_enable;
  logic        shift_in_clk;
  logic        command_clk;
  logic        shift_out_clk;

  // pin synchronizers
  sync_2ff u_sclk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_synced)
  );

  sync_2ff u_cs_n_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  sync_2ff u_mosi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk_synced;
    end
  end

  assign sclk_rise = sclk_synced && !sclk_previous;
  assign sclk_fall = !sclk_synced && sclk_previous;

  // the synchronizers reset to 0, which reads as chip select asserted, so a
  // transaction counts only once chip select has been seen high after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_n_synced) begin
      armed <= 1'b1;
    end
  end

  assign selected = armed && !cs_n_synced;

  // the data bits are complete in the cycle of reg_write and stay until the next rising sclk
  assign reg_write_data = shift_in;

  // command byte, then 32 data bits, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 6'd0;
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
    end else begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
      if (!selected) begin
        bit_count <= 6'd0;
      end else if (sclk_rise && bit_count != 6'd40) begin
        bit_count <= bit_count + 6'd1;
        if (bit_count == 6'd7) begin
          reg_read <= !shift_in[6];
        end
        if (bit_count == 6'd39) begin
          reg_write <= command_write;
        end
      end
    end
  end

  // input shift register
  assign shift_in_enable = selected && sclk_rise && bit_count != 6'd40;

  clock_gate u_shift_in_gate (
    .clk         (clk),
    .enable      (shift_in_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_in_clk)
  );

  always_ff @(posedge shift_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= 32'd0;
    end else begin
      shift_in <= {shift_in[30:0], mosi_synced};
    end
  end

  // command and address
  assign command_enable = selected && sclk_rise && bit_count == 6'd7;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      reg_address   <= 7'd0;
    end else begin
      command_write <= shift_in[6];
      reg_address   <= {shift_in[5:0], mosi_synced};
    end
  end

  // read data leaves on the falling edges after the command byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (!selected) begin
      spi_miso <= 1'b0;
    end else if (sclk_fall && bit_count == 6'd8 && !command_write) begin
      spi_miso <= reg_read_data[31];
    end else if (sclk_fall && bit_count > 6'd8) begin
      spi_miso <= shift_out[31];
    end
  end

  // The clear on deselect only matters while the register holds data, so the gate opens for it
  // only then. Opening on every deselected cycle would clock it whenever the bus is idle.
  assign shift_out_enable = sclk_fall || (!selected && shift_out != 32'd0);

  clock_gate u_shift_out_gate (
    .clk         (clk),
    .enable      (shift_out_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_out_clk)
  );

  always_ff @(posedge shift_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= 32'd0;
    end else if (!selected) begin
      shift_out <= 32'd0;
    end else if (sclk_fall && bit_count == 6'd8 && !command_write) begin
      shift_out <= {reg_read_data[30:0], 1'b0};
    end else if (sclk_fall && bit_count > 6'd8) begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

endmodule

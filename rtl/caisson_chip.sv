module caisson_chip (
  input  wire core_clk,
  input  wire rst_n,
  input  wire rmii_a_ref_clk,
  input  wire rmii_a_crs_dv,
  input  wire [1:0] rmii_a_rxd,
  input  wire rmii_a_rx_er,
  input  wire rmii_b_ref_clk,
  input  wire rmii_b_crs_dv,
  input  wire [1:0] rmii_b_rxd,
  input  wire rmii_b_rx_er,
  output wire host_clk,
  output wire host_valid,
  output wire [15:0] host_data,
  input  wire host_ready,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire pps,
  input  wire tck,
  input  wire tms,
  input  wire tdi,
  input  wire trst_n,
  output wire tdo,
  input  wire test_mode,
  input  wire scan_en
);

  // pad to core
  logic pad_core_clk;
  logic pad_rst_n;
  logic pad_rmii_a_ref_clk;
  logic pad_rmii_a_crs_dv;
  logic [1:0] pad_rmii_a_rxd;
  logic pad_rmii_a_rx_er;
  logic pad_rmii_b_ref_clk;
  logic pad_rmii_b_crs_dv;
  logic [1:0] pad_rmii_b_rxd;
  logic pad_rmii_b_rx_er;
  logic pad_host_ready;
  logic pad_spi_sclk;
  logic pad_spi_cs_n;
  logic pad_spi_mosi;
  logic pad_pps;
  logic pad_tck;
  logic pad_tms;
  logic pad_tdi;
  logic pad_trst_n;
  logic pad_test_mode;
  logic pad_scan_en;

  // core to pad
  logic core_host_clk;
  logic core_host_valid;
  logic [15:0] core_host_data;
  logic core_spi_miso;
  logic core_tdo;

  // input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (pad_core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n)
  );

  sg13g2_IOPadIn u_pad_rmii_a_ref_clk (
    .pad (rmii_a_ref_clk),
    .p2c (pad_rmii_a_ref_clk)
  );

  sg13g2_IOPadIn u_pad_rmii_a_crs_dv (
    .pad (rmii_a_crs_dv),
    .p2c (pad_rmii_a_crs_dv)
  );

  sg13g2_IOPadIn u_pad_rmii_a_rxd_0 (
    .pad (rmii_a_rxd[0]),
    .p2c (pad_rmii_a_rxd[0])
  );

  sg13g2_IOPadIn u_pad_rmii_a_rxd_1 (
    .pad (rmii_a_rxd[1]),
    .p2c (pad_rmii_a_rxd[1])
  );

  sg13g2_IOPadIn u_pad_rmii_a_rx_er (
    .pad (rmii_a_rx_er),
    .p2c (pad_rmii_a_rx_er)
  );

  sg13g2_IOPadIn u_pad_rmii_b_ref_clk (
    .pad (rmii_b_ref_clk),
    .p2c (pad_rmii_b_ref_clk)
  );

  sg13g2_IOPadIn u_pad_rmii_b_crs_dv (
    .pad (rmii_b_crs_dv),
    .p2c (pad_rmii_b_crs_dv)
  );

  sg13g2_IOPadIn u_pad_rmii_b_rxd_0 (
    .pad (rmii_b_rxd[0]),
    .p2c (pad_rmii_b_rxd[0])
  );

  sg13g2_IOPadIn u_pad_rmii_b_rxd_1 (
    .pad (rmii_b_rxd[1]),
    .p2c (pad_rmii_b_rxd[1])
  );

  sg13g2_IOPadIn u_pad_rmii_b_rx_er (
    .pad (rmii_b_rx_er),
    .p2c (pad_rmii_b_rx_er)
  );

  sg13g2_IOPadIn u_pad_host_ready (
    .pad (host_ready),
    .p2c (pad_host_ready)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (pad_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (pad_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (pad_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_pps (
    .pad (pps),
    .p2c (pad_pps)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (pad_tck)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (pad_tms)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (pad_tdi)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n),
    .p2c (pad_trst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (pad_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en)
  );

  // output pads
  sg13g2_IOPadOut16mA u_pad_host_clk (
    .pad (host_clk),
    .c2p (core_host_clk)
  );

  sg13g2_IOPadOut16mA u_pad_host_valid (
    .pad (host_valid),
    .c2p (core_host_valid)
  );

  sg13g2_IOPadOut16mA u_pad_host_data_0 (
    .pad (host_data[0]),
    .c2p (core_host_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_1 (
    .pad (host_data[1]),
    .c2p (core_host_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_2 (
    .pad (host_data[2]),
    .c2p (core_host_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_3 (
    .pad (host_data[3]),
    .c2p (core_host_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_4 (
    .pad (host_data[4]),
    .c2p (core_host_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_5 (
    .pad (host_data[5]),
    .c2p (core_host_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_6 (
    .pad (host_data[6]),
    .c2p (core_host_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_7 (
    .pad (host_data[7]),
    .c2p (core_host_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_8 (
    .pad (host_data[8]),
    .c2p (core_host_data[8])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_9 (
    .pad (host_data[9]),
    .c2p (core_host_data[9])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_10 (
    .pad (host_data[10]),
    .c2p (core_host_data[10])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_11 (
    .pad (host_data[11]),
    .c2p (core_host_data[11])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_12 (
    .pad (host_data[12]),
    .c2p (core_host_data[12])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_13 (
    .pad (host_data[13]),
    .c2p (core_host_data[13])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_14 (
    .pad (host_data[14]),
    .c2p (core_host_data[14])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_15 (
    .pad (host_data[15]),
    .c2p (core_host_data[15])
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  sg13g2_IOPadOut16mA u_pad_tdo (
    .pad (tdo),
    .c2p (core_tdo)
  );

  // supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  caisson_core u_core (
    .core_clk (pad_core_clk),
    .rst_n (pad_rst_n),
    .rmii_a_ref_clk (pad_rmii_a_ref_clk),
    .rmii_a_crs_dv (pad_rmii_a_crs_dv),
    .rmii_a_rxd (pad_rmii_a_rxd),
    .rmii_a_rx_er (pad_rmii_a_rx_er),
    .rmii_b_ref_clk (pad_rmii_b_ref_clk),
    .rmii_b_crs_dv (pad_rmii_b_crs_dv),
    .rmii_b_rxd (pad_rmii_b_rxd),
    .rmii_b_rx_er (pad_rmii_b_rx_er),
    .host_clk (core_host_clk),
    .host_valid (core_host_valid),
    .host_data (core_host_data),
    .host_ready (pad_host_ready),
    .spi_sclk (pad_spi_sclk),
    .spi_cs_n (pad_spi_cs_n),
    .spi_mosi (pad_spi_mosi),
    .spi_miso (core_spi_miso),
    .pps (pad_pps),
    .tck (pad_tck),
    .tms (pad_tms),
    .tdi (pad_tdi),
    .trst_n (pad_trst_n),
    .tdo (core_tdo),
    .test_mode (pad_test_mode),
    .scan_en (pad_scan_en)
  );

endmodule

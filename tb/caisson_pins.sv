`timescale 1ns/1ps

// reference clock runs from here, held low while stopped
interface rmii_pins;
  logic ref_clk;
  logic crs_dv;
  logic [1:0] rxd;
  logic rx_er;
  realtime period = 20.0;
  realtime phase = 0.0;
  realtime high_time = 0.0;
  realtime stop_length = 6000.0;
  bit clock_on = 0;
  bit stop_request = 0;

  initial begin
    crs_dv = 0;
    rxd = 2'b00;
    rx_er = 0;
    ref_clk = 0;
    wait (clock_on);
    #(phase);
    // a high time of 0 keeps a 50% duty cycle
    forever begin
      ref_clk = 1;
      #(high_time > 0.0 ? high_time : period / 2);
      ref_clk = 0;
      #(high_time > 0.0 ? period - high_time : period / 2);
      if (stop_request) begin
        #(stop_length);
        stop_request = 0;
      end
    end
  end
endinterface

interface spi_pins;
  logic sclk;
  logic cs_n;
  logic mosi;
  logic miso;

  initial begin
    sclk = 0;
    cs_n = 1;
    mosi = 0;
  end
endinterface

interface jtag_pins;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic tdo;
  realtime period = 50.0;
  bit clock_on = 0;

  initial begin
    tms = 1;
    tdi = 0;
    trst_n = 0;
    tck = 0;
    forever begin
      wait (clock_on);
      #(period / 2);
      tck = 1;
      #(period / 2);
      tck = 0;
    end
  end
endinterface

interface host_pins;
  logic core_clk;
  logic rst_n;
  logic host_clk;
  logic valid;
  logic [15:0] data;
  logic ready;
  logic pps;
  int ready_mode = 0;
  int ready_percent = 50;
  bit checking = 0;
  int beats = 0;
  realtime last_take = 0;
endinterface

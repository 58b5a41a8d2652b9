module caisson_core #(
  parameter int CQ_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rmii_a_ref_clk,
  input  logic        rmii_a_crs_dv,
  input  logic [1:0]  rmii_a_rxd,
  input  logic        rmii_a_rx_er,
  input  logic        rmii_b_ref_clk,
  input  logic        rmii_b_crs_dv,
  input  logic [1:0]  rmii_b_rxd,
  input  logic        rmii_b_rx_er,
  output logic        host_clk,
  output logic        host_valid,
  output logic [15:0] host_data,
  input  logic        host_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pps,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en
);

  localparam int COMPLETION_BITS = 93;

  // clock roots
  logic rmii_a_clk;
  logic rmii_b_clk;
  logic tck_clk;

  clock_mux u_rmii_a_clock_mux (
    .clk_functional (rmii_a_ref_clk),
    .clk_test       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (rmii_a_clk)
  );

  clock_mux u_rmii_b_clock_mux (
    .clk_functional (rmii_b_ref_clk),
    .clk_test       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (rmii_b_clk)
  );

  clock_mux u_tck_clock_mux (
    .clk_functional (tck),
    .clk_test       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (tck_clk)
  );

  // The core clock domain's resets assert and release at a core_clk edge, so that no register
  // of the domain, and no SRAM macro input behind one, changes between edges when rst_n falls.
  logic core_rst_n;
  logic port_a_rst_n;
  logic port_b_rst_n;
  logic rmii_a_rst_n;
  logic rmii_b_rst_n;
  logic tck_rst_n;
  logic soft_reset_a;
  logic soft_reset_b;
  logic port_reset_a;
  logic port_reset_b;

  clocked_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n    (rst_n),
    .soft_reset (1'b0),
    .test_mode  (test_mode),
    .test_reset_n (rst_n),
    .reset_n_out(core_rst_n)
  );

  clocked_reset_sync u_port_a_reset_sync (
    .clk        (core_clk),
    .reset_n    (rst_n),
    .soft_reset (soft_reset_a),
    .test_mode  (test_mode),
    .test_reset_n (rst_n),
    .reset_n_out(port_a_rst_n)
  );

  clocked_reset_sync u_port_b_reset_sync (
    .clk        (core_clk),
    .reset_n    (rst_n),
    .soft_reset (soft_reset_b),
    .test_mode  (test_mode),
    .test_reset_n (rst_n),
    .reset_n_out(port_b_rst_n)
  );

  reset_sync u_rmii_a_reset_sync (
    .clk        (rmii_a_clk),
    .reset_n    (rst_n),
    .soft_reset (soft_reset_a),
    .test_mode  (test_mode),
    .test_reset_n (rst_n),
    .reset_n_out(rmii_a_rst_n)
  );

  reset_sync u_rmii_b_reset_sync (
    .clk        (rmii_b_clk),
    .reset_n    (rst_n),
    .soft_reset (soft_reset_b),
    .test_mode  (test_mode),
    .test_reset_n (rst_n),
    .reset_n_out(rmii_b_rst_n)
  );

  // the tap is reset by trst_n alone, and by rst_n in test mode
  reset_sync u_tck_reset_sync (
    .clk        (tck_clk),
    .reset_n    (trst_n),
    .soft_reset (1'b0),
    .test_mode  (test_mode),
    .test_reset_n (rst_n),
    .reset_n_out(tck_rst_n)
  );

  assign port_reset_a = ~port_a_rst_n;
  assign port_reset_b = ~port_b_rst_n;

  // local time
  logic [22:0] time_now;
  logic [31:0] seconds;
  logic [31:0] tick_increment;

  timebase u_timebase (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .pps      (pps),
    .tick_increment (tick_increment),
    .time_now (time_now),
    .seconds  (seconds)
  );

  // configuration
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [15:0] tag_ethertype;
  logic [7:0]  stream_high;
  logic [31:0] completion_base;
  logic [3:0]  completion_size;

  logic        table_write;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic        sched_a_table_request;
  logic        sched_a_table_done;
  logic [63:0] sched_a_table_read_data;
  logic        sched_b_table_request;
  logic        sched_b_table_done;
  logic [63:0] sched_b_table_read_data;
  logic        history_table_request;
  logic        history_table_done;
  logic [63:0] history_table_read_data;
  logic        bufptr_table_request;
  logic        bufptr_table_done;
  logic [31:0] bufptr_table_read_data;
  logic        count_a_table_request;
  logic        count_a_table_done;
  logic [31:0] count_a_table_read_data;
  logic        count_b_table_request;
  logic        count_b_table_done;
  logic [31:0] count_b_table_read_data;

  logic        untagged_a;
  logic        untagged_b;
  logic        overflow_a;
  logic        overflow_b;
  logic        latency_valid_a;
  logic [3:0]  latency_a;
  logic        latency_valid_b;
  logic [3:0]  latency_b;
  logic [7:0]  queue_level;

  logic        mbist_start_allowed;
  logic        mbist_start_free;
  logic        mbist_start_request;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_refused;
  logic [2:0]  mbist_fail_macro;
  logic [8:0]  mbist_fail_address;

  spi_slave u_spi_slave (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  config_regs u_config_regs (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .memory_rst_n            (core_rst_n),
    .scan_en                 (scan_en),
    .reg_write               (reg_write),
    .reg_read                (reg_read),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_read_data           (reg_read_data),
    .soft_reset_a            (soft_reset_a),
    .soft_reset_b            (soft_reset_b),
    .port_reset_a            (port_reset_a),
    .port_reset_b            (port_reset_b),
    .tag_ethertype           (tag_ethertype),
    .stream_high             (stream_high),
    .completion_base         (completion_base),
    .completion_size         (completion_size),
    .table_write             (table_write),
    .table_index             (table_index),
    .table_write_data        (table_write_data),
    .sched_a_table_request   (sched_a_table_request),
    .sched_a_table_done      (sched_a_table_done),
    .sched_a_table_read_data (sched_a_table_read_data),
    .sched_b_table_request   (sched_b_table_request),
    .sched_b_table_done      (sched_b_table_done),
    .sched_b_table_read_data (sched_b_table_read_data),
    .history_table_request   (history_table_request),
    .history_table_done      (history_table_done),
    .history_table_read_data (history_table_read_data),
    .bufptr_table_request    (bufptr_table_request),
    .bufptr_table_done       (bufptr_table_done),
    .bufptr_table_read_data  (bufptr_table_read_data),
    .count_a_table_request   (count_a_table_request),
    .count_a_table_done      (count_a_table_done),
    .count_a_table_read_data (count_a_table_read_data),
    .count_b_table_request   (count_b_table_request),
    .count_b_table_done      (count_b_table_done),
    .count_b_table_read_data (count_b_table_read_data),
    .untagged_a              (untagged_a),
    .untagged_b              (untagged_b),
    .overflow_a              (overflow_a),
    .overflow_b              (overflow_b),
    .latency_valid_a         (latency_valid_a),
    .latency_a               (latency_a),
    .latency_valid_b         (latency_valid_b),
    .latency_b               (latency_b),
    .time_now                (time_now),
    .seconds                 (seconds),
    .tick_increment          (tick_increment),
    .queue_level             (queue_level),
    .mbist_running           (mbist_running),
    .mbist_done              (mbist_done),
    .mbist_pass              (mbist_pass),
    .mbist_fail_macro        (mbist_fail_macro),
    .mbist_fail_address      (mbist_fail_address),
    .mbist_start_allowed     (mbist_start_allowed)
  );

  // test access port
  jtag_tap u_jtag_tap (
    .tck                (tck_clk),
    .rst_n              (tck_rst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_start_request (mbist_start_request),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_refused      (mbist_refused),
    .mbist_fail_macro   (mbist_fail_macro),
    .mbist_fail_address (mbist_fail_address)
  );

  // memory test
  logic        mbist_hold;
  logic        mbist_bist_enable;
  logic        mbist_valid;
  logic        mbist_write;
  logic        mbist_data;
  logic [8:0]  mbist_address;
  logic        mbist_port_b;
  logic        mbist_clear;
  logic [7:0]  mbist_fail;
  logic [8:0]  mbist_fail_address_stage_a;
  logic [8:0]  mbist_fail_address_stage_b;
  logic [8:0]  mbist_fail_address_sched_a;
  logic [8:0]  mbist_fail_address_sched_b;
  logic [8:0]  mbist_fail_address_history;
  logic [8:0]  mbist_fail_address_bufptr;
  logic [8:0]  mbist_fail_address_count_a;
  logic [8:0]  mbist_fail_address_count_b;

  // A soft reset keeps the frames that ended good, which their DMA channel still reads from the
  // staging buffers, so a start waits until both channels hold no frame.
  assign mbist_start_free = mbist_start_allowed && descriptor_empty_a && descriptor_empty_b;

  mbist_ctrl u_mbist_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .memory_rst_n        (core_rst_n),
    .scan_en             (scan_en),
    .start_request        (mbist_start_request),
    .start_allowed       (mbist_start_free),
    .mbist_hold          (mbist_hold),
    .mbist_bist_enable   (mbist_bist_enable),
    .mbist_valid         (mbist_valid),
    .mbist_write         (mbist_write),
    .mbist_data          (mbist_data),
    .mbist_address       (mbist_address),
    .mbist_port_b        (mbist_port_b),
    .mbist_clear         (mbist_clear),
    .fail                (mbist_fail),
    .fail_address        ({mbist_fail_address_count_b,
                           mbist_fail_address_count_a,
                           mbist_fail_address_bufptr,
                           mbist_fail_address_history,
                           mbist_fail_address_sched_b,
                           mbist_fail_address_sched_a,
                           mbist_fail_address_stage_b,
                           mbist_fail_address_stage_a}),
    .running             (mbist_running),
    .done                (mbist_done),
    .pass                (mbist_pass),
    .refused             (mbist_refused),
    .fail_macro          (mbist_fail_macro),
    .fail_address_out    (mbist_fail_address)
  );

  // network A front end
  logic        rmii_a_word_valid;
  logic [36:0] rmii_a_word;
  logic        fifo_a_valid;
  logic [36:0] fifo_a_data;
  logic        fifo_a_ready;

  rmii_rx u_rmii_rx_a (
    .clk        (rmii_a_clk),
    .rst_n      (rmii_a_rst_n),
    .scan_en    (scan_en),
    .crs_dv     (rmii_a_crs_dv),
    .rxd        (rmii_a_rxd),
    .rx_er      (rmii_a_rx_er),
    .word_valid (rmii_a_word_valid),
    .word       (rmii_a_word)
  );

  rx_cdc_fifo u_rx_fifo_a (
    .write_clk   (rmii_a_clk),
    .write_rst_n (rmii_a_rst_n),
    .scan_en     (scan_en),
    .write_valid (rmii_a_word_valid),
    .write_data  (rmii_a_word),
    .read_clk    (core_clk),
    .read_rst_n  (port_a_rst_n),
    .read_valid  (fifo_a_valid),
    .read_data   (fifo_a_data),
    .read_ready  (fifo_a_ready)
  );

  // network B front end
  logic        rmii_b_word_valid;
  logic [36:0] rmii_b_word;
  logic        fifo_b_valid;
  logic [36:0] fifo_b_data;
  logic        fifo_b_ready;

  rmii_rx u_rmii_rx_b (
    .clk        (rmii_b_clk),
    .rst_n      (rmii_b_rst_n),
    .scan_en    (scan_en),
    .crs_dv     (rmii_b_crs_dv),
    .rxd        (rmii_b_rxd),
    .rx_er      (rmii_b_rx_er),
    .word_valid (rmii_b_word_valid),
    .word       (rmii_b_word)
  );

  rx_cdc_fifo u_rx_fifo_b (
    .write_clk   (rmii_b_clk),
    .write_rst_n (rmii_b_rst_n),
    .scan_en     (scan_en),
    .write_valid (rmii_b_word_valid),
    .write_data  (rmii_b_word),
    .read_clk    (core_clk),
    .read_rst_n  (port_b_rst_n),
    .read_valid  (fifo_b_valid),
    .read_data   (fifo_b_data),
    .read_ready  (fifo_b_ready)
  );

  // frame paths to classifiers, redundancy and dma
  logic        classify_valid_a;
  logic [7:0]  classify_stream_a;
  logic [22:0] classify_time_a;
  logic        classify_done_a;
  logic        classify_scheduled_a;
  logic        classify_in_window_a;
  logic [10:0] classify_length_a;
  logic        classify_valid_b;
  logic [7:0]  classify_stream_b;
  logic [22:0] classify_time_b;
  logic        classify_done_b;
  logic        classify_scheduled_b;
  logic        classify_in_window_b;
  logic [10:0] classify_length_b;

  logic        lookup_valid_a;
  logic [7:0]  lookup_stream_a;
  logic [15:0] lookup_sequence_a;
  logic        decision_valid_a;
  logic [1:0]  decision_a;
  logic        end_valid_a;
  logic        end_good_a;
  logic        held_release_a;
  logic        held_cancel_a;
  logic        lookup_valid_b;
  logic [7:0]  lookup_stream_b;
  logic [15:0] lookup_sequence_b;
  logic        decision_valid_b;
  logic [1:0]  decision_b;
  logic        end_valid_b;
  logic        end_good_b;
  logic        held_release_b;
  logic        held_cancel_b;

  logic        stage_a_write;
  logic [8:0]  stage_a_write_address;
  logic [31:0] stage_a_write_data;
  logic        stage_a_read;
  logic [8:0]  stage_a_read_address;
  logic [31:0] stage_a_read_data;
  logic        stage_b_write;
  logic [8:0]  stage_b_write_address;
  logic [31:0] stage_b_write_data;
  logic        stage_b_read;
  logic [8:0]  stage_b_read_address;
  logic [31:0] stage_b_read_data;

  logic        frame_open_a;
  logic        frame_open_hold_a;
  logic [7:0]  frame_open_stream_a;
  logic [15:0] frame_open_sequence_a;
  logic [8:0]  frame_open_address_a;
  logic [22:0] frame_open_time_a;
  logic        frame_close_a;
  logic [1:0]  frame_close_status_a;
  logic [10:0] frame_close_bytes_a;
  logic [8:0]  stage_write_pointer_a;
  logic [8:0]  stage_read_pointer_a;
  logic        descriptor_full_a;
  logic        descriptor_empty_a;
  logic        frame_open_b;
  logic        frame_open_hold_b;
  logic [7:0]  frame_open_stream_b;
  logic [15:0] frame_open_sequence_b;
  logic [8:0]  frame_open_address_b;
  logic [22:0] frame_open_time_b;
  logic        frame_close_b;
  logic [1:0]  frame_close_status_b;
  logic [10:0] frame_close_bytes_b;
  logic [8:0]  stage_write_pointer_b;
  logic [8:0]  stage_read_pointer_b;
  logic        descriptor_full_b;
  logic        descriptor_empty_b;

  logic        count_valid_a;
  logic [7:0]  count_stream_a;
  logic [1:0]  count_field_a;
  logic        count_valid_b;
  logic [7:0]  count_stream_b;
  logic [1:0]  count_field_b;

  rx_frame u_rx_frame_a (
    .clk                 (core_clk),
    .rst_n               (port_a_rst_n),
    .memory_rst_n        (port_a_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .fifo_valid          (fifo_a_valid),
    .fifo_data           (fifo_a_data),
    .fifo_ready          (fifo_a_ready),
    .tag_ethertype       (tag_ethertype),
    .stream_high         (stream_high),
    .time_now            (time_now),
    .classify_valid      (classify_valid_a),
    .classify_stream     (classify_stream_a),
    .classify_time       (classify_time_a),
    .classify_done       (classify_done_a),
    .classify_scheduled  (classify_scheduled_a),
    .classify_in_window  (classify_in_window_a),
    .classify_length     (classify_length_a),
    .lookup_valid        (lookup_valid_a),
    .lookup_stream       (lookup_stream_a),
    .lookup_sequence     (lookup_sequence_a),
    .decision_valid      (decision_valid_a),
    .decision            (decision_a),
    .end_valid           (end_valid_a),
    .end_good            (end_good_a),
    .held_release        (held_release_a),
    .held_cancel         (held_cancel_a),
    .stage_write         (stage_a_write),
    .stage_write_address (stage_a_write_address),
    .stage_write_data    (stage_a_write_data),
    .stage_write_pointer (stage_write_pointer_a),
    .stage_read_pointer  (stage_read_pointer_a),
    .descriptor_full     (descriptor_full_a),
    .frame_open          (frame_open_a),
    .frame_open_hold     (frame_open_hold_a),
    .frame_open_stream   (frame_open_stream_a),
    .frame_open_sequence (frame_open_sequence_a),
    .frame_open_address  (frame_open_address_a),
    .frame_open_time     (frame_open_time_a),
    .frame_close         (frame_close_a),
    .frame_close_status  (frame_close_status_a),
    .frame_close_bytes   (frame_close_bytes_a),
    .count_valid         (count_valid_a),
    .count_stream        (count_stream_a),
    .count_field         (count_field_a),
    .untagged            (untagged_a),
    .overflow            (overflow_a),
    .latency_valid       (latency_valid_a),
    .latency             (latency_a)
  );

  rx_frame u_rx_frame_b (
    .clk                 (core_clk),
    .rst_n               (port_b_rst_n),
    .memory_rst_n        (port_b_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .fifo_valid          (fifo_b_valid),
    .fifo_data           (fifo_b_data),
    .fifo_ready          (fifo_b_ready),
    .tag_ethertype       (tag_ethertype),
    .stream_high         (stream_high),
    .time_now            (time_now),
    .classify_valid      (classify_valid_b),
    .classify_stream     (classify_stream_b),
    .classify_time       (classify_time_b),
    .classify_done       (classify_done_b),
    .classify_scheduled  (classify_scheduled_b),
    .classify_in_window  (classify_in_window_b),
    .classify_length     (classify_length_b),
    .lookup_valid        (lookup_valid_b),
    .lookup_stream       (lookup_stream_b),
    .lookup_sequence     (lookup_sequence_b),
    .decision_valid      (decision_valid_b),
    .decision            (decision_b),
    .end_valid           (end_valid_b),
    .end_good            (end_good_b),
    .held_release        (held_release_b),
    .held_cancel         (held_cancel_b),
    .stage_write         (stage_b_write),
    .stage_write_address (stage_b_write_address),
    .stage_write_data    (stage_b_write_data),
    .stage_write_pointer (stage_write_pointer_b),
    .stage_read_pointer  (stage_read_pointer_b),
    .descriptor_full     (descriptor_full_b),
    .frame_open          (frame_open_b),
    .frame_open_hold     (frame_open_hold_b),
    .frame_open_stream   (frame_open_stream_b),
    .frame_open_sequence (frame_open_sequence_b),
    .frame_open_address  (frame_open_address_b),
    .frame_open_time     (frame_open_time_b),
    .frame_close         (frame_close_b),
    .frame_close_status  (frame_close_status_b),
    .frame_close_bytes   (frame_close_bytes_b),
    .count_valid         (count_valid_b),
    .count_stream        (count_stream_b),
    .count_field         (count_field_b),
    .untagged            (untagged_b),
    .overflow            (overflow_b),
    .latency_valid       (latency_valid_b),
    .latency             (latency_b)
  );

  // schedule lookups
  logic        sched_a_enable;
  logic        sched_a_write;
  logic [7:0]  sched_a_address;
  logic [63:0] sched_a_write_data;
  logic [63:0] sched_a_read_data;
  logic        sched_b_enable;
  logic        sched_b_write;
  logic [7:0]  sched_b_address;
  logic [63:0] sched_b_write_data;
  logic [63:0] sched_b_read_data;

  classifier u_classifier_a (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .memory_rst_n       (core_rst_n),
    .scan_en            (scan_en),
    .classify_valid     (classify_valid_a),
    .classify_stream    (classify_stream_a),
    .classify_time      (classify_time_a),
    .classify_done      (classify_done_a),
    .classify_scheduled (classify_scheduled_a),
    .classify_in_window (classify_in_window_a),
    .classify_length    (classify_length_a),
    .table_request      (sched_a_table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (sched_a_table_done),
    .table_read_data    (sched_a_table_read_data),
    .sram_enable        (sched_a_enable),
    .sram_write         (sched_a_write),
    .sram_address       (sched_a_address),
    .sram_write_data    (sched_a_write_data),
    .sram_read_data     (sched_a_read_data)
  );

  classifier u_classifier_b (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .memory_rst_n       (core_rst_n),
    .scan_en            (scan_en),
    .classify_valid     (classify_valid_b),
    .classify_stream    (classify_stream_b),
    .classify_time      (classify_time_b),
    .classify_done      (classify_done_b),
    .classify_scheduled (classify_scheduled_b),
    .classify_in_window (classify_in_window_b),
    .classify_length    (classify_length_b),
    .table_request      (sched_b_table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (sched_b_table_done),
    .table_read_data    (sched_b_table_read_data),
    .sram_enable        (sched_b_enable),
    .sram_write         (sched_b_write),
    .sram_address       (sched_b_address),
    .sram_write_data    (sched_b_write_data),
    .sram_read_data     (sched_b_read_data)
  );

  // per-stream counters
  logic        count_a_enable;
  logic        count_a_write;
  logic [7:0]  count_a_address;
  logic [31:0] count_a_write_data;
  logic [31:0] count_a_read_data;
  logic        count_b_enable;
  logic        count_b_write;
  logic [7:0]  count_b_address;
  logic [31:0] count_b_write_data;
  logic [31:0] count_b_read_data;

  stream_counters u_counters_a (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .memory_rst_n     (core_rst_n),
    .scan_en          (scan_en),
    .count_valid      (count_valid_a),
    .count_stream     (count_stream_a),
    .count_field      (count_field_a),
    .table_request    (count_a_table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data[31:0]),
    .table_done       (count_a_table_done),
    .table_read_data  (count_a_table_read_data),
    .sram_enable      (count_a_enable),
    .sram_write       (count_a_write),
    .sram_address     (count_a_address),
    .sram_write_data  (count_a_write_data),
    .sram_read_data   (count_a_read_data)
  );

  stream_counters u_counters_b (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .memory_rst_n     (core_rst_n),
    .scan_en          (scan_en),
    .count_valid      (count_valid_b),
    .count_stream     (count_stream_b),
    .count_field      (count_field_b),
    .table_request    (count_b_table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data[31:0]),
    .table_done       (count_b_table_done),
    .table_read_data  (count_b_table_read_data),
    .sram_enable      (count_b_enable),
    .sram_write       (count_b_write),
    .sram_address     (count_b_address),
    .sram_write_data  (count_b_write_data),
    .sram_read_data   (count_b_read_data)
  );

  // duplicate elimination
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [63:0] history_write_data;
  logic [63:0] history_read_data;

  redundancy u_redundancy (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .memory_rst_n       (core_rst_n),
    .scan_en            (scan_en),
    .port_reset_a       (port_reset_a),
    .port_reset_b       (port_reset_b),
    .lookup_valid_a     (lookup_valid_a),
    .lookup_stream_a    (lookup_stream_a),
    .lookup_sequence_a  (lookup_sequence_a),
    .decision_valid_a   (decision_valid_a),
    .decision_a         (decision_a),
    .end_valid_a        (end_valid_a),
    .end_good_a         (end_good_a),
    .held_release_a     (held_release_a),
    .held_cancel_a      (held_cancel_a),
    .lookup_valid_b     (lookup_valid_b),
    .lookup_stream_b    (lookup_stream_b),
    .lookup_sequence_b  (lookup_sequence_b),
    .decision_valid_b   (decision_valid_b),
    .decision_b         (decision_b),
    .end_valid_b        (end_valid_b),
    .end_good_b         (end_good_b),
    .held_release_b     (held_release_b),
    .held_cancel_b      (held_cancel_b),
    .table_request      (history_table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (history_table_done),
    .table_read_data    (history_table_read_data),
    .history_enable     (history_enable),
    .history_write      (history_write),
    .history_address    (history_address),
    .history_write_data (history_write_data),
    .history_read_data  (history_read_data)
  );

  // host transfer
  logic        bufptr_enable;
  logic        bufptr_write;
  logic [7:0]  bufptr_address;
  logic [31:0] bufptr_write_data;
  logic [31:0] bufptr_read_data;

  logic                       cq_push;
  logic [COMPLETION_BITS-1:0] cq_push_entry;
  logic                       cq_full;
  logic                       cq_valid;
  logic [COMPLETION_BITS-1:0] cq_entry;
  logic                       cq_pop;

  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_ready;

  dma #(
    .COMPLETION_BITS (COMPLETION_BITS)
  ) u_dma (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .memory_rst_n          (core_rst_n),
    .scan_en               (scan_en),
    .port_reset_a          (port_reset_a),
    .port_reset_b          (port_reset_b),
    .frame_open_a          (frame_open_a),
    .frame_open_hold_a     (frame_open_hold_a),
    .frame_open_stream_a   (frame_open_stream_a),
    .frame_open_sequence_a (frame_open_sequence_a),
    .frame_open_address_a  (frame_open_address_a),
    .frame_open_time_a     (frame_open_time_a),
    .frame_close_a         (frame_close_a),
    .frame_close_status_a  (frame_close_status_a),
    .frame_close_bytes_a   (frame_close_bytes_a),
    .stage_write_pointer_a (stage_write_pointer_a),
    .stage_read_pointer_a  (stage_read_pointer_a),
    .descriptor_full_a     (descriptor_full_a),
    .descriptor_empty_a    (descriptor_empty_a),
    .held_release_a        (held_release_a),
    .held_cancel_a         (held_cancel_a),
    .stage_read_a          (stage_a_read),
    .stage_read_address_a  (stage_a_read_address),
    .stage_read_data_a     (stage_a_read_data),
    .frame_open_b          (frame_open_b),
    .frame_open_hold_b     (frame_open_hold_b),
    .frame_open_stream_b   (frame_open_stream_b),
    .frame_open_sequence_b (frame_open_sequence_b),
    .frame_open_address_b  (frame_open_address_b),
    .frame_open_time_b     (frame_open_time_b),
    .frame_close_b         (frame_close_b),
    .frame_close_status_b  (frame_close_status_b),
    .frame_close_bytes_b   (frame_close_bytes_b),
    .stage_write_pointer_b (stage_write_pointer_b),
    .stage_read_pointer_b  (stage_read_pointer_b),
    .descriptor_full_b     (descriptor_full_b),
    .descriptor_empty_b    (descriptor_empty_b),
    .held_release_b        (held_release_b),
    .held_cancel_b         (held_cancel_b),
    .stage_read_b          (stage_b_read),
    .stage_read_address_b  (stage_b_read_address),
    .stage_read_data_b     (stage_b_read_data),
    .bufptr_enable         (bufptr_enable),
    .bufptr_write          (bufptr_write),
    .bufptr_address        (bufptr_address),
    .bufptr_write_data     (bufptr_write_data),
    .bufptr_read_data      (bufptr_read_data),
    .table_request         (bufptr_table_request),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_write_data      (table_write_data[31:0]),
    .table_done            (bufptr_table_done),
    .table_read_data       (bufptr_table_read_data),
    .cq_push               (cq_push),
    .cq_push_entry         (cq_push_entry),
    .cq_full               (cq_full),
    .cq_valid              (cq_valid),
    .cq_entry              (cq_entry),
    .cq_pop                (cq_pop),
    .completion_base       (completion_base),
    .completion_size       (completion_size),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_ready            (beat_ready)
  );

  completion_queue #(
    .DEPTH (CQ_DEPTH),
    .WIDTH (COMPLETION_BITS)
  ) u_completion_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (cq_push),
    .push_entry (cq_push_entry),
    .full       (cq_full),
    .valid      (cq_valid),
    .entry      (cq_entry),
    .pop        (cq_pop),
    .level      (queue_level)
  );

  logic host_ready_sampled;

  test_input_leg u_host_ready_leg (
    .pad_input  (host_ready),
    .test_mode  (test_mode),
    .core_input (host_ready_sampled)
  );

  host_port u_host_port (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_ready (beat_ready),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready_sampled)
  );

  // memories, each with its test collar
  sram_2p_512x32 u_stage_a (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .write              (stage_a_write),
    .write_address      (stage_a_write_address),
    .write_data         (stage_a_write_data),
    .read               (stage_a_read),
    .read_address       (stage_a_read_address),
    .read_data          (stage_a_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[0]),
    .mbist_fail_address (mbist_fail_address_stage_a)
  );

  sram_2p_512x32 u_stage_b (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .write              (stage_b_write),
    .write_address      (stage_b_write_address),
    .write_data         (stage_b_write_data),
    .read               (stage_b_read),
    .read_address       (stage_b_read_address),
    .read_data          (stage_b_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[1]),
    .mbist_fail_address (mbist_fail_address_stage_b)
  );

  sram_1p_256x64 u_sched_a (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (sched_a_enable),
    .write              (sched_a_write),
    .address            (sched_a_address),
    .write_data         (sched_a_write_data),
    .read_data          (sched_a_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[2]),
    .mbist_fail_address (mbist_fail_address_sched_a)
  );

  sram_1p_256x64 u_sched_b (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (sched_b_enable),
    .write              (sched_b_write),
    .address            (sched_b_address),
    .write_data         (sched_b_write_data),
    .read_data          (sched_b_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[3]),
    .mbist_fail_address (mbist_fail_address_sched_b)
  );

  sram_1p_256x64 u_history (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (history_enable),
    .write              (history_write),
    .address            (history_address),
    .write_data         (history_write_data),
    .read_data          (history_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[4]),
    .mbist_fail_address (mbist_fail_address_history)
  );

  sram_1p_256x32 u_bufptr (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (bufptr_enable),
    .write              (bufptr_write),
    .address            (bufptr_address),
    .write_data         (bufptr_write_data),
    .read_data          (bufptr_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[5]),
    .mbist_fail_address (mbist_fail_address_bufptr)
  );

  sram_1p_256x32 u_count_a (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (count_a_enable),
    .write              (count_a_write),
    .address            (count_a_address),
    .write_data         (count_a_write_data),
    .read_data          (count_a_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[6]),
    .mbist_fail_address (mbist_fail_address_count_a)
  );

  sram_1p_256x32 u_count_b (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (count_b_enable),
    .write              (count_b_write),
    .address            (count_b_address),
    .write_data         (count_b_write_data),
    .read_data          (count_b_read_data),
    .mbist_hold         (mbist_hold),
    .mbist_bist_enable  (mbist_bist_enable),
    .mbist_valid        (mbist_valid),
    .mbist_write        (mbist_write),
    .mbist_data         (mbist_data),
    .mbist_address      (mbist_address),
    .mbist_port_b       (mbist_port_b),
    .mbist_clear        (mbist_clear),
    .mbist_fail         (mbist_fail[7]),
    .mbist_fail_address (mbist_fail_address_count_b)
  );

endmodule

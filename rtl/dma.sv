module dma #(
  parameter int COMPLETION_BITS = 93
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       memory_rst_n,
  input  logic                       scan_en,
  input  logic                       port_reset_a,
  input  logic                       port_reset_b,
  input  logic                       frame_open_a,
  input  logic                       frame_open_hold_a,
  input  logic [7:0]                 frame_open_stream_a,
  input  logic [15:0]                frame_open_sequence_a,
  input  logic [8:0]                 frame_open_address_a,
  input  logic [22:0]                frame_open_time_a,
  input  logic                       frame_close_a,
  input  logic [1:0]                 frame_close_status_a,
  input  logic [10:0]                frame_close_bytes_a,
  input  logic [8:0]                 stage_write_pointer_a,
  output logic [8:0]                 stage_read_pointer_a,
  output logic                       descriptor_full_a,
  output logic                       descriptor_empty_a,
  input  logic                       held_release_a,
  input  logic                       held_cancel_a,
  output logic                       stage_read_a,
  output logic [8:0]                 stage_read_address_a,
  input  logic [31:0]                stage_read_data_a,
  input  logic                       frame_open_b,
  input  logic                       frame_open_hold_b,
  input  logic [7:0]                 frame_open_stream_b,
  input  logic [15:0]                frame_open_sequence_b,
  input  logic [8:0]                 frame_open_address_b,
  input  logic [22:0]                frame_open_time_b,
  input  logic                       frame_close_b,
  input  logic [1:0]                 frame_close_status_b,
  input  logic [10:0]                frame_close_bytes_b,
  input  logic [8:0]                 stage_write_pointer_b,
  output logic [8:0]                 stage_read_pointer_b,
  output logic                       descriptor_full_b,
  output logic                       descriptor_empty_b,
  input  logic                       held_release_b,
  input  logic                       held_cancel_b,
  output logic                       stage_read_b,
  output logic [8:0]                 stage_read_address_b,
  input  logic [31:0]                stage_read_data_b,
  output logic                       bufptr_enable,
  output logic                       bufptr_write,
  output logic [7:0]                 bufptr_address,
  output logic [31:0]                bufptr_write_data,
  input  logic [31:0]                bufptr_read_data,
  input  logic                       table_request,
  input  logic                       table_write,
  input  logic [7:0]                 table_index,
  input  logic [31:0]                table_write_data,
  output logic                       table_done,
  output logic [31:0]                table_read_data,
  output logic                       cq_push,
  output logic [COMPLETION_BITS-1:0] cq_push_entry,
  input  logic                       cq_full,
  input  logic                       cq_valid,
  input  logic [COMPLETION_BITS-1:0] cq_entry,
  output logic                       cq_pop,
  input  logic [31:0]                completion_base,
  input  logic [3:0]                 completion_size,
  output logic                       beat_valid,
  output logic [15:0]                beat_data,
  input  logic                       beat_ready
);

  logic                       reserve_request_a;
  logic [7:0]                 reserve_stream_a;
  logic                       reserve_done_a;
  logic                       reserve_request_b;
  logic [7:0]                 reserve_stream_b;
  logic                       reserve_done_b;
  logic [20:0]                reserve_block;
  logic                       push_request_a;
  logic [COMPLETION_BITS-1:0] push_entry_a;
  logic                       push_grant_a;
  logic                       push_request_b;
  logic [COMPLETION_BITS-1:0] push_entry_b;
  logic                       push_grant_b;
  logic                       completion_waiting_a;
  logic                       completion_waiting_b;
  logic [2:0]                 source_valid;
  logic [2:0]                 source_start;
  logic [2:0]                 source_last;
  logic [2:0][15:0]           source_data;
  logic [2:0]                 source_grant;
  logic [2:0]                 source_pop;

  dma_channel #(
    .COMPLETION_BITS (COMPLETION_BITS),
    .PORT            (1'b0)
  ) u_channel_a (
    .clk                 (clk),
    .rst_n               (rst_n),
    .memory_rst_n        (memory_rst_n),
    .scan_en             (scan_en),
    .port_reset          (port_reset_a),
    .frame_open          (frame_open_a),
    .frame_open_hold     (frame_open_hold_a),
    .frame_open_stream   (frame_open_stream_a),
    .frame_open_sequence (frame_open_sequence_a),
    .frame_open_address  (frame_open_address_a),
    .frame_open_time     (frame_open_time_a),
    .frame_close         (frame_close_a),
    .frame_close_status  (frame_close_status_a),
    .frame_close_bytes   (frame_close_bytes_a),
    .stage_write_pointer (stage_write_pointer_a),
    .stage_read_pointer  (stage_read_pointer_a),
    .descriptor_full     (descriptor_full_a),
    .descriptor_empty    (descriptor_empty_a),
    .held_release        (held_release_a),
    .held_cancel         (held_cancel_a),
    .stage_read          (stage_read_a),
    .stage_read_address  (stage_read_address_a),
    .stage_read_data     (stage_read_data_a),
    .reserve_request     (reserve_request_a),
    .reserve_stream      (reserve_stream_a),
    .reserve_done        (reserve_done_a),
    .reserve_block       (reserve_block),
    .push_request        (push_request_a),
    .push_entry          (push_entry_a),
    .push_grant          (push_grant_a),
    .completion_waiting  (completion_waiting_a),
    .record_valid        (source_valid[0]),
    .record_start        (source_start[0]),
    .record_last         (source_last[0]),
    .record_data         (source_data[0]),
    .record_grant        (source_grant[0]),
    .record_pop          (source_pop[0])
  );

  dma_channel #(
    .COMPLETION_BITS (COMPLETION_BITS),
    .PORT            (1'b1)
  ) u_channel_b (
    .clk                 (clk),
    .rst_n               (rst_n),
    .memory_rst_n        (memory_rst_n),
    .scan_en             (scan_en),
    .port_reset          (port_reset_b),
    .frame_open          (frame_open_b),
    .frame_open_hold     (frame_open_hold_b),
    .frame_open_stream   (frame_open_stream_b),
    .frame_open_sequence (frame_open_sequence_b),
    .frame_open_address  (frame_open_address_b),
    .frame_open_time     (frame_open_time_b),
    .frame_close         (frame_close_b),
    .frame_close_status  (frame_close_status_b),
    .frame_close_bytes   (frame_close_bytes_b),
    .stage_write_pointer (stage_write_pointer_b),
    .stage_read_pointer  (stage_read_pointer_b),
    .descriptor_full     (descriptor_full_b),
    .descriptor_empty    (descriptor_empty_b),
    .held_release        (held_release_b),
    .held_cancel         (held_cancel_b),
    .stage_read          (stage_read_b),
    .stage_read_address  (stage_read_address_b),
    .stage_read_data     (stage_read_data_b),
    .reserve_request     (reserve_request_b),
    .reserve_stream      (reserve_stream_b),
    .reserve_done        (reserve_done_b),
    .reserve_block       (reserve_block),
    .push_request        (push_request_b),
    .push_entry          (push_entry_b),
    .push_grant          (push_grant_b),
    .completion_waiting  (completion_waiting_b),
    .record_valid        (source_valid[1]),
    .record_start        (source_start[1]),
    .record_last         (source_last[1]),
    .record_data         (source_data[1]),
    .record_grant        (source_grant[1]),
    .record_pop          (source_pop[1])
  );

  dma_bufptr u_bufptr (
    .clk               (clk),
    .rst_n             (rst_n),
    .memory_rst_n      (memory_rst_n),
    .scan_en           (scan_en),
    .reserve_request_a (reserve_request_a),
    .reserve_stream_a  (reserve_stream_a),
    .reserve_done_a    (reserve_done_a),
    .reserve_request_b (reserve_request_b),
    .reserve_stream_b  (reserve_stream_b),
    .reserve_done_b    (reserve_done_b),
    .reserve_block     (reserve_block),
    .release_a         (push_grant_a),
    .release_b         (push_grant_b),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .bufptr_enable     (bufptr_enable),
    .bufptr_write      (bufptr_write),
    .bufptr_address    (bufptr_address),
    .bufptr_write_data (bufptr_write_data),
    .bufptr_read_data  (bufptr_read_data)
  );

  dma_completion #(
    .COMPLETION_BITS (COMPLETION_BITS)
  ) u_completion (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .push_request_a       (push_request_a),
    .push_entry_a         (push_entry_a),
    .push_grant_a         (push_grant_a),
    .push_request_b       (push_request_b),
    .push_entry_b         (push_entry_b),
    .push_grant_b         (push_grant_b),
    .completion_waiting_a (completion_waiting_a),
    .completion_waiting_b (completion_waiting_b),
    .cq_push              (cq_push),
    .cq_push_entry        (cq_push_entry),
    .cq_full              (cq_full),
    .cq_valid             (cq_valid),
    .cq_entry             (cq_entry),
    .cq_pop               (cq_pop),
    .completion_base      (completion_base),
    .completion_size      (completion_size),
    .record_valid         (source_valid[2]),
    .record_start         (source_start[2]),
    .record_last          (source_last[2]),
    .record_data          (source_data[2]),
    .record_pop           (source_pop[2])
  );

  dma_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .source_valid (source_valid),
    .source_start (source_start),
    .source_last  (source_last),
    .source_data  (source_data),
    .source_grant (source_grant),
    .source_pop   (source_pop),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready)
  );

endmodule

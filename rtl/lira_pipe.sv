// -----------------------------------------------------------------------------
// lira_pipe.sv  Window pipe with issue, fence and state banks
// -----------------------------------------------------------------------------

module lira_pipe #(
  parameter int PIPE  = 0,
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [120:0] ack_data,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [64:0]  op_data,

  output logic         stamped_valid,
  input  logic         stamped_ready,
  output logic [95:0]  stamped_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_opcode,
  input  logic [8:0]   cmd_stream,

  output logic         init_done,
  output logic [31:0]  err_ack_stale,
  output logic [31:0]  err_ack_ahead,
  output logic [31:0]  err_ack_disabled,
  output logic [31:0]  err_op_disabled,
  input  logic [3:0]   err_clear
);

  // ---------------------------------------------------------------------------
  // Internal buses
  // ---------------------------------------------------------------------------

  logic        window_read;
  logic [7:0]  window_read_stream;
  logic [63:0] window_read_data;
  logic        window_write;
  logic [7:0]  window_write_stream;
  logic [63:0] window_write_data;
  logic [63:0] window_write_mask;

  logic        issue_read;
  logic [7:0]  issue_read_stream;
  logic        issue_read_free;
  logic [63:0] issue_read_data;
  logic        issue_write;
  logic [7:0]  issue_write_stream;
  logic [23:0] issue_write_next;
  logic        issue_write_free;

  logic        update_valid;
  logic [7:0]  update_stream;
  logic [23:0] update_lwm;
  logic [8:0]  update_advance;
  logic        update_enable;
  logic        update_reset;
  logic        issue_hold;
  logic        op_disabled;

  logic [7:0]  stamp_stream;
  logic        stamp_load_now;
  logic        stamp_load_direct;
  logic [7:0]  stamp_load_stream;
  logic        stream_parked;
  logic        fence_full;
  logic        direct_ready;
  logic        stamp_park;
  logic        stamp_direct;
  logic        stamp_fenced;
  logic [23:0] stamp_sequence;
  logic [63:0] stamp_descriptor;
  logic [7:0]  stamp_offset;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  lira_window #(
    .PIPE  (PIPE),
    .PIPES (PIPES)
  ) u_window (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_data           (ack_data),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_opcode         (cmd_opcode),
    .cmd_stream         (cmd_stream),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .state_read         (window_read),
    .state_read_stream  (window_read_stream),
    .state_read_data    (window_read_data),
    .state_write        (window_write),
    .state_write_stream (window_write_stream),
    .state_write_data   (window_write_data),
    .state_write_mask   (window_write_mask),
    .update_valid       (update_valid),
    .update_stream      (update_stream),
    .update_lwm         (update_lwm),
    .update_advance     (update_advance),
    .update_enable      (update_enable),
    .update_reset       (update_reset),
    .issue_hold         (issue_hold),
    .op_disabled        (op_disabled),
    .init_done          (init_done),
    .err_ack_stale      (err_ack_stale),
    .err_ack_ahead      (err_ack_ahead),
    .err_ack_disabled   (err_ack_disabled),
    .err_op_disabled    (err_op_disabled),
    .err_clear          (err_clear)
  );

  lira_issue #(
    .PIPES (PIPES)
  ) u_issue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .issue_hold         (issue_hold),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_data            (op_data),
    .state_read         (issue_read),
    .state_read_stream  (issue_read_stream),
    .state_read_free    (issue_read_free),
    .state_read_data    (issue_read_data),
    .state_write        (issue_write),
    .state_write_stream (issue_write_stream),
    .state_write_next   (issue_write_next),
    .state_write_free   (issue_write_free),
    .update_valid       (update_valid),
    .update_stream      (update_stream),
    .update_lwm         (update_lwm),
    .update_enable      (update_enable),
    .stamp_stream       (stamp_stream),
    .stamp_load_now     (stamp_load_now),
    .stamp_load_direct  (stamp_load_direct),
    .stamp_load_stream  (stamp_load_stream),
    .stream_parked      (stream_parked),
    .fence_full         (fence_full),
    .direct_ready       (direct_ready),
    .stamp_park         (stamp_park),
    .stamp_direct       (stamp_direct),
    .stamp_fenced       (stamp_fenced),
    .stamp_sequence     (stamp_sequence),
    .stamp_descriptor   (stamp_descriptor),
    .stamp_offset       (stamp_offset),
    .op_disabled        (op_disabled)
  );

  lira_fence #(
    .PIPES (PIPES)
  ) u_fence (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_stream      (stamp_stream),
    .op_load_now    (stamp_load_now),
    .op_load_direct (stamp_load_direct),
    .op_load_stream (stamp_load_stream),
    .stream_parked  (stream_parked),
    .fence_full     (fence_full),
    .direct_ready   (direct_ready),
    .park           (stamp_park),
    .direct         (stamp_direct),
    .op_fenced      (stamp_fenced),
    .op_sequence    (stamp_sequence),
    .op_descriptor  (stamp_descriptor),
    .op_offset      (stamp_offset),
    .update_valid   (update_valid),
    .update_stream  (update_stream),
    .update_advance (update_advance),
    .update_reset   (update_reset),
    .stamped_valid  (stamped_valid),
    .stamped_ready  (stamped_ready),
    .stamped_data   (stamped_data)
  );

  lira_state_port u_state_port (
    .clk                 (clk),
    .window_read         (window_read),
    .window_read_stream  (window_read_stream),
    .window_read_data    (window_read_data),
    .window_write        (window_write),
    .window_write_stream (window_write_stream),
    .window_write_data   (window_write_data),
    .window_write_mask   (window_write_mask),
    .issue_read          (issue_read),
    .issue_read_stream   (issue_read_stream),
    .issue_read_free     (issue_read_free),
    .issue_read_data     (issue_read_data),
    .issue_write         (issue_write),
    .issue_write_stream  (issue_write_stream),
    .issue_write_next    (issue_write_next),
    .issue_write_free    (issue_write_free)
  );

endmodule

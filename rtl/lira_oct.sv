// -----------------------------------------------------------------------------
// lira_oct.sv  Lira-OCT ordering and completion tracker top level
// -----------------------------------------------------------------------------

module lira_oct #(
  parameter int PIPES = 2
) (
  // Clocks, resets and scan
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // Operations in
  input  logic         op_in_valid,
  output logic         op_in_ready,
  input  logic [64:0]  op_in_data,

  // Stamped operations out
  output logic         op_out_valid,
  input  logic         op_out_ready,
  output logic [95:0]  op_out_data,

  // Acknowledgments
  input  logic         ack_in_valid,
  output logic         ack_in_ready,
  input  logic [120:0] ack_in_data,

  // Completions
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_credit,

  // Register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic [3:0]   ring_node_id
);

  // Only the two-pipe build has a floorplan and a buffer split.
  if (PIPES != 2) begin : g_pipes_not_supported
    lira_oct_pipes_not_supported u_stop ();
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst_core;
  logic rst_ring;

  lira_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  lira_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (rst_ring)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ===========================================================================
  // Initialization state
  // ===========================================================================

  logic [PIPES-1:0] init_done;
  logic             init_all_q;
  logic             core_ready;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      init_all_q <= 1'b0;
    end else begin
      init_all_q <= &init_done;
    end
  end

  // rst_core is used unregistered so that the readies fall on the same edge
  // as the synchronizer output.
  assign core_ready = init_all_q & ~rst_core;

  // ===========================================================================
  // Shared units
  // ===========================================================================

  logic [PIPES-1:0]              pipe_ack_valid;
  logic [PIPES-1:0]              pipe_ack_ready;
  logic [PIPES-1:0][120:0]       pipe_ack_data;
  logic [PIPES-1:0]              pipe_op_valid;
  logic [PIPES-1:0]              pipe_op_ready;
  logic [64:0]                   pipe_op_data;
  logic [PIPES-1:0]              stamped_valid;
  logic [PIPES-1:0]              stamped_ready;
  logic [PIPES-1:0][95:0]        stamped_data;
  logic [PIPES-1:0]              pipe_cpl_valid;
  logic [PIPES-1:0]              pipe_cpl_ready;
  logic [PIPES-1:0][63:0]        pipe_cpl_data;
  logic [PIPES-1:0]              cmd_valid;
  logic [PIPES-1:0]              cmd_ready;
  logic [2:0]                    cmd_opcode;
  logic [8:0]                    cmd_stream;
  logic [PIPES-1:0][3:0][31:0]   error_count;
  logic [PIPES-1:0][3:0]         error_clear;
  logic [7:0]                    credit_count;

  lira_ingest #(
    .PIPES (PIPES)
  ) u_ingest (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .ack_in_valid (ack_in_valid),
    .ack_in_ready (ack_in_ready),
    .ack_in_data  (ack_in_data),
    .ack_valid    (pipe_ack_valid),
    .ack_ready    (pipe_ack_ready),
    .ack_data     (pipe_ack_data)
  );

  lira_op_merge #(
    .PIPES (PIPES)
  ) u_op_merge (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .op_in_valid   (op_in_valid),
    .op_in_ready   (op_in_ready),
    .op_in_data    (op_in_data),
    .op_out_valid  (op_out_valid),
    .op_out_ready  (op_out_ready),
    .op_out_data   (op_out_data),
    .op_valid      (pipe_op_valid),
    .op_ready      (pipe_op_ready),
    .op_data       (pipe_op_data),
    .stamped_valid (stamped_valid),
    .stamped_ready (stamped_ready),
    .stamped_data  (stamped_data)
  );

  lira_cpl_writer #(
    .PIPES (PIPES)
  ) u_cpl_writer (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .pipe_valid   (pipe_cpl_valid),
    .pipe_ready   (pipe_cpl_ready),
    .pipe_data    (pipe_cpl_data),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .cpl_credit   (cpl_credit),
    .credit_count (credit_count)
  );

  lira_ring_node #(
    .PIPES (PIPES)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_opcode     (cmd_opcode),
    .cmd_stream     (cmd_stream),
    .credit_count   (credit_count),
    .error_count    (error_count),
    .error_clear    (error_clear)
  );

  // ===========================================================================
  // Window pipes
  // ===========================================================================

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    lira_pipe #(
      .PIPE  (p),
      .PIPES (PIPES)
    ) u_pipe (
      .clk              (clk_core),
      .rst              (rst_core),
      .scan_en          (scan_en),
      .ack_valid        (pipe_ack_valid[p]),
      .ack_ready        (pipe_ack_ready[p]),
      .ack_data         (pipe_ack_data[p]),
      .op_valid         (pipe_op_valid[p]),
      .op_ready         (pipe_op_ready[p]),
      .op_data          (pipe_op_data),
      .stamped_valid    (stamped_valid[p]),
      .stamped_ready    (stamped_ready[p]),
      .stamped_data     (stamped_data[p]),
      .cpl_valid        (pipe_cpl_valid[p]),
      .cpl_ready        (pipe_cpl_ready[p]),
      .cpl_data         (pipe_cpl_data[p]),
      .cmd_valid        (cmd_valid[p]),
      .cmd_ready        (cmd_ready[p]),
      .cmd_opcode       (cmd_opcode),
      .cmd_stream       (cmd_stream),
      .init_done        (init_done[p]),
      .err_ack_stale    (error_count[p][0]),
      .err_ack_ahead    (error_count[p][1]),
      .err_ack_disabled (error_count[p][2]),
      .err_op_disabled  (error_count[p][3]),
      .err_clear        (error_clear[p])
    );
  end

endmodule

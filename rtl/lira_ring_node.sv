// -----------------------------------------------------------------------------
// lira_ring_node.sv  Register ring node and its register map
// -----------------------------------------------------------------------------

module lira_ring_node #(
  parameter int PIPES = 2
) (
  // Ring domain
  input  logic                        clk_ring,
  input  logic                        rst_ring,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame,
  input  logic [3:0]                  ring_node_id,

  // Core domain
  input  logic                        clk_core,
  input  logic                        rst_core,
  input  logic                        core_ready,
  input  logic                        scan_en,
  output logic [PIPES-1:0]            cmd_valid,
  input  logic [PIPES-1:0]            cmd_ready,
  output logic [2:0]                  cmd_opcode,
  output logic [8:0]                  cmd_stream,
  input  logic [7:0]                  credit_count,
  input  logic [PIPES-1:0][3:0][31:0] error_count,
  output logic [PIPES-1:0][3:0]       error_clear
);

  // Frame types
  localparam logic [3:0] TYPE_WRITE       = 4'd1;
  localparam logic [3:0] TYPE_READ        = 4'd2;
  localparam logic [3:0] TYPE_WRITE_DONE  = 4'd9;
  localparam logic [3:0] TYPE_READ_DATA   = 4'd10;
  localparam logic [3:0] TYPE_ERROR       = 4'd14;

  // Register addresses
  localparam logic [7:0] ADDRESS_STATUS      = 8'h00;
  localparam logic [7:0] ADDRESS_STREAM_CMD  = 8'h01;
  localparam logic [7:0] ADDRESS_RING_ERRORS = 8'h02;
  localparam logic [7:0] ADDRESS_CPL_CREDITS = 8'h03;
  localparam logic [7:0] ADDRESS_ERROR_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_ERROR_LAST  = 8'(16 + 4 * PIPES - 1);

  typedef enum logic [1:0] {
    RX_SYNC,
    RX_IDLE,
    RX_RUN
  } rx_state_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_CROSS_START,
    NODE_CROSS_WAIT,
    NODE_RESPOND
  } node_state_t;

  // ===========================================================================
  // Core crossing
  // ===========================================================================

  logic        request_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_data_q;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        ready_status;
  logic        busy_status;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        core_busy_sync;

  lira_ring_core_port #(
    .PIPES (PIPES)
  ) u_core_port (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .request         (request_q),
    .request_write   (request_write_q),
    .request_address (request_address_q),
    .request_opcode  (request_data_q[18:16]),
    .request_stream  (request_data_q[8:0]),
    .ring_in_reset   (rst_ring),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .ready_status    (ready_status),
    .busy_status     (busy_status),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_stream      (cmd_stream),
    .credit_count    (credit_count),
    .error_count     (error_count),
    .error_clear     (error_clear)
  );

  lira_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (clk_ring),
    .rst      (rst_ring),
    .async_in ({busy_status, ready_status, acknowledge}),
    .sync_out ({core_busy_sync, core_ready_sync, acknowledge_sync})
  );

  // ===========================================================================
  // Frame receiver
  // ===========================================================================

  logic        rx_live_q;
  logic        rx_frame_q;
  logic [7:0]  rx_data_q;
  rx_state_t   rx_state_q;
  logic [2:0]  rx_count_q;
  logic        rx_consume_q;
  logic        rx_keep_q;
  logic        rx_junk_q;
  logic        rx_syncing;
  logic        node_busy;
  logic        tx_busy_q;
  logic        start_is_request;
  logic        start_consume;
  logic        forward;
  logic        request_done;
  logic        drop_event;
  logic        capture_enable;
  logic        capture_clk;
  logic [15:0] ring_errors_q;

  assign rx_syncing       = (rx_state_q != RX_IDLE) & (rx_state_q != RX_RUN);
  assign start_is_request = ((rx_data_q[7:4] == TYPE_WRITE) | (rx_data_q[7:4] == TYPE_READ))
                          & (rx_data_q[3:0] == ring_node_id);

  // A frame that starts while the node transmits is dropped, so the two
  // frames never overlap on ring_out.
  assign start_consume = start_is_request | tx_busy_q;

  assign forward = rx_frame_q & (((rx_state_q == RX_IDLE) & ~start_consume)
                               | ((rx_state_q == RX_RUN) & ~rx_consume_q));

  assign request_done = (rx_state_q == RX_RUN) & ~rx_frame_q & rx_keep_q & (rx_count_q == 3'd6);

  assign drop_event = ((rx_state_q == RX_RUN) & ~rx_frame_q & rx_consume_q & ~(rx_keep_q & (rx_count_q == 3'd6)))
                    | (rx_syncing & rx_live_q & ~rx_frame_q & rx_junk_q);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      rx_live_q  <= 1'b0;
      rx_frame_q <= 1'b0;
      rx_data_q  <= 8'd0;
    end else begin
      rx_live_q  <= 1'b1;
      rx_frame_q <= ring_in_frame;
      rx_data_q  <= ring_in_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      rx_state_q      <= RX_SYNC;
      rx_count_q      <= 3'd0;
      rx_consume_q    <= 1'b0;
      rx_keep_q       <= 1'b0;
      rx_junk_q       <= 1'b0;
      request_write_q <= 1'b0;
    end else begin
      if (rx_state_q == RX_IDLE) begin
        if (rx_frame_q) begin
          rx_state_q   <= RX_RUN;
          rx_count_q   <= 3'd1;
          rx_consume_q <= start_consume;
          rx_keep_q    <= start_is_request & ~node_busy;
          if (start_is_request & ~node_busy) begin
            request_write_q <= (rx_data_q[7:4] == TYPE_WRITE);
          end
        end
      end else if (rx_state_q == RX_RUN) begin
        if (~rx_frame_q) begin
          rx_state_q <= RX_IDLE;
        end else if (rx_count_q != 3'd7) begin
          rx_count_q <= rx_count_q + 3'd1;
        end
      end else begin
        // Frame start not seen since reset
        if (rx_live_q & rx_frame_q) begin
          rx_junk_q <= 1'b1;
        end
        if (rx_live_q & ~rx_frame_q) begin
          rx_junk_q  <= 1'b0;
          rx_state_q <= RX_IDLE;
        end
      end
    end
  end

  // Request address and data, held from the end of the frame to the response
  assign capture_enable = (rx_state_q == RX_RUN) & rx_frame_q & rx_keep_q & (rx_count_q <= 3'd5);

  lira_clock_gate u_capture_gate (
    .clk         (clk_ring),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rx_count_q == 3'd1) begin
      request_address_q <= rx_data_q;
    end
    request_data_q <= {rx_data_q, request_data_q[31:8]};
  end

  // Dropped frames
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_errors_q <= 16'd0;
    end else if (drop_event) begin
      ring_errors_q <= ring_errors_q + 16'd1;
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  node_state_t node_state_q;
  logic        core_register;
  logic        error_register;
  logic        core_access;
  logic [3:0]  local_type;
  logic [31:0] local_data;
  logic        opcode_valid;
  logic        response_load;
  logic [3:0]  response_type;
  logic [31:0] response_word;
  logic        tx_start;
  logic [2:0]  tx_count_q;
  logic [47:0] tx_shift_q;
  logic        tx_enable;
  logic        tx_clk;

  assign node_busy    = (node_state_q != NODE_IDLE);
  assign opcode_valid = (request_data_q[18:16] >= 3'd1) & (request_data_q[18:16] <= 3'd4);

  // Address decode. Writes to read-only registers and reads of STREAM_CMD
  // are answered locally, so only a command, a write to an error counter
  // (which clears it) or a core read crosses.
  assign error_register = (request_address_q >= ADDRESS_ERROR_FIRST) & (request_address_q <= ADDRESS_ERROR_LAST);
  assign core_register  = (request_address_q == ADDRESS_STREAM_CMD)
                        | (request_address_q == ADDRESS_CPL_CREDITS)
                        | error_register;

  always_comb begin
    core_access = 1'b0;
    local_type  = TYPE_ERROR;
    local_data  = 32'd0;
    if (request_address_q == ADDRESS_STATUS) begin
      local_type = request_write_q ? TYPE_WRITE_DONE : TYPE_READ_DATA;
      local_data = request_write_q ? 32'd0 : {24'd0, ring_node_id, 2'd0, core_busy_sync, core_ready_sync};
    end else if (request_address_q == ADDRESS_RING_ERRORS) begin
      local_type = request_write_q ? TYPE_WRITE_DONE : TYPE_READ_DATA;
      local_data = request_write_q ? 32'd0 : {16'd0, ring_errors_q};
    end else if (core_register & core_ready_sync) begin
      if (request_address_q == ADDRESS_STREAM_CMD) begin
        core_access = request_write_q & opcode_valid;
        local_type  = request_write_q ? TYPE_ERROR : TYPE_READ_DATA;
      end else begin
        core_access = ~request_write_q | error_register;
        local_type  = TYPE_WRITE_DONE;
      end
    end
  end

  // Response selection
  always_comb begin
    response_load = 1'b0;
    response_type = TYPE_ERROR;
    response_word = 32'd0;
    case (node_state_q)
      NODE_IDLE: begin
        response_load = request_done & ~core_access;
        response_type = local_type;
        response_word = local_data;
      end

      NODE_CROSS_START: begin
        response_load = ~core_ready_sync;
      end

      NODE_CROSS_WAIT: begin
        if (acknowledge_sync) begin
          response_load = 1'b1;
          response_type = request_write_q ? TYPE_WRITE_DONE : TYPE_READ_DATA;
          response_word = request_write_q ? 32'd0 : response_data;
        end else begin
          response_load = ~core_ready_sync;
        end
      end

      NODE_RESPOND: begin
        response_load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      node_state_q <= NODE_IDLE;
      request_q    <= 1'b0;
    end else begin
      case (node_state_q)
        NODE_IDLE: begin
          if (request_done & core_access) begin
            node_state_q <= NODE_CROSS_START;
          end else if (request_done) begin
            node_state_q <= NODE_RESPOND;
          end
        end

        // Four-phase rule: a new request rises only after acknowledge fell
        NODE_CROSS_START: begin
          if (~core_ready_sync) begin
            node_state_q <= NODE_RESPOND;
          end else if (~acknowledge_sync) begin
            request_q    <= 1'b1;
            node_state_q <= NODE_CROSS_WAIT;
          end
        end

        // A core reset abandons the access with an error response
        NODE_CROSS_WAIT: begin
          if (acknowledge_sync | ~core_ready_sync) begin
            request_q    <= 1'b0;
            node_state_q <= NODE_RESPOND;
          end
        end

        NODE_RESPOND: begin
          if (tx_count_q == 3'd6) begin
            node_state_q <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Frame transmitter
  // ===========================================================================

  // Bytes leave from tx_shift_q, least significant first. The seventh cycle
  // of tx_busy_q keeps ring_out_frame low as the gap after the frame.
  assign tx_start  = (node_state_q == NODE_RESPOND) & ~tx_busy_q & ~rx_frame_q;
  assign tx_enable = response_load | tx_busy_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      tx_busy_q  <= 1'b0;
      tx_count_q <= 3'd0;
    end else if (tx_start) begin
      tx_busy_q  <= 1'b1;
      tx_count_q <= 3'd0;
    end else if (tx_busy_q) begin
      tx_count_q <= tx_count_q + 3'd1;
      if (tx_count_q == 3'd6) begin
        tx_busy_q  <= 1'b0;
        tx_count_q <= 3'd0;
      end
    end
  end

  lira_clock_gate u_tx_gate (
    .clk         (clk_ring),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (response_load) begin
      tx_shift_q <= {response_word, request_address_q, response_type, ring_node_id};
    end else begin
      tx_shift_q <= {8'd0, tx_shift_q[47:8]};
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (tx_busy_q & (tx_count_q != 3'd6)) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= tx_shift_q[7:0];
    end else if (forward) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= rx_data_q;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// lira_ring_core_port.sv  Core side of the ring register crossing
// -----------------------------------------------------------------------------

module lira_ring_core_port #(
  parameter int PIPES = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           core_ready,

  // Crossing from the ring domain, held while request is high
  input  logic                           request,
  input  logic                           request_write,
  input  logic [7:0]                     request_address,
  input  logic [2:0]                     request_opcode,
  input  logic [8:0]                     request_stream,
  input  logic                           ring_in_reset,

  // Crossing to the ring domain
  output logic                           acknowledge,
  output logic [31:0]                    response_data,
  output logic                           ready_status,
  output logic                           busy_status,

  // Stream commands
  output logic [PIPES-1:0]               cmd_valid,
  input  logic [PIPES-1:0]               cmd_ready,
  output logic [2:0]                     cmd_opcode,
  output logic [8:0]                     cmd_stream,

  // Register sources
  input  logic [7:0]                     credit_count,
  input  logic [PIPES-1:0][3:0][31:0]    error_count,

  // Error counter clears, one cycle each, from a write to ERR_p_k
  output logic [PIPES-1:0][3:0]          error_clear
);

  localparam logic [2:0] OPCODE_ENABLE_ALL = 3'd4;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_COMMAND,
    PORT_ACKNOWLEDGE
  } port_state_t;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic request_sync;
  logic ring_reset_sync;

  lira_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in ({ring_in_reset, request}),
    .sync_out ({ring_reset_sync, request_sync})
  );

  // ===========================================================================
  // Access sequencer
  // ===========================================================================

  port_state_t      state_q;
  logic             abandon_q;
  logic             access_write_q;
  logic [7:0]       access_address_q;
  logic [PIPES-1:0] pending_q;
  logic             start;
  logic             snapshot;
  logic [31:0]      snapshot_data;
  logic             snapshot_clk;
  localparam int COUNTER_BITS = $clog2(PIPES * 4);

  logic                    error_address;
  logic                    clear_write;
  logic [COUNTER_BITS-1:0] clear_index;

  // Address, write data and read data cross as held values, qualified by the
  // synchronized request and acknowledge levels.
  assign start    = (state_q == PORT_IDLE) & request_sync & core_ready & ~ring_reset_sync;
  assign snapshot = (state_q == PORT_DECODE) & ~access_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q          <= PORT_IDLE;
      abandon_q        <= 1'b0;
      access_write_q   <= 1'b0;
      access_address_q <= 8'd0;
      cmd_opcode       <= 3'd0;
      cmd_stream       <= 9'd0;
      pending_q        <= '0;
      acknowledge      <= 1'b0;
      ready_status     <= 1'b0;
      busy_status      <= 1'b0;
    end else begin
      ready_status <= core_ready;
      // A pipe holds cmd_ready low while it carries out a taken command
      // (every slot of ENABLE_ALL), which is what STATUS reports as busy.
      busy_status  <= core_ready & ((state_q == PORT_COMMAND) | ~(&cmd_ready));
      case (state_q)
        PORT_IDLE: begin
          abandon_q <= 1'b0;
          if (start) begin
            access_write_q   <= request_write;
            access_address_q <= request_address;
            cmd_opcode       <= request_opcode;
            cmd_stream       <= request_stream;
            state_q          <= PORT_DECODE;
          end
        end

        PORT_DECODE: begin
          if (ring_reset_sync) begin
            state_q <= PORT_IDLE;
          end else if (access_write_q & ~error_address) begin
            for (int p = 0; p < PIPES; p++) begin
              pending_q[p] <= (cmd_opcode == OPCODE_ENABLE_ALL) | (int'(cmd_stream) % PIPES == p);
            end
            state_q <= PORT_COMMAND;
          end else begin
            acknowledge <= 1'b1;
            state_q     <= PORT_ACKNOWLEDGE;
          end
        end

        // A command already offered to a pipe is completed even when the
        // ring resets, because cmd_valid may not be withdrawn.
        PORT_COMMAND: begin
          if (ring_reset_sync) begin
            abandon_q <= 1'b1;
          end
          pending_q <= pending_q & ~cmd_ready;
          if ((pending_q & ~cmd_ready) == '0) begin
            if (abandon_q | ring_reset_sync) begin
              state_q <= PORT_IDLE;
            end else begin
              acknowledge <= 1'b1;
              state_q     <= PORT_ACKNOWLEDGE;
            end
          end
        end

        PORT_ACKNOWLEDGE: begin
          if (~request_sync | ring_reset_sync) begin
            acknowledge <= 1'b0;
            state_q     <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign cmd_valid = pending_q;

  // A write to an error counter is no command: in the decode cycle it clears
  // the counter that its address names, unless the ring resets, and is then
  // acknowledged like a read. The counter reads zero from the next edge.
  assign clear_write = (state_q == PORT_DECODE) & access_write_q & error_address & ~ring_reset_sync;

  assign clear_index = access_address_q[COUNTER_BITS-1:0];

  for (genvar i = 0; i < PIPES * 4; i++) begin : g_clear
    assign error_clear[i / 4][i % 4] = clear_write & (int'(clear_index) == i);
  end

  // ===========================================================================
  // Register snapshot
  // ===========================================================================

  // Error counters sit at 0x10 + 4p + k, so the low bits index the array.
  logic [PIPES*4-1:0][31:0] error_flat;
  logic [7:0]               error_index;

  assign error_flat    = error_count;
  assign error_index   = access_address_q - 8'h10;
  assign error_address = (access_address_q >= 8'h10) & (error_index < 8'(PIPES * 4));

  always_comb begin
    if (access_address_q == 8'h03) begin
      snapshot_data = {24'd0, credit_count};
    end else if (error_address) begin
      snapshot_data = error_flat[error_index[$clog2(PIPES * 4)-1:0]];
    end else begin
      snapshot_data = 32'd0;
    end
  end

  lira_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    response_data <= snapshot_data;
  end

endmodule

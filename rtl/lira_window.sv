// -----------------------------------------------------------------------------
// lira_window.sv  Window pipe update loop and bitmap banks
// -----------------------------------------------------------------------------

module lira_window #(
  parameter int PIPE  = 0,
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [120:0] ack_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_opcode,
  input  logic [8:0]   cmd_stream,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  output logic         state_read,
  output logic [7:0]   state_read_stream,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63:57 and 55:48 of the state word are not read
  input  logic [63:0]  state_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         state_write,
  output logic [7:0]   state_write_stream,
  output logic [63:0]  state_write_data,
  output logic [63:0]  state_write_mask,

  output logic         update_valid,
  output logic [7:0]   update_stream,
  output logic [23:0]  update_lwm,
  output logic [8:0]   update_advance,
  output logic         update_enable,
  output logic         update_reset,
  output logic         issue_hold,

  input  logic         op_disabled,
  output logic         init_done,
  output logic [31:0]  err_ack_stale,
  output logic [31:0]  err_ack_ahead,
  output logic [31:0]  err_ack_disabled,
  output logic [31:0]  err_op_disabled,
  input  logic [3:0]   err_clear
);

  // ---------------------------------------------------------------------------
  // Constants and helpers
  // ---------------------------------------------------------------------------

  localparam int         LOCAL_STREAMS = (512 - PIPE + PIPES - 1) / PIPES;
  localparam logic [7:0] LAST_LOCAL    = 8'(LOCAL_STREAMS - 1);

  localparam logic [1:0] KIND_ACK     = 2'd0;
  localparam logic [1:0] KIND_RESET   = 2'd1;
  localparam logic [1:0] KIND_ENABLE  = 2'd2;
  localparam logic [1:0] KIND_DISABLE = 2'd3;

  localparam logic [2:0] OPCODE_RESET      = 3'd1;
  localparam logic [2:0] OPCODE_ENABLE     = 3'd2;
  localparam logic [2:0] OPCODE_DISABLE    = 3'd3;
  localparam logic [2:0] OPCODE_ENABLE_ALL = 3'd4;

  localparam logic [63:0] MASK_LWM    = 64'h0000_ffff_ff00_0000;
  localparam logic [63:0] MASK_ENABLE = 64'h0100_0000_0000_0000;

  function automatic logic [7:0] local_stream(input logic [8:0] stream);
    return 8'(stream / 9'(PIPES));
  endfunction

  function automatic logic [8:0] global_stream(input logic [7:0] stream);
    return 9'(stream) * 9'(PIPES) + 9'(PIPE);
  endfunction

  // Bits below the bound, decoded in two levels of four bits
  function automatic logic [255:0] below(input logic [7:0] bound);
    logic [15:0]  high_less;
    logic [15:0]  high_equal;
    logic [15:0]  low_less;
    logic [255:0] bits;
    for (int h = 0; h < 16; h++) begin
      high_less[h]  = 4'(h) < bound[7:4];
      high_equal[h] = 4'(h) == bound[7:4];
      low_less[h]   = 4'(h) < bound[3:0];
    end
    for (int h = 0; h < 16; h++) begin
      for (int l = 0; l < 16; l++) begin
        bits[16 * h + l] = high_less[h] || (high_equal[h] && low_less[l]);
      end
    end
    return bits;
  endfunction

  // Circular bit range from start up to, not including, stop
  function automatic logic [255:0] circular_range(input logic [7:0] start,
                                                  input logic [7:0] stop,
                                                  input logic       full);
    logic [255:0] from_start;
    logic [255:0] to_stop;
    from_start = ~below(start);
    to_stop    = below(stop);
    if (full) begin
      return '1;
    end else if (stop >= start) begin
      return from_start & to_stop;
    end else begin
      return from_start | to_stop;
    end
  endfunction

  function automatic logic [255:0] place_select(input logic [63:0] select,
                                                input logic [7:0]  base);
    logic [255:0] bits;
    bits = {192'd0, select};
    for (int k = 0; k < 8; k++) begin
      if (base[k]) begin
        bits = (bits << (1 << k)) | (bits >> (256 - (1 << k)));
      end
    end
    return bits;
  endfunction

  function automatic logic [3:0] first_zero(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (!bits[j]) begin
        index = 4'(j);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Initialization sequencer
  // ---------------------------------------------------------------------------

  logic [7:0] init_count;
  logic       init_busy;

  // init_busy is init_done inverted in a flop of its own, which keeps the wide
  // init_done fanout off the state-port arbitration. It is also high during
  // the reset. Writing zero to address 0 then is harmless and keeps the reset
  // input off the stamp decision of the issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= 8'd0;
      init_done  <= 1'b0;
      init_busy  <= 1'b1;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'hff) begin
        init_done <= 1'b1;
        init_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream commands
  // ---------------------------------------------------------------------------

  logic       command_pending;
  logic       command_sweep;
  logic [1:0] command_kind;
  logic [7:0] command_stream;
  logic       command_take;
  logic       command_owned;
  logic       command_start;

  assign cmd_ready     = init_done && !command_pending;
  assign command_take  = cmd_valid && cmd_ready;
  assign command_owned = cmd_stream % 9'(PIPES) == 9'(PIPE);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
      command_sweep   <= 1'b0;
      command_kind    <= KIND_ENABLE;
      command_stream  <= 8'd0;
    end else if (command_take) begin
      command_stream <= local_stream(cmd_stream);
      command_sweep  <= 1'b0;
      case (cmd_opcode)
        OPCODE_RESET: begin
          command_pending <= command_owned;
          command_kind    <= KIND_RESET;
        end
        OPCODE_ENABLE: begin
          command_pending <= command_owned;
          command_kind    <= KIND_ENABLE;
        end
        OPCODE_DISABLE: begin
          command_pending <= command_owned;
          command_kind    <= KIND_DISABLE;
        end
        OPCODE_ENABLE_ALL: begin
          command_pending <= 1'b1;
          command_sweep   <= 1'b1;
          command_kind    <= KIND_ENABLE;
          command_stream  <= 8'd0;
        end
        default: begin
          command_pending <= 1'b0;
        end
      endcase
    end else if (command_start) begin
      if (command_sweep && command_stream != LAST_LOCAL) begin
        command_stream <= command_stream + 8'd1;
      end else begin
        command_pending <= 1'b0;
        command_sweep   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot start
  // ---------------------------------------------------------------------------

  logic       stage_a;
  logic       stage_d;
  logic       stage_x;
  logic       stage_y;
  logic [2:0] since_start;
  logic       last_command;
  logic       slot_room;
  logic       cpl_room;
  logic       prefer_ack;
  logic       ack_start;
  logic       slot_start;
  logic [1:0] cpl_count;

  // A slot may follow the previous one after three cycles or after five and
  // more. The fourth cycle is the bank write of the previous slot.
  assign cpl_room   = 2'(cpl_count) + 2'(stage_a || stage_d || stage_x || stage_y) < 2'd2;
  assign slot_room  = init_done && (since_start == 3'd2 || since_start == 3'd4) && cpl_room;
  assign prefer_ack = !command_pending || last_command;

  assign ack_ready     = slot_room && prefer_ack;
  assign ack_start     = ack_valid && ack_ready;
  assign command_start = slot_room && command_pending && !(prefer_ack && ack_valid);
  assign slot_start    = ack_start || command_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start  <= 3'd4;
      last_command <= 1'b0;
      stage_a      <= 1'b0;
      stage_d      <= 1'b0;
      stage_x      <= 1'b0;
      stage_y      <= 1'b0;
    end else begin
      if (slot_start) begin
        since_start  <= 3'd0;
        last_command <= command_start;
      end else if (since_start != 3'd4) begin
        since_start <= since_start + 3'd1;
      end
      stage_a <= slot_start;
      stage_d <= stage_a;
      stage_x <= stage_d;
      stage_y <= stage_x;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot register, held through stages A, D and X
  // ---------------------------------------------------------------------------

  logic [1:0]  slot_kind;
  logic [7:0]  slot_stream;
  logic [23:0] slot_cum;
  logic [23:0] slot_base;
  logic [63:0] slot_select;
  logic        slot_clk;

  lira_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_start || rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // A command slot ignores the acknowledgment fields, so they load as they are
  always_ff @(posedge slot_clk) begin
    slot_kind   <= ack_start ? KIND_ACK : command_kind;
    slot_stream <= ack_start ? local_stream(ack_data[120:112]) : command_stream;
    slot_cum    <= ack_data[111:88];
    slot_base   <= ack_data[87:64];
    slot_select <= ack_data[63:0];
  end

  // ---------------------------------------------------------------------------
  // Stage A, bank reads and writes
  // ---------------------------------------------------------------------------

  logic         w_valid;
  logic         w_holds;
  logic [7:0]   w_stream;
  logic [23:0]  w_lwm;
  logic         w_enable;
  logic [255:0] w_bitmap;
  logic         w_write_bitmap;
  logic         w_write_lwm;
  logic         w_write_enable;
  logic [8:0]   w_advance;
  logic         w_reset;

  logic         bitmap_write;
  logic [7:0]   bank_addr;
  logic [255:0] bank_rdata;

  assign bitmap_write = w_valid && w_write_bitmap;
  assign bank_addr    = init_busy ? init_count : (bitmap_write ? w_stream : slot_stream);

  for (genvar q = 0; q < 4; q++) begin : g_bitmap
    lira_sram_1rw u_bitmap (
      .clk   (clk),
      .ce    (init_busy || stage_a || bitmap_write),
      .we    (init_busy || bitmap_write),
      .addr  (bank_addr),
      .wdata (init_busy ? 64'd0 : w_bitmap[64 * q +: 64]),
      .rdata (bank_rdata[64 * q +: 64])
    );
  end

  assign state_read         = stage_a;
  assign state_read_stream  = slot_stream;
  assign state_write        = init_busy || w_valid;
  assign state_write_stream = init_busy ? init_count : w_stream;
  assign state_write_data   = init_busy ? 64'd0 : {7'd0, w_enable, 8'd0, w_lwm, 24'd0};
  assign state_write_mask   = init_busy ? '1
                            : ((w_write_lwm ? MASK_LWM : 64'd0) | (w_write_enable ? MASK_ENABLE : 64'd0));

  // ---------------------------------------------------------------------------
  // Stage D, data, forwarding and distances
  // ---------------------------------------------------------------------------

  logic         forward;
  logic [255:0] bitmap_d;
  logic [23:0]  lwm_d;
  logic [23:0]  next_d;
  logic         enable_d;
  logic [23:0]  cum_distance;
  logic [23:0]  base_distance;

  // The write buffer always holds the newest words of its stream, because
  // only slots that change a stream load it.
  assign forward  = w_holds && w_stream == slot_stream;
  assign bitmap_d = forward ? w_bitmap : bank_rdata;
  assign lwm_d    = forward ? w_lwm : state_read_data[47:24];
  assign enable_d = forward ? w_enable : state_read_data[56];
  assign next_d   = state_read_data[23:0];

  assign cum_distance  = slot_cum - lwm_d;
  assign base_distance = slot_base - lwm_d;

  logic [255:0] x_bitmap;
  logic [255:0] x_select;
  logic [23:0]  x_lwm;
  logic [23:0]  x_next;
  logic         x_enable;
  logic [8:0]   x_outstanding;
  logic         x_cum_behind;
  logic         x_cum_far;
  logic [8:0]   x_cum_length;
  logic [7:0]   x_base_offset;
  logic         x_base_near;
  logic         x_base_wrap;
  logic         x_base_edge;
  logic         x_base_far;
  logic         x_clk;

  lira_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (stage_d || rst),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  // The base class decides which selective bits can fall into the window:
  // near (base within 256 above the LWM), wrap (base within 256 below),
  // edge (base just under the behind limit) and far (every bit ahead).
  always_ff @(posedge x_clk) begin
    x_bitmap      <= bitmap_d;
    x_select      <= place_select(slot_select, slot_base[7:0]);
    x_lwm         <= lwm_d;
    x_next        <= next_d;
    x_enable      <= enable_d;
    x_outstanding <= next_d[8:0] - lwm_d[8:0];
    x_cum_behind  <= cum_distance[23];
    x_cum_far     <= !cum_distance[23] && cum_distance[22:9] != 14'd0;
    x_cum_length  <= cum_distance[8:0];
    x_base_offset <= base_distance[7:0];
    x_base_near   <= base_distance[23:8] == 16'h0000;
    x_base_wrap   <= base_distance[23:8] == 16'hffff;
    x_base_edge   <= base_distance[23:8] == 16'h7fff;
    x_base_far    <= !base_distance[23] && base_distance[23:8] != 16'h0000
                  && base_distance[23:8] != 16'h7fff;
  end

  // ---------------------------------------------------------------------------
  // Stage X, merge and first search level
  // ---------------------------------------------------------------------------

  logic [7:0]   start;
  logic [255:0] window_mask;
  logic [255:0] low_mask;
  logic [255:0] select_mask;
  logic [255:0] cum_mask;
  logic [255:0] merged;
  logic [255:0] upper;
  logic         cum_ahead;
  logic [10:0]  threshold;
  logic [63:0]  threshold_mask;
  logic [63:0]  ahead_bits;
  logic         select_ahead;

  assign start       = x_lwm[7:0];
  assign window_mask = circular_range(start, x_next[7:0], x_outstanding[8]);
  assign low_mask    = circular_range(start, slot_base[7:0], 1'b0);
  assign cum_mask    = x_cum_behind ? 256'd0 : circular_range(start, slot_cum[7:0], x_cum_length[8]);

  always_comb begin
    if (x_base_near) begin
      select_mask = window_mask & ~low_mask;
    end else if (x_base_wrap) begin
      select_mask = window_mask & low_mask;
    end else begin
      select_mask = 256'd0;
    end
  end

  always_comb begin
    case (slot_kind)
      KIND_ACK:   merged = x_bitmap | (x_select & select_mask) | cum_mask;
      KIND_RESET: merged = 256'd0;
      default:    merged = x_bitmap;
    endcase
  end

  assign upper = merged | below(start);

  // Selective bit i is ahead when i reaches the threshold. The edge class
  // flips the test, because there the bits below the threshold are ahead and
  // the rest are behind.
  assign cum_ahead = x_cum_far || (!x_cum_behind && x_cum_length > x_outstanding);
  assign threshold = (x_base_near ? 11'd0 : 11'd256)
                   + (x_base_edge ? 11'd0 : 11'(x_outstanding))
                   - 11'(x_base_offset);

  // Thermometer decode of the threshold, all ones below zero and all zeros
  // above 63
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      threshold_mask[i] = threshold[10] || (threshold[9:6] == 4'd0 && threshold[5:0] <= 6'(i));
    end
    if (x_base_far) begin
      ahead_bits = slot_select;
    end else if (x_base_edge) begin
      ahead_bits = slot_select & ~threshold_mask;
    end else if (x_base_near || x_base_wrap) begin
      ahead_bits = slot_select & threshold_mask;
    end else begin
      ahead_bits = 64'd0;
    end
  end

  assign select_ahead = |ahead_bits;

  logic [255:0] y_merged;
  logic [15:0]  y_full_upper;
  logic [15:0]  y_full_all;
  logic [3:0]   y_zero_upper [16];
  logic [3:0]   y_zero_all   [16];
  logic [1:0]   y_kind;
  logic [7:0]   y_stream;
  logic [23:0]  y_lwm;
  logic [15:0]  y_lwm_high_next;
  logic [23:0]  y_next;
  logic         y_enable;
  logic         y_disabled;
  logic         y_ahead;
  logic         y_stale;
  logic         y_clk;

  lira_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (stage_x || rst),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_merged <= merged;
    for (int g = 0; g < 16; g++) begin
      y_full_upper[g] <= &upper[16 * g +: 16];
      y_full_all[g]   <= &merged[16 * g +: 16];
      y_zero_upper[g] <= first_zero(upper[16 * g +: 16]);
      y_zero_all[g]   <= first_zero(merged[16 * g +: 16]);
    end
    y_kind          <= slot_kind;
    y_stream        <= slot_stream;
    y_lwm           <= x_lwm;
    y_lwm_high_next <= x_lwm[23:8] + 16'd1;
    y_next          <= x_next;
    case (slot_kind)
      KIND_ENABLE:  y_enable <= 1'b1;
      KIND_DISABLE: y_enable <= 1'b0;
      default:      y_enable <= x_enable;
    endcase
    y_disabled <= !x_enable;
    y_ahead    <= cum_ahead || select_ahead;
    y_stale    <= x_cum_behind;
  end

  // ---------------------------------------------------------------------------
  // Stage Y, search end, LWM advance and clear
  // ---------------------------------------------------------------------------

  logic         upper_open;
  logic         any_open;
  logic [3:0]   upper_group;
  logic [3:0]   any_group;
  logic [7:0]   gap;
  logic         wrapped;
  logic         run_full;
  logic [23:0]  retire_lwm;
  logic [255:0] retired;
  logic [8:0]   advance;
  logic         accepted;
  logic         advanced;

  always_comb begin
    upper_group = 4'd0;
    any_group   = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (!y_full_upper[g]) begin
        upper_group = 4'(g);
      end
      if (!y_full_all[g]) begin
        any_group = 4'(g);
      end
    end
  end

  // Without a clear bit at or above the start the run wraps to the bottom, and
  // without any clear bit the whole window of 256 retires.
  assign upper_open = !(&y_full_upper);
  assign any_open   = !(&y_full_all);
  assign wrapped    = !upper_open;
  assign run_full   = !upper_open && !any_open;

  always_comb begin
    if (upper_open) begin
      gap = {upper_group, y_zero_upper[upper_group]};
    end else if (any_open) begin
      gap = {any_group, y_zero_all[any_group]};
    end else begin
      gap = y_lwm[7:0];
    end
  end

  assign retire_lwm = {wrapped ? y_lwm_high_next : y_lwm[23:8], gap};
  assign retired    = circular_range(y_lwm[7:0], gap, run_full);
  assign advance    = run_full ? 9'd256 : {1'b0, gap - y_lwm[7:0]};
  assign accepted   = y_kind != KIND_ACK || (!y_disabled && !y_ahead);
  assign advanced   = advance != 9'd0;

  // ---------------------------------------------------------------------------
  // Write buffer, driven to the banks in the cycle after Y
  // ---------------------------------------------------------------------------

  logic w_clk;

  lira_clock_gate u_w_gate (
    .clk         (clk),
    .enable      ((stage_y && accepted) || rst),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid        <= 1'b0;
      w_holds        <= 1'b0;
      w_write_bitmap <= 1'b0;
      w_write_lwm    <= 1'b0;
      w_write_enable <= 1'b0;
      w_reset        <= 1'b0;
    end else begin
      w_valid <= stage_y && accepted;
      if (stage_y && accepted) begin
        w_holds        <= 1'b1;
        w_write_bitmap <= y_kind == KIND_ACK || y_kind == KIND_RESET;
        w_write_lwm    <= y_kind == KIND_ACK || y_kind == KIND_RESET;
        w_write_enable <= y_kind == KIND_ENABLE || y_kind == KIND_DISABLE;
        w_reset        <= y_kind == KIND_RESET;
      end
    end
  end

  always_ff @(posedge w_clk) begin
    w_stream <= y_stream;
    w_enable <= y_enable;
    case (y_kind)
      KIND_ACK: begin
        w_bitmap  <= y_merged & ~retired;
        w_lwm     <= retire_lwm;
        w_advance <= advance;
      end
      KIND_RESET: begin
        w_bitmap  <= 256'd0;
        w_lwm     <= y_next;
        w_advance <= 9'd0;
      end
      default: begin
        w_bitmap  <= y_merged;
        w_lwm     <= y_lwm;
        w_advance <= 9'd0;
      end
    endcase
  end

  assign update_valid   = w_valid;
  assign update_stream  = w_stream;
  assign update_lwm     = w_lwm;
  assign update_advance = w_advance;
  assign update_enable  = w_enable;
  assign update_reset   = w_reset;

  // The issue is held from stage A of a reset slot until its bank write,
  // five cycles. The hold is a flop of its own, because slot_kind drives the
  // 256-bit merge and is slow to reach the issue.
  logic       reset_start;
  logic [3:0] reset_stages;

  assign reset_start = command_start && command_kind == KIND_RESET;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_stages <= 4'd0;
      issue_hold   <= 1'b0;
    end else begin
      reset_stages <= {reset_stages[2:0], reset_start};
      issue_hold   <= reset_start || |reset_stages;
    end
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  logic        cpl_push;
  logic        cpl_pop;
  logic [63:0] cpl_word;
  logic [63:0] cpl_entry [2];

  assign cpl_push = stage_y && ((y_kind == KIND_ACK && accepted && advanced) || y_kind == KIND_RESET);
  assign cpl_word = {(y_kind == KIND_RESET) ? 2'd1 : 2'd0, global_stream(y_stream), 5'd0,
                     y_lwm, (y_kind == KIND_RESET) ? y_next : retire_lwm};
  assign cpl_pop  = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_count <= 2'd0;
    end else begin
      cpl_count <= cpl_count + 2'(cpl_push) - 2'(cpl_pop);
    end
  end

  // Two-entry queue, head in entry 0
  always_ff @(posedge clk) begin
    if (cpl_pop) begin
      cpl_entry[0] <= cpl_entry[1];
    end
    if (cpl_push) begin
      if (cpl_count == 2'd0 || (cpl_count == 2'd1 && cpl_pop)) begin
        cpl_entry[0] <= cpl_word;
      end else begin
        cpl_entry[1] <= cpl_word;
      end
    end
  end

  assign cpl_valid = cpl_count != 2'd0;
  assign cpl_data  = cpl_entry[0];

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  // The operation count is taken a cycle late, off the stamp decision
  logic op_disabled_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_disabled_late <= 1'b0;
    end else begin
      op_disabled_late <= op_disabled;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_ack_stale    <= 32'd0;
      err_ack_ahead    <= 32'd0;
      err_ack_disabled <= 32'd0;
      err_op_disabled  <= 32'd0;
    end else begin
      if (stage_y && y_kind == KIND_ACK) begin
        if (y_disabled) begin
          err_ack_disabled <= err_ack_disabled + 32'd1;
        end else if (y_ahead) begin
          err_ack_ahead <= err_ack_ahead + 32'd1;
        end else if (y_stale) begin
          err_ack_stale <= err_ack_stale + 32'd1;
        end
      end
      if (op_disabled_late) begin
        err_op_disabled <= err_op_disabled + 32'd1;
      end
      // A clear by register write wins over an event in the same cycle
      if (err_clear[0]) err_ack_stale    <= 32'd0;
      if (err_clear[1]) err_ack_ahead    <= 32'd0;
      if (err_clear[2]) err_ack_disabled <= 32'd0;
      if (err_clear[3]) err_op_disabled  <= 32'd0;
    end
  end

endmodule

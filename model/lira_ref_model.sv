// -----------------------------------------------------------------------------
// lira_ref_model.sv  Transaction-level reference model and scoreboard
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package lira_ref_model;

  // ===========================================================================
  // Sizes and codes
  // ===========================================================================
  localparam int STREAMS     = 512;
  localparam int PIPES       = 2;
  localparam int WINDOW      = 256;
  localparam int HALF_SPACE  = 1 << 23;

  localparam int KIND_RETIRE = 0;
  localparam int KIND_ABORT  = 1;

  localparam int ACK_STALE    = 0;
  localparam int ACK_AHEAD    = 1;
  localparam int ACK_DISABLED = 2;
  localparam int OP_DISABLED  = 3;
  localparam int NO_COUNT     = -1;

  localparam int RESPONSE_WRITE = 9;
  localparam int RESPONSE_READ  = 10;
  localparam int RESPONSE_ERROR = 14;

  localparam bit [7:0] ADDRESS_STATUS      = 8'h00;
  localparam bit [7:0] ADDRESS_STREAM_CMD  = 8'h01;
  localparam bit [7:0] ADDRESS_RING_ERRORS = 8'h02;
  localparam bit [7:0] ADDRESS_CPL_CREDITS = 8'h03;
  localparam bit [7:0] ADDRESS_ERROR_FIRST = 8'h10;

  localparam int OPCODE_RESET      = 1;
  localparam int OPCODE_ENABLE     = 2;
  localparam int OPCODE_DISABLE    = 3;
  localparam int OPCODE_ENABLE_ALL = 4;

  // ===========================================================================
  // Records
  // ===========================================================================
  typedef struct {
    bit [63:0] descriptor;
    bit        fence;
    bit [23:0] lwm_floor;
    bit        maybe_discard;
    bit        maybe_drop;
    int        clear_epoch;
    bit        during_clear;
  } op_record;

  typedef struct {
    bit [8:0]  stream;
    bit [23:0] cumulative;
    bit [23:0] base;
    bit [63:0] selective;
    bit [23:0] next_at_send;
    int        clear_epoch;
    bit        during_clear;
  } ack_record;

  typedef struct {
    int         counter;
    bit         advanced;
    bit [23:0]  lwm;
    bit [255:0] bitmap;
  } ack_result;

  typedef struct {
    bit [8:0]  stream;
    bit [23:0] lwm;
  } offset_check;

  // ===========================================================================
  // Serial arithmetic
  // ===========================================================================
  function automatic int distance(bit [23:0] x, bit [23:0] from);
    bit [23:0] difference;
    difference = x - from;
    return int'(difference);
  endfunction

  function automatic bit is_behind(bit [23:0] x, bit [23:0] from);
    return distance(x, from) >= HALF_SPACE;
  endfunction

  // ===========================================================================
  // Acknowledgment rules, free of model state
  // ===========================================================================
  function automatic ack_result apply_ack(bit enabled, bit [23:0] lwm, bit [255:0] bitmap,
                                          bit [23:0] next_sequence, ack_record ack);
    ack_result result;
    int        outstanding;
    int        cumulative_distance;
    bit        ahead;
    int        run;

    result.counter  = NO_COUNT;
    result.advanced = 0;
    result.lwm      = lwm;
    result.bitmap   = bitmap;

    if (!enabled) begin
      result.counter = ACK_DISABLED;
      return result;
    end

    // Ahead check over the cumulative and selective parts
    outstanding         = distance(next_sequence, lwm);
    cumulative_distance = distance(ack.cumulative, lwm);
    ahead = (cumulative_distance < HALF_SPACE) && (cumulative_distance > outstanding);
    for (int i = 0; i < 64; i++) begin
      int bit_distance;
      if (!ack.selective[i]) continue;
      bit_distance = distance(ack.base + 24'(i), lwm);
      if (bit_distance < HALF_SPACE && bit_distance >= outstanding) ahead = 1;
    end
    if (ahead) begin
      result.counter = ACK_AHEAD;
      return result;
    end

    // Merge
    if (cumulative_distance >= HALF_SPACE) begin
      result.counter = ACK_STALE;
    end else begin
      for (int d = 0; d < cumulative_distance; d++) begin
        bit [23:0] sequence_number;
        sequence_number = lwm + 24'(d);
        result.bitmap[sequence_number[7:0]] = 1'b1;
      end
    end
    for (int i = 0; i < 64; i++) begin
      bit [23:0] sequence_number;
      if (!ack.selective[i]) continue;
      sequence_number = ack.base + 24'(i);
      if (distance(sequence_number, lwm) < outstanding) result.bitmap[sequence_number[7:0]] = 1'b1;
    end

    // First-zero search and retire
    run = 0;
    while (run < outstanding) begin
      bit [23:0] sequence_number;
      sequence_number = lwm + 24'(run);
      if (!result.bitmap[sequence_number[7:0]]) break;
      result.bitmap[sequence_number[7:0]] = 1'b0;
      run++;
    end
    result.lwm      = lwm + 24'(run);
    result.advanced = (run > 0);
    return result;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  class reference_model;

    // Stream state
    bit         enabled        [STREAMS];
    int         floating_reset [STREAMS];
    bit         floating_enable[STREAMS];
    bit         floating_target[STREAMS];
    bit [23:0]  lwm            [STREAMS];
    bit [23:0]  next_seen      [STREAMS];
    bit [255:0] bitmap         [STREAMS];
    bit         fence_seen     [STREAMS];
    bit [23:0]  release_point  [STREAMS];
    bit         lwm_history    [STREAMS][bit [23:0]];

    op_record   pending_ops [STREAMS][$];
    ack_record  pending_acks[STREAMS][$];
    offset_check offset_checks[$];

    // Error counters as ranges, because some events may fall either side of a command
    longint     count_low [PIPES][4];
    longint     count_high[PIPES][4];

    // Counter clears by register write
    int         clear_epoch;
    bit         clear_open;
    int         clear_pipe;
    int         clear_counter;
    longint     clear_saved_high;
    longint     clear_start_high;
    int         cleared_epoch[PIPES][4];
    int         unsettled_disabled[PIPES];

    // Completion credits
    int         credits;

    // Totals
    int         errors;
    longint     ops_stamped;
    longint     ops_accepted;
    longint     acks_sent;
    longint     retires;
    longint     aborts;
    int         verbose;

    function new();
      errors      = 0;
      verbose     = 0;
      clear_epoch = 0;
      clear_open  = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL model %0t: %s", $time, text);
    endfunction

    function int pipe_of(bit [8:0] stream);
      return int'(stream) % PIPES;
    endfunction

    // -------------------------------------------------------------------------
    // Core reset: every stream disabled at sequence 0
    // -------------------------------------------------------------------------
    function void core_reset();
      check_offsets();
      for (int s = 0; s < STREAMS; s++) begin
        enabled[s]         = 0;
        floating_reset[s]  = 0;
        floating_enable[s] = 0;
        floating_target[s] = 0;
        lwm[s]             = 0;
        next_seen[s]       = 0;
        bitmap[s]          = '0;
        fence_seen[s]      = 0;
        release_point[s]   = 0;
        lwm_history[s].delete();
        lwm_history[s][24'd0] = 1;
        pending_ops[s].delete();
        pending_acks[s].delete();
      end
      offset_checks.delete();
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 4; k++) begin
          count_low[p][k]     = 0;
          count_high[p][k]    = 0;
          cleared_epoch[p][k] = 0;
        end
        unsettled_disabled[p] = 0;
      end
      credits      = 0;
      ops_stamped  = 0;
      ops_accepted = 0;
      acks_sent    = 0;
      retires      = 0;
      aborts       = 0;
    endfunction

    function void count(int pipe, int counter, bit sure);
      if (counter == NO_COUNT) return;
      count_high[pipe][counter]++;
      if (sure) count_low[pipe][counter]++;
    endfunction

    // An event accepted before a clear of its counter was answered may have
    // been counted before the clear or after it.
    function bit after_clear(int pipe, int counter, int epoch, bit during);
      if (counter == NO_COUNT) return 1;
      if (epoch < cleared_epoch[pipe][counter]) return 0;
      return !(epoch == cleared_epoch[pipe][counter] && during);
    endfunction

    function void count_ack(int pipe, int counter, bit sure, ack_record ack);
      count(pipe, counter, sure && after_clear(pipe, counter, ack.clear_epoch, ack.during_clear));
    endfunction

    // -------------------------------------------------------------------------
    // Operation accepted on op_in
    // -------------------------------------------------------------------------
    function void op_accepted(bit [64:0] data);
      op_record record;
      bit [8:0] stream;
      stream               = data[8:0];
      record.descriptor    = data[63:0];
      record.fence         = data[64];
      record.lwm_floor     = lwm[stream];
      record.maybe_discard = floating_enable[stream];
      record.maybe_drop    = floating_reset[stream] > 0;
      record.clear_epoch   = clear_epoch;
      record.during_clear  = clear_open;
      ops_accepted++;
      if (!enabled[stream] && !floating_enable[stream]) begin
        count(pipe_of(stream), OP_DISABLED, after_clear(pipe_of(stream), OP_DISABLED, clear_epoch, clear_open));
        unsettled_disabled[pipe_of(stream)]++;
        return;
      end
      if (record.maybe_discard) count_high[pipe_of(stream)][OP_DISABLED]++;
      pending_ops[stream].push_back(record);
    endfunction

    // -------------------------------------------------------------------------
    // Stamped operation seen on op_out
    // -------------------------------------------------------------------------
    function void op_seen(bit [95:0] data);
      bit [8:0]  stream;
      bit [23:0] sequence_number;
      bit [7:0]  offset;
      bit [23:0] seen_lwm;
      int        skipped_drops;
      int        gap;
      bit        found;
      op_record  record;

      stream          = data[8:0];
      sequence_number = data[87:64];
      offset          = data[95:88];
      seen_lwm        = sequence_number - 24'(offset);

      // Operations of the stream ahead of this one must have been discarded or dropped
      found         = 0;
      skipped_drops = 0;
      while (pending_ops[stream].size() > 0) begin
        record = pending_ops[stream].pop_front();
        if (record.descriptor == data[63:0]) begin
          found = 1;
          break;
        end
        if (!record.maybe_discard && !record.maybe_drop) begin
          fail($sformatf("stream %0d operation %h missing from op_out before %h", stream, record.descriptor, data[63:0]));
        end else if (record.maybe_drop) begin
          skipped_drops++;
        end else if (after_clear(pipe_of(stream), OP_DISABLED, record.clear_epoch, record.during_clear)) begin
          count_low[pipe_of(stream)][OP_DISABLED]++;
        end
      end
      if (!found) begin
        fail($sformatf("stream %0d unexpected operation on op_out, data %h", stream, data));
        return;
      end
      if (record.maybe_discard) count_high[pipe_of(stream)][OP_DISABLED]--;
      ops_stamped++;

      // Sequence, allowing a gap only for stamped operations that a stream reset dropped
      gap = distance(sequence_number, next_seen[stream]);
      if (gap < 0 || gap > skipped_drops) begin
        fail($sformatf("stream %0d descriptor %h sequence %0d, expected %0d (up to %0d dropped before it)",
                       stream, data[63:0], sequence_number, next_seen[stream], skipped_drops));
      end
      next_seen[stream] = sequence_number + 24'd1;

      // Window offset against the fence and the LWM at acceptance
      if (record.fence) begin
        fence_seen[stream]    = 1;
        release_point[stream] = sequence_number;
      end
      if (fence_seen[stream] && !is_behind(release_point[stream], sequence_number)) begin
        if (is_behind(seen_lwm, release_point[stream])) begin
          fail($sformatf("stream %0d sequence %0d left with offset %0d before its release point %0d",
                         stream, sequence_number, offset, release_point[stream]));
        end
      end
      if (is_behind(seen_lwm, record.lwm_floor)) begin
        fail($sformatf("stream %0d sequence %0d offset %0d gives LWM %0d below %0d seen at acceptance",
                       stream, sequence_number, offset, seen_lwm, record.lwm_floor));
      end
      if (!lwm_history[stream].exists(seen_lwm)) begin
        offset_check check;
        check.stream = stream;
        check.lwm    = seen_lwm;
        offset_checks.push_back(check);
      end
      if (verbose > 1) $display("model %0t: op stream %0d seq %0d offset %0d", $time, stream, sequence_number, offset);
    endfunction

    // Every offset must name an LWM that the stream really had
    function void check_offsets();
      foreach (offset_checks[i]) begin
        if (!lwm_history[offset_checks[i].stream].exists(offset_checks[i].lwm)) begin
          fail($sformatf("stream %0d op_out offset names LWM %0d, which the stream never had",
                         offset_checks[i].stream, offset_checks[i].lwm));
        end
      end
      offset_checks.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Acknowledgment accepted on ack_in
    // -------------------------------------------------------------------------
    function void ack_accepted(bit [120:0] data);
      ack_record record;
      int        unseen;
      record.stream       = data[120:112];
      record.cumulative   = data[111:88];
      record.base         = data[87:64];
      record.selective    = data[63:0];
      record.next_at_send = next_seen[record.stream];
      record.clear_epoch  = clear_epoch;
      record.during_clear = clear_open;
      acks_sent++;

      // The DUT's next sequence is only known when no operation of the stream is in flight
      unseen = pending_ops[record.stream].size();
      if (unseen > 0 && floating_reset[record.stream] == 0) begin
        if (references_beyond(record, lwm[record.stream], record.next_at_send)) begin
          fail($sformatf("stimulus: acknowledgment on stream %0d names an unseen sequence while %0d operations are in flight",
                         record.stream, unseen));
        end
      end
      pending_acks[record.stream].push_back(record);
    endfunction

    function bit references_beyond(ack_record ack, bit [23:0] low, bit [23:0] next_sequence);
      int outstanding;
      int cumulative_distance;
      outstanding         = distance(next_sequence, low);
      cumulative_distance = distance(ack.cumulative, low);
      if (cumulative_distance < HALF_SPACE && cumulative_distance > outstanding) return 1;
      for (int i = 0; i < 64; i++) begin
        int bit_distance;
        if (!ack.selective[i]) continue;
        bit_distance = distance(ack.base + 24'(i), low);
        if (bit_distance < HALF_SPACE && bit_distance >= outstanding) return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Stream commands
    // -------------------------------------------------------------------------
    function void command_issued(int opcode, bit [8:0] stream);
      case (opcode)
        OPCODE_RESET: begin
          floating_reset[stream]++;
          foreach (pending_ops[stream][i]) pending_ops[stream][i].maybe_drop = 1;
        end
        OPCODE_ENABLE, OPCODE_DISABLE: begin
          start_enable_change(stream, opcode == OPCODE_ENABLE);
        end
        OPCODE_ENABLE_ALL: begin
          for (int s = 0; s < STREAMS; s++) start_enable_change(9'(s), 1);
        end
        default: ;
      endcase
    endfunction

    function void start_enable_change(bit [8:0] stream, bit target);
      // A command that leaves a settled bit as it is cannot discard anything
      if (!floating_enable[stream] && enabled[stream] == target) return;
      if (floating_enable[stream]) resolve_enable(stream);
      floating_enable[stream] = 1;
      floating_target[stream] = target;
      foreach (pending_ops[stream][i]) begin
        if (!pending_ops[stream][i].maybe_discard) begin
          pending_ops[stream][i].maybe_discard = 1;
          count_high[pipe_of(stream)][OP_DISABLED]++;
        end
      end
    endfunction

    // An enable change has no completion to mark its place, so it is fixed at a
    // quiet point: acknowledgments before it either did nothing or come after it.
    function void resolve_enable(bit [8:0] stream);
      int        split;
      ack_result prior;
      ack_result later;
      bit        state_enabled;
      bit [23:0] state_lwm;
      bit [255:0] state_bitmap;

      if (floating_target[stream] == enabled[stream]) begin
        floating_enable[stream] = 0;
        return;
      end

      state_enabled = enabled[stream];
      state_lwm     = lwm[stream];
      state_bitmap  = bitmap[stream];
      split = pending_acks[stream].size();
      foreach (pending_acks[stream][i]) begin
        prior = apply_ack(state_enabled, state_lwm, state_bitmap, pending_acks[stream][i].next_at_send, pending_acks[stream][i]);
        if (prior.advanced) begin
          split = i;
          break;
        end
        if (prior.bitmap != state_bitmap) begin
          fail($sformatf("stimulus: acknowledgment on stream %0d sets bits across an enable change", stream));
        end
        later = apply_ack(floating_target[stream], state_lwm, state_bitmap, pending_acks[stream][i].next_at_send, pending_acks[stream][i]);
        count_either(pipe_of(stream), prior.counter, later.counter, pending_acks[stream][i]);
      end
      for (int i = 0; i < split; i++) void'(pending_acks[stream].pop_front());
      enabled[stream]         = floating_target[stream];
      floating_enable[stream] = 0;
    endfunction

    function void count_either(int pipe, int first_counter, int second_counter, ack_record ack);
      if (first_counter == second_counter) begin
        count_ack(pipe, first_counter, 1, ack);
      end else begin
        count(pipe, first_counter, 0);
        count(pipe, second_counter, 0);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Completion seen on cpl_data
    // -------------------------------------------------------------------------
    function void completion_seen(bit [63:0] data);
      bit [1:0]  kind;
      bit [8:0]  stream;
      bit [23:0] first;
      bit [23:0] last;
      kind   = data[63:62];
      stream = data[61:53];
      first  = data[47:24];
      last   = data[23:0];

      if (data[52:48] != 0) fail($sformatf("completion %h has nonzero bits 52:48", data));
      if (verbose > 1) $display("model %0t: completion kind %0d stream %0d %0d..%0d", $time, kind, stream, first, last);

      if (kind == KIND_ABORT) begin
        abort_seen(stream, first, last);
      end else if (kind == KIND_RETIRE) begin
        retire_seen(stream, first, last);
      end else begin
        fail($sformatf("completion %h has kind %0d", data, kind));
      end
    endfunction

    function void retire_seen(bit [8:0] stream, bit [23:0] first, bit [23:0] last);
      ack_result result;
      ack_record ack;
      while (pending_acks[stream].size() > 0) begin
        ack    = pending_acks[stream].pop_front();
        result = apply_ack(enabled[stream], lwm[stream], bitmap[stream], ack.next_at_send, ack);
        count_ack(pipe_of(stream), result.counter, 1, ack);
        if (result.advanced) begin
          if (first != lwm[stream] || last != result.lwm) begin
            fail($sformatf("stream %0d RETIRE %0d..%0d, expected %0d..%0d", stream, first, last, lwm[stream], result.lwm));
          end
          lwm[stream]    = result.lwm;
          bitmap[stream] = result.bitmap;
          lwm_history[stream][result.lwm] = 1;
          retires++;
          return;
        end
        bitmap[stream] = result.bitmap;
      end
      fail($sformatf("stream %0d unexpected RETIRE %0d..%0d with LWM %0d", stream, first, last, lwm[stream]));
    endfunction

    function void abort_seen(bit [8:0] stream, bit [23:0] first, bit [23:0] last);
      int         split;
      ack_result  prior;
      ack_result  later;
      bit [255:0] state_bitmap;
      bit [23:0]  state_lwm;

      if (floating_reset[stream] == 0) begin
        fail($sformatf("stream %0d unexpected ABORT %0d..%0d", stream, first, last));
        return;
      end
      if (first != lwm[stream]) begin
        fail($sformatf("stream %0d ABORT first %0d, expected LWM %0d", stream, first, lwm[stream]));
      end
      if (distance(last, lwm[stream]) > WINDOW) begin
        fail($sformatf("stream %0d ABORT end %0d more than a window above LWM %0d", stream, last, lwm[stream]));
      end

      // Acknowledgments still pending did nothing before the reset or come after it
      state_lwm    = lwm[stream];
      state_bitmap = bitmap[stream];
      split = pending_acks[stream].size();
      foreach (pending_acks[stream][i]) begin
        prior = apply_ack(enabled[stream], state_lwm, state_bitmap, pending_acks[stream][i].next_at_send, pending_acks[stream][i]);
        if (prior.advanced) begin
          split = i;
          break;
        end
        state_bitmap = prior.bitmap;
        later = apply_ack(enabled[stream], last, '0, last, pending_acks[stream][i]);
        count_either(pipe_of(stream), prior.counter, later.counter, pending_acks[stream][i]);
      end
      for (int i = 0; i < split; i++) void'(pending_acks[stream].pop_front());

      lwm[stream]            = last;
      bitmap[stream]         = '0;
      floating_reset[stream]--;
      lwm_history[stream][last] = 1;
      foreach (pending_acks[stream][i]) begin
        if (is_behind(pending_acks[stream][i].next_at_send, last)) pending_acks[stream][i].next_at_send = last;
      end
      aborts++;
    endfunction

    // -------------------------------------------------------------------------
    // Quiet point: every acknowledgment sent has been processed and its
    // completion has left. Floating enable changes are fixed here.
    // -------------------------------------------------------------------------
    function void sync();
      ack_result result;
      ack_record ack;
      for (int s = 0; s < STREAMS; s++) begin
        if (floating_reset[s] > 0) fail($sformatf("stream %0d reset gave no ABORT", s));
        if (floating_enable[s]) resolve_enable(9'(s));
        while (pending_acks[s].size() > 0) begin
          ack    = pending_acks[s].pop_front();
          result = apply_ack(enabled[s], lwm[s], bitmap[s], ack.next_at_send, ack);
          count_ack(pipe_of(9'(s)), result.counter, 1, ack);
          if (result.advanced) begin
            fail($sformatf("stream %0d missing RETIRE %0d..%0d", s, lwm[s], result.lwm));
            lwm[s] = result.lwm;
            lwm_history[s][result.lwm] = 1;
          end
          bitmap[s] = result.bitmap;
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        bit idle;
        idle = 1;
        for (int s = p; s < STREAMS; s += PIPES) if (pending_ops[s].size() > 0) idle = 0;
        if (idle) unsettled_disabled[p] = 0;
      end
      check_offsets();
    endfunction

    // Operations still owed at the end of a test
    function void check_drained();
      for (int s = 0; s < STREAMS; s++) begin
        foreach (pending_ops[s][i]) begin
          if (!pending_ops[s][i].maybe_discard && !pending_ops[s][i].maybe_drop) begin
            fail($sformatf("stream %0d operation %h never left op_out", s, pending_ops[s][i].descriptor));
          end
        end
      end
    endfunction

    function int unseen_ops(bit [8:0] stream);
      return pending_ops[stream].size();
    endfunction

    // -------------------------------------------------------------------------
    // Error counters read over the ring
    // -------------------------------------------------------------------------
    function void counter_read(int pipe, int counter, bit [31:0] value);
      longint low;
      longint high;

      // Events still in flight may not have been counted yet
      low  = count_low[pipe][counter];
      high = count_high[pipe][counter];
      if (counter == OP_DISABLED) begin
        low -= unsettled_disabled[pipe];
        if (low < 0) low = 0;
      end else begin
        for (int s = pipe; s < STREAMS; s += PIPES) high += pending_acks[s].size();
      end

      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("ERR_%0d_%0d read %0d, expected %0d..%0d", pipe, counter, value, low, high));
      end else if (verbose > 0) begin
        $display("model %0t: ERR_%0d_%0d = %0d", $time, pipe, counter, value);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register map: expected answer to a request to this node
    // -------------------------------------------------------------------------
    function bit is_error_counter(bit [7:0] address);
      return address >= ADDRESS_ERROR_FIRST && address < ADDRESS_ERROR_FIRST + 8'(4 * PIPES);
    endfunction

    function int response_for(bit write, bit [7:0] address, bit [31:0] data, bit core_ready);
      if (address == ADDRESS_STATUS || address == ADDRESS_RING_ERRORS) return write ? RESPONSE_WRITE : RESPONSE_READ;
      if (address != ADDRESS_STREAM_CMD && address != ADDRESS_CPL_CREDITS && !is_error_counter(address)) return RESPONSE_ERROR;
      if (!core_ready) return RESPONSE_ERROR;
      if (address == ADDRESS_STREAM_CMD && write) return (data[18:16] >= 1 && data[18:16] <= 4) ? RESPONSE_WRITE : RESPONSE_ERROR;
      return write ? RESPONSE_WRITE : RESPONSE_READ;
    endfunction

    // -------------------------------------------------------------------------
    // Counter cleared by a write to ERR_p_k
    // -------------------------------------------------------------------------
    // The counter restarts from zero at some cycle between the request and its
    // WRITE response. Events already resolved are lost, and events in flight
    // may fall on either side.
    function void clear_started(int pipe, int counter);
      longint in_flight;
      if (clear_open) fail("a counter clear started while another is in flight");
      clear_epoch++;
      clear_open    = 1;
      clear_pipe    = pipe;
      clear_counter = counter;
      cleared_epoch[pipe][counter] = clear_epoch;
      clear_saved_high = count_high[pipe][counter];

      // Operations of disabled streams are counted when accepted, but the
      // issue may discard them after the clear
      in_flight = 0;
      if (counter == OP_DISABLED) begin
        in_flight = unsettled_disabled[pipe];
        for (int s = pipe; s < STREAMS; s += PIPES)
          foreach (pending_ops[s][i]) if (pending_ops[s][i].maybe_discard) in_flight++;
      end
      count_low[pipe][counter]  = 0;
      count_high[pipe][counter] = in_flight;
      clear_start_high = in_flight;
      if (verbose > 0) $display("model %0t: clear of ERR_%0d_%0d started", $time, pipe, counter);
    endfunction

    // Without a WRITE response (a ring reset took the request) the clear may
    // or may not have been made, so the upper end keeps the old count.
    function void clear_finished(bit answered);
      if (!clear_open) begin
        fail("counter clear finished without a start");
        return;
      end
      clear_open = 0;
      if (!answered && clear_saved_high > clear_start_high)
        count_high[clear_pipe][clear_counter] += clear_saved_high - clear_start_high;
    endfunction

    function bit counters_exact();
      for (int p = 0; p < PIPES; p++)
        for (int k = 0; k < 4; k++)
          if (count_low[p][k] != count_high[p][k]) return 0;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Completion credits, one call per clk_core cycle
    // -------------------------------------------------------------------------
    function void credit_cycle(bit completion, bit pulse);
      if (completion) begin
        if (credits <= 0) fail("cpl_valid without a credit");
        credits--;
      end
      if (pulse) credits++;
      if (credits > 255) fail("credit count above 255");
    endfunction

  endclass

endpackage

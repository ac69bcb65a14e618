diff --git a/model/lira_ref_model.sv b/model/lira_ref_model.sv
index bb110f3..fa674d2 100644
--- a/model/lira_ref_model.sv
+++ b/model/lira_ref_model.sv
@@ -23,6 +23,16 @@ package lira_ref_model;
   localparam int OP_DISABLED  = 3;
   localparam int NO_COUNT     = -1;
 
+  localparam int RESPONSE_WRITE = 9;
+  localparam int RESPONSE_READ  = 10;
+  localparam int RESPONSE_ERROR = 14;
+
+  localparam bit [7:0] ADDRESS_STATUS      = 8'h00;
+  localparam bit [7:0] ADDRESS_STREAM_CMD  = 8'h01;
+  localparam bit [7:0] ADDRESS_RING_ERRORS = 8'h02;
+  localparam bit [7:0] ADDRESS_CPL_CREDITS = 8'h03;
+  localparam bit [7:0] ADDRESS_ERROR_FIRST = 8'h10;
+
   localparam int OPCODE_RESET      = 1;
   localparam int OPCODE_ENABLE     = 2;
   localparam int OPCODE_DISABLE    = 3;
@@ -37,6 +47,8 @@ package lira_ref_model;
     bit [23:0] lwm_floor;
     bit        maybe_discard;
     bit        maybe_drop;
+    int        clear_epoch;
+    bit        during_clear;
   } op_record;
 
   typedef struct {
@@ -45,6 +57,8 @@ package lira_ref_model;
     bit [23:0] base;
     bit [63:0] selective;
     bit [23:0] next_at_send;
+    int        clear_epoch;
+    bit        during_clear;
   } ack_record;
 
   typedef struct {
@@ -164,6 +178,16 @@ package lira_ref_model;
     longint     count_low [PIPES][4];
     longint     count_high[PIPES][4];
 
+    // Counter clears by register write
+    int         clear_epoch;
+    bit         clear_open;
+    int         clear_pipe;
+    int         clear_counter;
+    longint     clear_saved_high;
+    longint     clear_start_high;
+    int         cleared_epoch[PIPES][4];
+    int         unsettled_disabled[PIPES];
+
     // Completion credits
     int         credits;
 
@@ -177,8 +201,10 @@ package lira_ref_model;
     int         verbose;
 
     function new();
-      errors  = 0;
-      verbose = 0;
+      errors      = 0;
+      verbose     = 0;
+      clear_epoch = 0;
+      clear_open  = 0;
       core_reset();
     endfunction
 
@@ -214,9 +240,11 @@ package lira_ref_model;
       offset_checks.delete();
       for (int p = 0; p < PIPES; p++) begin
         for (int k = 0; k < 4; k++) begin
-          count_low[p][k]  = 0;
-          count_high[p][k] = 0;
+          count_low[p][k]     = 0;
+          count_high[p][k]    = 0;
+          cleared_epoch[p][k] = 0;
         end
+        unsettled_disabled[p] = 0;
       end
       credits      = 0;
       ops_stamped  = 0;
@@ -232,6 +260,18 @@ package lira_ref_model;
       if (sure) count_low[pipe][counter]++;
     endfunction
 
+    // An event accepted before a clear of its counter was answered may have
+    // been counted before the clear or after it.
+    function bit after_clear(int pipe, int counter, int epoch, bit during);
+      if (counter == NO_COUNT) return 1;
+      if (epoch < cleared_epoch[pipe][counter]) return 0;
+      return !(epoch == cleared_epoch[pipe][counter] && during);
+    endfunction
+
+    function void count_ack(int pipe, int counter, bit sure, ack_record ack);
+      count(pipe, counter, sure && after_clear(pipe, counter, ack.clear_epoch, ack.during_clear));
+    endfunction
+
     // -------------------------------------------------------------------------
     // Operation accepted on op_in
     // -------------------------------------------------------------------------
@@ -244,9 +284,12 @@ package lira_ref_model;
       record.lwm_floor     = lwm[stream];
       record.maybe_discard = floating_enable[stream];
       record.maybe_drop    = floating_reset[stream] > 0;
+      record.clear_epoch   = clear_epoch;
+      record.during_clear  = clear_open;
       ops_accepted++;
       if (!enabled[stream] && !floating_enable[stream]) begin
-        count(pipe_of(stream), OP_DISABLED, 1);
+        count(pipe_of(stream), OP_DISABLED, after_clear(pipe_of(stream), OP_DISABLED, clear_epoch, clear_open));
+        unsettled_disabled[pipe_of(stream)]++;
         return;
       end
       if (record.maybe_discard) count_high[pipe_of(stream)][OP_DISABLED]++;
@@ -284,7 +327,7 @@ package lira_ref_model;
           fail($sformatf("stream %0d operation %h missing from op_out before %h", stream, record.descriptor, data[63:0]));
         end else if (record.maybe_drop) begin
           skipped_drops++;
-        end else begin
+        end else if (after_clear(pipe_of(stream), OP_DISABLED, record.clear_epoch, record.during_clear)) begin
           count_low[pipe_of(stream)][OP_DISABLED]++;
         end
       end
@@ -349,6 +392,8 @@ package lira_ref_model;
       record.base         = data[87:64];
       record.selective    = data[63:0];
       record.next_at_send = next_seen[record.stream];
+      record.clear_epoch  = clear_epoch;
+      record.during_clear = clear_open;
       acks_sent++;
 
       // The DUT's next sequence is only known when no operation of the stream is in flight
@@ -437,16 +482,16 @@ package lira_ref_model;
           fail($sformatf("stimulus: acknowledgment on stream %0d sets bits across an enable change", stream));
         end
         later = apply_ack(floating_target[stream], state_lwm, state_bitmap, pending_acks[stream][i].next_at_send, pending_acks[stream][i]);
-        count_either(pipe_of(stream), prior.counter, later.counter);
+        count_either(pipe_of(stream), prior.counter, later.counter, pending_acks[stream][i]);
       end
       for (int i = 0; i < split; i++) void'(pending_acks[stream].pop_front());
       enabled[stream]         = floating_target[stream];
       floating_enable[stream] = 0;
     endfunction
 
-    function void count_either(int pipe, int first_counter, int second_counter);
+    function void count_either(int pipe, int first_counter, int second_counter, ack_record ack);
       if (first_counter == second_counter) begin
-        count(pipe, first_counter, 1);
+        count_ack(pipe, first_counter, 1, ack);
       end else begin
         count(pipe, first_counter, 0);
         count(pipe, second_counter, 0);
@@ -484,7 +529,7 @@ package lira_ref_model;
       while (pending_acks[stream].size() > 0) begin
         ack    = pending_acks[stream].pop_front();
         result = apply_ack(enabled[stream], lwm[stream], bitmap[stream], ack.next_at_send, ack);
-        count(pipe_of(stream), result.counter, 1);
+        count_ack(pipe_of(stream), result.counter, 1, ack);
         if (result.advanced) begin
           if (first != lwm[stream] || last != result.lwm) begin
             fail($sformatf("stream %0d RETIRE %0d..%0d, expected %0d..%0d", stream, first, last, lwm[stream], result.lwm));
@@ -530,7 +575,7 @@ package lira_ref_model;
         end
         state_bitmap = prior.bitmap;
         later = apply_ack(enabled[stream], last, '0, last, pending_acks[stream][i]);
-        count_either(pipe_of(stream), prior.counter, later.counter);
+        count_either(pipe_of(stream), prior.counter, later.counter, pending_acks[stream][i]);
       end
       for (int i = 0; i < split; i++) void'(pending_acks[stream].pop_front());
 
@@ -557,7 +602,7 @@ package lira_ref_model;
         while (pending_acks[s].size() > 0) begin
           ack    = pending_acks[s].pop_front();
           result = apply_ack(enabled[s], lwm[s], bitmap[s], ack.next_at_send, ack);
-          count(pipe_of(9'(s)), result.counter, 1);
+          count_ack(pipe_of(9'(s)), result.counter, 1, ack);
           if (result.advanced) begin
             fail($sformatf("stream %0d missing RETIRE %0d..%0d", s, lwm[s], result.lwm));
             lwm[s] = result.lwm;
@@ -566,6 +611,12 @@ package lira_ref_model;
           bitmap[s] = result.bitmap;
         end
       end
+      for (int p = 0; p < PIPES; p++) begin
+        bit idle;
+        idle = 1;
+        for (int s = p; s < STREAMS; s += PIPES) if (pending_ops[s].size() > 0) idle = 0;
+        if (idle) unsettled_disabled[p] = 0;
+      end
       check_offsets();
     endfunction
 
@@ -588,14 +639,83 @@ package lira_ref_model;
     // Error counters read over the ring
     // -------------------------------------------------------------------------
     function void counter_read(int pipe, int counter, bit [31:0] value);
-      if (longint'(value) < count_low[pipe][counter] || longint'(value) > count_high[pipe][counter]) begin
-        fail($sformatf("ERR_%0d_%0d read %0d, expected %0d..%0d", pipe, counter, value,
-                       count_low[pipe][counter], count_high[pipe][counter]));
+      longint low;
+      longint high;
+
+      // Events still in flight may not have been counted yet
+      low  = count_low[pipe][counter];
+      high = count_high[pipe][counter];
+      if (counter == OP_DISABLED) begin
+        low -= unsettled_disabled[pipe];
+        if (low < 0) low = 0;
+      end else begin
+        for (int s = pipe; s < STREAMS; s += PIPES) high += pending_acks[s].size();
+      end
+
+      if (longint'(value) < low || longint'(value) > high) begin
+        fail($sformatf("ERR_%0d_%0d read %0d, expected %0d..%0d", pipe, counter, value, low, high));
       end else if (verbose > 0) begin
         $display("model %0t: ERR_%0d_%0d = %0d", $time, pipe, counter, value);
       end
     endfunction
 
+    // -------------------------------------------------------------------------
+    // Register map: expected answer to a request to this node
+    // -------------------------------------------------------------------------
+    function bit is_error_counter(bit [7:0] address);
+      return address >= ADDRESS_ERROR_FIRST && address < ADDRESS_ERROR_FIRST + 8'(4 * PIPES);
+    endfunction
+
+    function int response_for(bit write, bit [7:0] address, bit [31:0] data, bit core_ready);
+      if (address == ADDRESS_STATUS || address == ADDRESS_RING_ERRORS) return write ? RESPONSE_WRITE : RESPONSE_READ;
+      if (address != ADDRESS_STREAM_CMD && address != ADDRESS_CPL_CREDITS && !is_error_counter(address)) return RESPONSE_ERROR;
+      if (!core_ready) return RESPONSE_ERROR;
+      if (address == ADDRESS_STREAM_CMD && write) return (data[18:16] >= 1 && data[18:16] <= 4) ? RESPONSE_WRITE : RESPONSE_ERROR;
+      return write ? RESPONSE_WRITE : RESPONSE_READ;
+    endfunction
+
+    // -------------------------------------------------------------------------
+    // Counter cleared by a write to ERR_p_k
+    // -------------------------------------------------------------------------
+    // The counter restarts from zero at some cycle between the request and its
+    // WRITE response. Events already resolved are lost, and events in flight
+    // may fall on either side.
+    function void clear_started(int pipe, int counter);
+      longint in_flight;
+      if (clear_open) fail("a counter clear started while another is in flight");
+      clear_epoch++;
+      clear_open    = 1;
+      clear_pipe    = pipe;
+      clear_counter = counter;
+      cleared_epoch[pipe][counter] = clear_epoch;
+      clear_saved_high = count_high[pipe][counter];
+
+      // Operations of disabled streams are counted when accepted, but the
+      // issue may discard them after the clear
+      in_flight = 0;
+      if (counter == OP_DISABLED) begin
+        in_flight = unsettled_disabled[pipe];
+        for (int s = pipe; s < STREAMS; s += PIPES)
+          foreach (pending_ops[s][i]) if (pending_ops[s][i].maybe_discard) in_flight++;
+      end
+      count_low[pipe][counter]  = 0;
+      count_high[pipe][counter] = in_flight;
+      clear_start_high = in_flight;
+      if (verbose > 0) $display("model %0t: clear of ERR_%0d_%0d started", $time, pipe, counter);
+    endfunction
+
+    // Without a WRITE response (a ring reset took the request) the clear may
+    // or may not have been made, so the upper end keeps the old count.
+    function void clear_finished(bit answered);
+      if (!clear_open) begin
+        fail("counter clear finished without a start");
+        return;
+      end
+      clear_open = 0;
+      if (!answered && clear_saved_high > clear_start_high)
+        count_high[clear_pipe][clear_counter] += clear_saved_high - clear_start_high;
+    endfunction
+
     function bit counters_exact();
       for (int p = 0; p < PIPES; p++)
         for (int k = 0; k < 4; k++)
diff --git a/tb/lira_oct_tb.sv b/tb/lira_oct_tb.sv
index 102fdd0..99ee8cd 100644
--- a/tb/lira_oct_tb.sv
+++ b/tb/lira_oct_tb.sv
@@ -323,6 +323,11 @@ module lira_oct_tb;
   // ===========================================================================
   always @(negedge clk_core) begin
     bit pulse;
+    bit settling;
+
+    // At power-up the synchronizer starts unknown, so the reset reaches the
+    // output registers one edge later than in a run. Nothing is judged before.
+    settling = core_resets == 1 && cycle < core_low_seen + 3;
 
     if (core_resets == 0) begin
       op_out_ready = 0;
@@ -330,7 +335,7 @@ module lira_oct_tb;
     end else begin
 
     // Outputs idle in reset
-    if (core_in_reset || core_initializing) begin
+    if ((core_in_reset || core_initializing) && !settling) begin
       if (op_out_valid && cycle >= core_low_seen + 2) bench_fail("op_out_valid high while the core is in reset or initializing");
       if (cpl_valid && cycle >= core_low_seen + 2)    bench_fail("cpl_valid high while the core is in reset or initializing");
     end
@@ -346,7 +351,7 @@ module lira_oct_tb;
       1:       op_out_ready = ($urandom_range(99) < sink_ready_percent);
       default: op_out_ready = 0;
     endcase
-    if (op_out_valid && op_out_ready) begin
+    if (op_out_valid && op_out_ready && !settling) begin
       model.op_seen(op_out_data);
       peer_op_seen(op_out_data);
       ops_out++;
@@ -356,7 +361,7 @@ module lira_oct_tb;
     last_out_data  = op_out_data;
 
     // Completions
-    if (cpl_valid) begin
+    if (cpl_valid && !settling) begin
       model.completion_seen(cpl_data);
       peer_completion_seen(cpl_data);
       completions++;
@@ -662,16 +667,42 @@ module lira_oct_tb;
     if (!status[0]) bench_fail("STATUS core ready never set");
   endtask
 
-  task automatic check_counters();
-    bit [31:0] value;
-    for (int p = 0; p < PIPES; p++) begin
-      for (int k = 0; k < 4; k++) begin
-        ring_read(REG_ERR_BASE + 8'(4 * p + k), value);
-        model.counter_read(p, k, value);
-      end
+  function automatic bit [7:0] counter_address(int pipe, int counter);
+    return REG_ERR_BASE + 8'(4 * pipe + counter);
+  endfunction
+
+  task automatic read_counters(output bit [31:0] values[8]);
+    for (int i = 0; i < 8; i++) begin
+      ring_read(counter_address(i / 4, i % 4), values[i]);
+      model.counter_read(i / 4, i % 4, values[i]);
     end
   endtask
 
+  task automatic check_counters();
+    bit [31:0] values[8];
+    read_counters(values);
+  endtask
+
+  // A write to ERR_p_k clears that counter, whatever its data
+  task automatic clear_counter(int pipe, int counter, bit [31:0] data = 0);
+    bit [3:0]  kind;
+    bit [31:0] response;
+    model.clear_started(pipe, counter);
+    ring_access(RING_WRITE, counter_address(pipe, counter), data, kind, response);
+    model.clear_finished(kind == RING_WRITE_RESPONSE);
+    if (kind != 4'(model.response_for(1, counter_address(pipe, counter), data, 1)))
+      bench_fail($sformatf("write of %h to ERR_%0d_%0d: response type %0d", data, pipe, counter, kind));
+  endtask
+
+  // A write to a core register while the core is not ready is refused
+  task automatic refused_write(bit [7:0] address, bit [31:0] data);
+    bit [3:0]  kind;
+    bit [31:0] response;
+    ring_access(RING_WRITE, address, data, kind, response);
+    if (kind != 4'(model.response_for(1, address, data, 0)))
+      bench_fail($sformatf("write of %h to %h before core ready: response type %0d", data, address, kind));
+  endtask
+
   task automatic check_credit_register();
     bit [31:0] value;
     ring_read(REG_CPL_CREDITS, value);
@@ -909,15 +940,18 @@ module lira_oct_tb;
         if (value[0]) bench_fail("STATUS core ready set during core reset");
         ring_expect_error(RING_READ, REG_CPL_CREDITS, 0);
         ring_expect_error(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'(OPCODE_ENABLE), 16'(old_stream[0])});
+        refused_write(counter_address(1, ACK_DISABLED), {13'd0, 3'(OPCODE_ENABLE), 16'(old_stream[1])});
       end
     join
     credit_in_reset = 0;
 
-    // Offered in the first cycle after release, taken only after initialization
+    // Offered in the first cycle after release, taken only after initialization.
+    // Counter writes during initialization are refused and start nothing.
     op_queue.delete();
     ack_queue.delete();
     send_op(old_stream[0], 0);
     send_ack(old_stream[1], old_lwm[1], old_lwm[1], 64'hF);
+    refused_write(counter_address(0, OP_DISABLED), {13'd0, 3'(OPCODE_ENABLE_ALL), 16'd0});
     ring_expect_error(RING_READ, REG_ERR_BASE, 0);
     wait_core_ready();
     drain();
@@ -931,6 +965,7 @@ module lira_oct_tb;
       send_op(old_stream[i], i == 2);
     end
     drain();
+    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
     check_counters();
     enable_all();
     for (int i = 0; i < 4; i++) begin
@@ -1043,7 +1078,7 @@ module lira_oct_tb;
     if (value[1:0] != 2'b01 || value[7:4] != NODE_ID) bench_fail($sformatf("STATUS read %h", value));
     if (value[31:8] != 0 || value[3:2] != 0) bench_fail($sformatf("STATUS reserved bits set: %h", value));
     ring_write(REG_STATUS, 32'hFFFF_FFFF);
-    ring_write(REG_ERR_BASE, 32'h0);
+    clear_counter(0, ACK_STALE, 32'h0);
     ring_read(REG_STREAM_CMD, value);
     if (value != 0) bench_fail($sformatf("STREAM_CMD read %h", value));
     ring_expect_error(RING_READ, 8'h05, 0);
@@ -1127,9 +1162,86 @@ module lira_oct_tb;
     wait_cycles(500);
     settle();
     check_counters();
+
+    ring_reset_during_clear();
+    settle();
+    check_counters();
     model.check_drained();
   endtask
 
+  // Ring reset in each ring cycle of a counter write carrying a RESET of
+  // stream 5, which is in the traffic. The counter ends cleared or untouched,
+  // depending on when the core saw the reset.
+  task automatic ring_reset_during_clear();
+    int        steps;
+    int        cleared;
+    int        kept;
+    bit [7:0]  address;
+    bit [31:0] data;
+    bit [31:0] value;
+    bit [31:0] status;
+
+    if (!$value$plusargs("clear_steps=%d", steps)) steps = 14;
+    address = counter_address(1, ACK_AHEAD);
+    data    = {13'd0, 3'(OPCODE_RESET), 16'd5};
+    cleared = 0;
+    kept    = 0;
+    traffic_streams.push_back(5);
+
+    for (int step = 0; step < steps; step++) begin
+      bit [3:0]  kind;
+      bit [31:0] response;
+      bit [31:0] held;
+
+      // A known count on a stream outside the traffic
+      if (step == 0 || value == 0) begin
+        repeat (3) error_event(1, ACK_AHEAD);
+        drain();
+      end
+      ring_read(address, held);
+      model.counter_read(1, ACK_AHEAD, held);
+      traffic_on = 1;
+      wait_cycles($urandom_range(60, 20));
+
+      fork
+        begin
+          model.clear_started(1, ACK_AHEAD);
+          ring_access(RING_WRITE, address, data, kind, response);
+          model.clear_finished(kind == RING_WRITE_RESPONSE);
+        end
+        begin
+          repeat (step) @(negedge clk_ring);
+          repeat ((step * 3) % 8) @(negedge clk_core);
+          ring_reset_pulse(8);
+        end
+      join
+      ring_idle(12);
+      if (kind == RING_NO_RESPONSE && ring_response_type.size() != 0)
+        bench_fail("counter write answered after the ring reset that took it");
+
+      ring_read(REG_STATUS, status);
+      if (status[1:0] != 2'b01) bench_fail($sformatf("STATUS %h after a ring reset during a counter write", status));
+      ring_read(address, value);
+      model.counter_read(1, ACK_AHEAD, value);
+      if (kind != RING_NO_RESPONSE && kind != RING_WRITE_RESPONSE)
+        bench_fail($sformatf("counter write during a ring reset answered with type %0d", kind));
+      note($sformatf("ring reset %0d ring cycles into a counter write: response type %0d, ERR_1_1 %0d of %0d",
+                     step, kind, value, held));
+      if (value == 0) cleared++;
+      else if (value == held && kind != RING_WRITE_RESPONSE) kept++;
+      else bench_fail($sformatf("ERR_1_1 read %0d after a ring reset during its clear, expected 0 or %0d", value, held));
+      check_ring_errors();
+    end
+    note($sformatf("ring reset during a counter write: %0d cleared, %0d untouched", cleared, kept));
+    if (cleared == 0 || kept == 0) bench_fail("ring resets did not fall on both sides of the clear");
+
+    // The crossing takes the next clear normally
+    clear_counter(1, ACK_AHEAD, data);
+    ring_read(address, value);
+    model.counter_read(1, ACK_AHEAD, value);
+    if (value != 0) bench_fail($sformatf("ERR_1_1 read %0d after a clear following the ring resets", value));
+  endtask
+
   // ===========================================================================
   // reset_sweep: minimum-length resets in each cycle of a ring access
   // ===========================================================================
@@ -1476,9 +1588,267 @@ module lira_oct_tb;
     send_ack(quiet_b, 24'd24, 24'd0, 0);
     drain();
     check_counters();
+
+    test_counter_clears();
     model.check_drained();
   endtask
 
+  // ===========================================================================
+  // Error counter clears by register write
+  // ===========================================================================
+  // Streams that carry only error events, one idle and enabled, one disabled
+  function automatic int idle_stream(int pipe);
+    return stream_of(pipe, 220);
+  endfunction
+
+  function automatic int disabled_stream(int pipe);
+    return stream_of(pipe, 221);
+  endfunction
+
+  task automatic prepare_error_streams();
+    for (int p = 0; p < PIPES; p++) stream_command(OPCODE_DISABLE, disabled_stream(p));
+    wait_command_idle();
+    drain();
+  endtask
+
+  // One event of ERR_p_k
+  task automatic error_event(int pipe, int counter);
+    bit [23:0] lwm;
+    lwm = peer_lwm[idle_stream(pipe)];
+    case (counter)
+      ACK_STALE:    send_ack(idle_stream(pipe), lwm - 24'd1, 24'd0, 64'd0);
+      ACK_AHEAD:    send_ack(idle_stream(pipe), lwm + 24'd1, 24'd0, 64'd0);
+      ACK_DISABLED: send_ack(disabled_stream(pipe), 24'd0, 24'd0, 64'd0);
+      default:      send_op(disabled_stream(pipe), 0);
+    endcase
+  endtask
+
+  // Each counter cleared while all eight hold distinct counts. The data names
+  // commands on the error streams, which would change later counts if carried
+  // out.
+  task automatic clear_each_counter();
+    bit [31:0] previous[8];
+    bit [31:0] current[8];
+    bit [31:0] patterns[8];
+
+    patterns = '{32'h0000_0000, 32'hFFFF_FFFF,
+                 {13'd0, 3'(OPCODE_DISABLE), 16'(idle_stream(0))},
+                 {13'd0, 3'(OPCODE_ENABLE), 16'(disabled_stream(1))},
+                 {13'd0, 3'(OPCODE_ENABLE_ALL), 16'd0},
+                 {13'd0, 3'(OPCODE_RESET), 16'(idle_stream(1))},
+                 {13'd0, 3'(OPCODE_DISABLE), 16'(idle_stream(1))},
+                 {13'd0, 3'(OPCODE_ENABLE), 16'(disabled_stream(0))}};
+
+    for (int i = 0; i < 8; i++) repeat (3 + i) error_event(i / 4, i % 4);
+    drain();
+    read_counters(previous);
+
+    for (int step = 0; step < 8; step++) begin
+      int target;
+      target = (step * 3) % 8;
+      clear_counter(target / 4, target % 4, patterns[step]);
+      read_counters(current);
+      for (int i = 0; i < 8; i++) begin
+        if (previous[i] == 0)
+          bench_fail($sformatf("ERR_%0d_%0d was zero before the clear of ERR_%0d_%0d", i / 4, i % 4, target / 4, target % 4));
+        if (i == target && current[i] != 0)
+          bench_fail($sformatf("ERR_%0d_%0d read %0d after its clear", i / 4, i % 4, current[i]));
+        if (i != target && current[i] != previous[i])
+          bench_fail($sformatf("ERR_%0d_%0d changed from %0d to %0d by the clear of ERR_%0d_%0d",
+                               i / 4, i % 4, previous[i], current[i], target / 4, target % 4));
+      end
+
+      // Count again from zero
+      repeat (2 + step) error_event(target / 4, target % 4);
+      drain();
+      previous = current;
+      ring_read(counter_address(target / 4, target % 4), previous[target]);
+      model.counter_read(target / 4, target % 4, previous[target]);
+      if (previous[target] != 32'(2 + step))
+        bench_fail($sformatf("ERR_%0d_%0d counted %0d events after its clear, expected %0d",
+                             target / 4, target % 4, previous[target], 2 + step));
+    end
+    note("each error counter cleared alone");
+
+    // Writes to the other read-only registers still change nothing
+    ring_write(REG_STATUS, 32'hFFFF_FFFF);
+    ring_write(REG_RING_ERRORS, 32'hFFFF_FFFF);
+    ring_write(REG_CPL_CREDITS, 32'hFFFF_FFFF);
+    read_counters(current);
+    for (int i = 0; i < 8; i++)
+      if (current[i] != previous[i])
+        bench_fail($sformatf("ERR_%0d_%0d changed from %0d to %0d by a write to another register", i / 4, i % 4, previous[i], current[i]));
+    check_credit_register();
+    check_ring_errors();
+  endtask
+
+  // Stream 5 keeps operations outstanding, so a RESET taken from the data
+  // would show as an ABORT and a DISABLE as a lost operation
+  task automatic clear_with_command_data();
+    int        stream;
+    bit [23:0] start;
+    bit [31:0] status;
+    bit [31:0] value;
+
+    stream = 5;
+    start  = peer_seen[stream];
+    for (int i = 0; i < 6; i++) send_op(stream, 0);
+    wait_seen(stream, int'(start) + 6);
+    for (int k = 0; k < 4; k++) repeat (3) error_event(1, k);
+    repeat (3) error_event(0, ACK_STALE);
+    drain();
+
+    clear_counter(1, ACK_AHEAD, {13'd0, 3'(OPCODE_RESET), 16'(stream)});
+    ring_read(REG_STATUS, status);
+    if (status[1]) bench_fail("STATUS cmd busy after a write of a RESET to ERR_1_1");
+    ring_read(counter_address(1, ACK_AHEAD), value);
+    model.counter_read(1, ACK_AHEAD, value);
+    if (value != 0) bench_fail($sformatf("ERR_1_1 read %0d after its clear", value));
+
+    clear_counter(1, ACK_DISABLED, {13'd0, 3'(OPCODE_DISABLE), 16'(stream)});
+    clear_counter(0, ACK_STALE, {13'd0, 3'(OPCODE_ENABLE_ALL), 16'(stream)});
+    ring_read(REG_STATUS, status);
+    if (status[1]) bench_fail("STATUS cmd busy after a write of ENABLE_ALL to ERR_0_0");
+    wait_cycles(300);
+    check_counters();
+
+    // The stream keeps its window: old sequences retire from the old LWM and
+    // new operations follow on
+    send_ack(stream, start + 24'd4, 24'd0, 0);
+    wait_lwm(stream, int'(start) + 4);
+    for (int i = 0; i < 4; i++) send_op(stream, 0);
+    wait_seen(stream, int'(start) + 10);
+    send_ack(stream, start + 24'd10, 24'd0, 0);
+    wait_lwm(stream, int'(start) + 10);
+    repeat (2) error_event(1, OP_DISABLED);
+    drain();
+    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
+    check_counters();
+  endtask
+
+  // Read right after the WRITE response
+  task automatic read_after_clear();
+    bit [7:0]  address;
+    bit [31:0] value;
+
+    address = counter_address(0, ACK_AHEAD);
+    repeat (20) error_event(0, ACK_AHEAD);
+    drain();
+    clear_counter(0, ACK_AHEAD);
+    ring_read(address, value);
+    model.counter_read(0, ACK_AHEAD, value);
+    if (value != 0) bench_fail($sformatf("ERR_0_1 read %0d right after its clear", value));
+
+    repeat (20) error_event(0, ACK_AHEAD);
+    drain();
+    clear_counter(0, ACK_AHEAD);
+    repeat (6) error_event(0, ACK_AHEAD);
+    ring_read(address, value);
+    model.counter_read(0, ACK_AHEAD, value);
+    if (value > 6) bench_fail($sformatf("ERR_0_1 read %0d after its clear and 6 events", value));
+    note($sformatf("ERR_0_1 read %0d right after its clear, with 6 events sent after it", value));
+    drain();
+    ring_read(address, value);
+    model.counter_read(0, ACK_AHEAD, value);
+    if (value != 6) bench_fail($sformatf("ERR_0_1 read %0d at the quiet point, expected 6", value));
+  endtask
+
+  // Ring access at a fixed phase of both clocks, with operations on the
+  // disabled stream from lead core cycles after the frame's first byte
+  task automatic access_with_events(input bit [3:0] kind, input bit [7:0] address, input bit [31:0] data,
+                                    input int pipe, input int lead, input int events, input int spacing,
+                                    output bit [3:0] response_type, output bit [31:0] response_data);
+    do @(negedge clk_ring); while (ring_cycle % 12 != 11);
+    fork
+      ring_access(kind, address, data, response_type, response_data);
+      begin
+        @(negedge clk_ring);
+        repeat (lead) @(negedge clk_core);
+        for (int i = 0; i < events; i++) begin
+          #0.1;
+          send_op(disabled_stream(pipe), 0);
+          repeat (spacing) @(negedge clk_core);
+        end
+      end
+    join
+  endtask
+
+  // OP_DISABLED events every three cycles across a clear, moved one cycle per
+  // step. A read with the same timing crosses the same way, so it takes its
+  // value in the clear's own cycle and shows the events before it. Read and
+  // clear together then account for every event but one landing in that
+  // cycle, which the clear must win.
+  task automatic clear_sweep(int pipe);
+    localparam int EVENTS  = 24;
+    localparam int SPACING = 3;
+    localparam int STEPS   = 6;
+    localparam int LEAD    = 30;
+    bit [7:0] address;
+    int       same_cycle;
+
+    address    = counter_address(pipe, OP_DISABLED);
+    same_cycle = 0;
+    for (int step = 0; step < STEPS; step++) begin
+      bit [3:0]  kind;
+      bit [31:0] start_value;
+      bit [31:0] during;
+      bit [31:0] total;
+      bit [31:0] later;
+      int        before_clear;
+      int        lost;
+      string     remark;
+
+      ring_read(address, start_value);
+      model.counter_read(pipe, OP_DISABLED, start_value);
+      access_with_events(RING_READ, address, 0, pipe, LEAD + step, EVENTS, SPACING, kind, during);
+      if (kind != RING_READ_RESPONSE) bench_fail($sformatf("read of ERR_%0d_3 with events: response type %0d", pipe, kind));
+      model.counter_read(pipe, OP_DISABLED, during);
+      drain();
+      ring_read(address, total);
+      model.counter_read(pipe, OP_DISABLED, total);
+      if (total != start_value + EVENTS)
+        bench_fail($sformatf("ERR_%0d_3 counted %0d of %0d events", pipe, total - start_value, EVENTS));
+
+      model.clear_started(pipe, OP_DISABLED);
+      access_with_events(RING_WRITE, address, {13'd0, 3'(OPCODE_ENABLE), 16'(disabled_stream(pipe))},
+                         pipe, LEAD + step, EVENTS, SPACING, kind, later);
+      model.clear_finished(kind == RING_WRITE_RESPONSE);
+      if (kind != RING_WRITE_RESPONSE) bench_fail($sformatf("clear of ERR_%0d_3 with events: response type %0d", pipe, kind));
+      drain();
+      ring_read(address, later);
+      model.counter_read(pipe, OP_DISABLED, later);
+
+      before_clear = int'(during - start_value);
+      lost         = EVENTS - before_clear - int'(later);
+      remark       = (lost == 1) ? ", same-cycle case: the clear won" : "";
+      note($sformatf("ERR_%0d_3 sweep step %0d: %0d events before the clear cycle, %0d after it, %0d lost%s",
+                     pipe, step, before_clear, later, lost, remark));
+      if (before_clear == 0 || later == 0)
+        bench_fail("event train does not span the clear");
+      if (lost == 1) same_cycle++;
+      else if (lost != 0) bench_fail($sformatf("ERR_%0d_3 lost %0d events to one clear", pipe, lost));
+    end
+    if (same_cycle != STEPS / SPACING)
+      bench_fail($sformatf("ERR_%0d_3 sweep met the same-cycle case %0d times, expected %0d", pipe, same_cycle, STEPS / SPACING));
+    else
+      note($sformatf("ERR_%0d_3 sweep met the same-cycle case %0d times", pipe, same_cycle));
+
+    // A clear at a quiet point leaves the count exact again
+    clear_counter(pipe, OP_DISABLED);
+  endtask
+
+  task automatic test_counter_clears();
+    prepare_error_streams();
+    clear_each_counter();
+    clear_with_command_data();
+    read_after_clear();
+    clear_sweep(1);
+    clear_sweep(0);
+    drain();
+    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
+    check_counters();
+  endtask
+
   // ===========================================================================
   // fence: full fence unit, wake-up while full, order under backpressure
   // ===========================================================================
@@ -1886,10 +2256,10 @@ module lira_oct_tb;
       "workload":     begin cycle_limit = 30000;  test_workload();     end
       "latency":      begin cycle_limit = 20000;  test_latency();      end
       "core_reset":   begin cycle_limit = 50000;  test_core_reset();   end
-      "ring_reset":   begin cycle_limit = 50000;  test_ring_reset();   end
+      "ring_reset":   begin cycle_limit = 100000; test_ring_reset();   end
       "reset_sweep":  begin cycle_limit = 200000; test_reset_sweep();  end
       "window":       begin cycle_limit = 80000;  test_window();       end
-      "errors":       begin cycle_limit = 30000;  test_errors();       end
+      "errors":       begin cycle_limit = 160000; test_errors();       end
       "fence":        begin cycle_limit = 40000;  test_fence();        end
       "stream_reset": begin cycle_limit = 60000;  test_stream_reset(); end
       "credits":      begin cycle_limit = 50000;  test_credits();      end

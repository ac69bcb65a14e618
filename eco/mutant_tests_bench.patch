diff --git a/model/lira_ref_model.sv b/model/lira_ref_model.sv
index fa674d2..17f8909 100644
--- a/model/lira_ref_model.sv
+++ b/model/lira_ref_model.sv
@@ -442,6 +442,8 @@ package lira_ref_model;
     endfunction
 
     function void start_enable_change(bit [8:0] stream, bit target);
+      // A command that leaves a settled bit as it is cannot discard anything
+      if (!floating_enable[stream] && enabled[stream] == target) return;
       if (floating_enable[stream]) resolve_enable(stream);
       floating_enable[stream] = 1;
       floating_target[stream] = target;
diff --git a/tb/lira_oct_tb.sv b/tb/lira_oct_tb.sv
index 99ee8cd..7f5a8fa 100644
--- a/tb/lira_oct_tb.sv
+++ b/tb/lira_oct_tb.sv
@@ -136,6 +136,7 @@ module lira_oct_tb;
   int         initial_credits;
   int         credit_quiet;
   bit         credit_in_reset;
+  int         credit_requests;
 
   // Traffic generator
   bit         traffic_on;
@@ -212,7 +213,7 @@ module lira_oct_tb;
     ring_period_ns = RING_PERIOD_NS;
     clk_ring       = 0;
     #3.3;
-    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
+    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
   end
 
   always @(posedge clk_core) cycle <= cycle + 1;
@@ -376,9 +377,11 @@ module lira_oct_tb;
 
     // Credits: none in reset or in the three quiet cycles after it
     pulse = 0;
-    if (core_reset_pin && cycle >= core_high_seen + credit_quiet && credit_mode == 0 && credits_owed > 0) begin
+    if (core_reset_pin && cycle >= core_high_seen + credit_quiet && credits_owed > 0 &&
+        (credit_mode == 0 || credit_requests > 0)) begin
       pulse = 1;
       credits_owed--;
+      if (credit_requests > 0) credit_requests--;
     end
     if (credit_in_reset && core_in_reset) pulse = 1;
     cpl_credit = pulse;
@@ -1000,6 +1003,7 @@ module lira_oct_tb;
     traffic_on = 1;
     peer_on    = 1;
     wait_cycles(1000);
+    status_at_release();
 
     // Every stream once, so no entry or word left over by the reset can hide
     traffic_on = 0;
@@ -1012,6 +1016,40 @@ module lira_oct_tb;
     model.check_drained();
   endtask
 
+  // A core reset released in each of the eight core cycles of a ring cycle,
+  // under a STATUS read whose response is loaded from the synchronizer output
+  // of the first ring edge after the release. The core is initializing then,
+  // so neither core ready nor cmd busy may be read.
+  task automatic status_at_release();
+    drain();
+    for (int phase = 0; phase < 8; phase++) begin
+      bit [31:0] value;
+      @(negedge clk_core);
+      #0.1;
+      rst_core_n = 0;
+      repeat (10) @(negedge clk_ring);
+
+      // The first byte goes out on the next falling ring edge, and the node
+      // takes STATUS from the synchronizer stage that sampled the rising ring
+      // edge 55 ns later. Phase 4 puts the first running core edge (R2) just
+      // before that ring edge.
+      fork
+        ring_read(REG_STATUS, value);
+        begin
+          @(negedge clk_ring);
+          repeat (38 + phase) @(negedge clk_core);
+          #0.1;
+          rst_core_n   = 1;
+          credits_owed = initial_credits;
+        end
+      join
+      if (value[1:0] != 2'b00 || value[7:4] != NODE_ID)
+        bench_fail($sformatf("STATUS %h read during initialization, core reset released at phase %0d", value, phase));
+      wait_core_ready();
+    end
+    enable_all();
+  endtask
+
   // ===========================================================================
   // ring_reset: ring reset alone in mid-traffic, ring protocol and registers
   // ===========================================================================
@@ -1020,6 +1058,7 @@ module lira_oct_tb;
     bit [7:0]  bytes[$];
 
     start_up(64);
+    ring_reset_watch = 1;
     traffic_streams.delete();
     for (int i = 0; i < 48; i++) traffic_streams.push_back(i * 7 + 2);
     traffic_fence_percent = 3;
@@ -1166,12 +1205,28 @@ module lira_oct_tb;
     ring_reset_during_clear();
     settle();
     check_counters();
+    ring_reset_in_decode_cycle();
+    check_counters();
+    command_after_abandoned();
     model.check_drained();
   endtask
 
   // Ring reset in each ring cycle of a counter write carrying a RESET of
   // stream 5, which is in the traffic. The counter ends cleared or untouched,
   // depending on when the core saw the reset.
+  // Ring side and ERR_1_1 after a ring reset that cut a counter write
+  task automatic counter_after_ring_reset(input bit [3:0] kind, input bit [7:0] address, output bit [31:0] value);
+    bit [31:0] status;
+
+    ring_idle(12);
+    if (kind == RING_NO_RESPONSE && ring_response_type.size() != 0)
+      bench_fail("counter write answered after the ring reset that took it");
+    ring_read(REG_STATUS, status);
+    if (status[1:0] != 2'b01) bench_fail($sformatf("STATUS %h after a ring reset during a counter write", status));
+    ring_read(address, value);
+    model.counter_read(1, ACK_AHEAD, value);
+  endtask
+
   task automatic ring_reset_during_clear();
     int        steps;
     int        cleared;
@@ -1179,7 +1234,6 @@ module lira_oct_tb;
     bit [7:0]  address;
     bit [31:0] data;
     bit [31:0] value;
-    bit [31:0] status;
 
     if (!$value$plusargs("clear_steps=%d", steps)) steps = 14;
     address = counter_address(1, ACK_AHEAD);
@@ -1215,14 +1269,7 @@ module lira_oct_tb;
           ring_reset_pulse(8);
         end
       join
-      ring_idle(12);
-      if (kind == RING_NO_RESPONSE && ring_response_type.size() != 0)
-        bench_fail("counter write answered after the ring reset that took it");
-
-      ring_read(REG_STATUS, status);
-      if (status[1:0] != 2'b01) bench_fail($sformatf("STATUS %h after a ring reset during a counter write", status));
-      ring_read(address, value);
-      model.counter_read(1, ACK_AHEAD, value);
+      counter_after_ring_reset(kind, address, value);
       if (kind != RING_NO_RESPONSE && kind != RING_WRITE_RESPONSE)
         bench_fail($sformatf("counter write during a ring reset answered with type %0d", kind));
       note($sformatf("ring reset %0d ring cycles into a counter write: response type %0d, ERR_1_1 %0d of %0d",
@@ -1242,6 +1289,163 @@ module lira_oct_tb;
     if (value != 0) bench_fail($sformatf("ERR_1_1 read %0d after a clear following the ring resets", value));
   endtask
 
+  // ring_out_frame low from edge 2 of a ring reset to edge R2 of its release
+  bit ring_reset_watch;
+  int ring_reset_edges;
+  int ring_release_edges;
+
+  initial begin
+    ring_reset_watch   = 0;
+    ring_reset_edges   = 0;
+    ring_release_edges = 0;
+  end
+
+  // Edge 0 is the first rising edge that samples rst_ring_n low
+  always @(posedge clk_ring) begin
+    if (!rst_ring_n) begin
+      if (ring_release_edges > 0) begin
+        ring_reset_edges   = 0;
+        ring_release_edges = 0;
+      end
+      ring_reset_edges++;
+    end else if (ring_reset_edges > 0 && ring_release_edges < 8) begin
+      ring_release_edges++;
+    end
+  end
+
+  always @(negedge clk_ring) begin
+    if (ring_reset_watch && ring_reset_edges >= 3 && ring_release_edges <= 3 && ring_out_frame) begin
+      if (ring_release_edges == 0)
+        bench_fail($sformatf("ring_out_frame high after edge %0d of a ring reset", ring_reset_edges - 1));
+      else
+        bench_fail($sformatf("ring_out_frame high after edge R%0d of a ring reset", ring_release_edges - 1));
+    end
+  end
+
+  // Clears of ERR_1_1 with a ring reset from 0, 1, 2 ... ring cycles after the
+  // first byte, up to one step past the first step that leaves the counter
+  // cleared. With short_cycle the ring cycle from edge 0 to edge 1 of each
+  // reset lasts one core period.
+  task automatic clear_boundary(input bit short_cycle, output int first_cleared);
+    bit [7:0]  address;
+    bit [31:0] held;
+    bit [31:0] value;
+
+    address       = counter_address(1, ACK_AHEAD);
+    first_cleared = -1;
+    value         = 0;
+
+    for (int step = 0; step < 16; step++) begin
+      bit [3:0]  kind;
+      bit [31:0] response;
+
+      if (value == 0) begin
+        repeat (3) error_event(1, ACK_AHEAD);
+        drain();
+      end
+      ring_read(address, held);
+      model.counter_read(1, ACK_AHEAD, held);
+
+      // The period is changed 0.1 ns after a falling edge, so the clock
+      // takes it at the next edge. Nine cycles keep the reset above 80 ns.
+      fork
+        begin
+          model.clear_started(1, ACK_AHEAD);
+          ring_access(RING_WRITE, address, 32'h0, kind, response);
+          model.clear_finished(kind == RING_WRITE_RESPONSE);
+        end
+        begin
+          repeat (step) @(negedge clk_ring);
+          fork
+            ring_reset_pulse(short_cycle ? 9 : 8);
+            if (short_cycle) begin
+              @(negedge clk_ring);
+              #0.1;
+              ring_period_ns = core_period_ns;
+              @(negedge clk_ring);
+              #0.1;
+              ring_period_ns = RING_PERIOD_NS;
+            end
+          join
+        end
+      join
+      counter_after_ring_reset(kind, address, value);
+
+      if (value == 0) begin
+        if (first_cleared < 0) first_cleared = step;
+      end else if (value == held && kind != RING_WRITE_RESPONSE) begin
+        if (first_cleared >= 0)
+          bench_fail($sformatf("ERR_1_1 untouched by a ring reset at step %0d, cleared at step %0d", step, first_cleared));
+      end else begin
+        bench_fail($sformatf("ERR_1_1 read %0d after a ring reset during its clear, expected 0 or %0d", value, held));
+      end
+      if (first_cleared >= 0 && step > first_cleared) break;
+    end
+    if (first_cleared < 0) bench_fail("no ring reset step left ERR_1_1 cleared");
+  endtask
+
+  // The request and the ring-reset status bit cross through synchronizers of
+  // the same depth, so the core sees them as far apart as their launch edges.
+  // A ring cycle cut to one core period puts a reset launched one edge after
+  // the request into the decode cycle, where it must cut the clear, so the
+  // first cleared step comes one step later than with the normal clock. Only
+  // one cycle is cut, because the next ring edge clears the node's request
+  // and must come after the core has taken it.
+  task automatic ring_reset_in_decode_cycle();
+    int normal_first;
+    int short_first;
+
+    clear_boundary(0, normal_first);
+    clear_boundary(1, short_first);
+    note($sformatf("ERR_1_1 first cleared by a ring reset %0d ring cycles into the write, %0d with a short ring cycle",
+                   normal_first, short_first));
+    if (short_first != normal_first + 1)
+      bench_fail($sformatf("ring reset in the decode cycle: first cleared step %0d with a short ring cycle, expected %0d",
+                           short_first, normal_first + 1));
+
+    // A clear at a quiet point makes the count exact again
+    clear_counter(1, ACK_AHEAD);
+  endtask
+
+  // A RESET is written right after a ring reset, while the abandoned ENABLE
+  // still waits for ENABLE_ALL. Its WRITE response may come only once the core
+  // has taken it, so its ABORT must follow.
+  task automatic command_after_abandoned();
+    int        stream;
+    bit [23:0] first;
+
+    stream = 420;
+    hold_peer(stream);
+    first = peer_seen[stream];
+    for (int i = 0; i < 4; i++) send_op(stream, 0);
+    wait_seen(stream, int'(first) + 4);
+
+    // ENABLE of stream 5 cut by a ring reset while it waits
+    stream_command(OPCODE_ENABLE_ALL, 0);
+    fork
+      begin
+        bit [3:0]  kind;
+        bit [31:0] data;
+        model.command_issued(OPCODE_ENABLE, 9'd5);
+        ring_access(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'(OPCODE_ENABLE), 16'd5}, kind, data);
+        if (kind != RING_NO_RESPONSE) bench_fail($sformatf("command interrupted by a ring reset answered with type %0d", kind));
+      end
+      begin
+        repeat (12) @(negedge clk_ring);
+        ring_reset_pulse(8);
+      end
+    join
+
+    // RESET while ENABLE_ALL still runs
+    ring_idle(3);
+    stream_command(OPCODE_RESET, stream);
+    wait_lwm(stream, int'(first) + 4, 400);
+    peer_release(stream);
+    wait_command_idle();
+    drain();
+    check_ring_errors();
+  endtask
+
   // ===========================================================================
   // reset_sweep: minimum-length resets in each cycle of a ring access
   // ===========================================================================
@@ -1255,6 +1459,7 @@ module lira_oct_tb;
 
     if (!$value$plusargs("steps=%d", steps)) steps = 20;
     start_up(16);
+    ring_reset_watch = 1;
     stream_a = 42;
     stream_b = 43;
     traffic_streams.delete();
@@ -1367,6 +1572,20 @@ module lira_oct_tb;
     stored_region(stream_of(0, 13));
     stored_region(stream_of(1, 13));
 
+    // Selective bases behind the LWM at every start, and runs across bit 255
+    fork
+      lagging_base_sweep(stream_of(0, 150));
+      lagging_base_sweep(stream_of(1, 150));
+    join
+    fork
+      wrap_retires(stream_of(0, 151));
+      wrap_retires(stream_of(1, 151));
+    join
+    fork
+      wrap_group_starts(stream_of(0, 152));
+      wrap_group_starts(stream_of(1, 152));
+    join
+
     // Back-to-back on streams of one state bank, then of both banks
     for (int i = 0; i < 4; i++) bank_streams[i] = stream_of(0, 20 + 2 * i);
     for (int i = 0; i < 4; i++) for (int k = 0; k < 12; k++) send_op(bank_streams[i], 0);
@@ -1378,9 +1597,65 @@ module lira_oct_tb;
     for (int k = 1; k <= 12; k++) for (int i = 0; i < 4; i++) send_ack(bank_streams[i], 24'(k), 24'd0, 0);
     drain();
     check_counters();
+    state_word_high_bits();
     model.check_drained();
   endtask
 
+  // One stream of each pipe and state bank runs past sequence 2048, so bits
+  // 10 and 11 of NEXT and of the LWM are written as ones. The window reads
+  // them back for every acknowledgment, the issue for every offset and a
+  // RESET for its ABORT range.
+  task automatic state_word_high_bits();
+    localparam int TARGET = 2080;
+    int        streams[$];
+    bit [23:0] start[$];
+
+    for (int pipe = 0; pipe < 2; pipe++)
+      for (int bank = 0; bank < 2; bank++) streams.push_back(stream_of(pipe, 100 + bank));
+    foreach (streams[i]) start.push_back(peer_seen[streams[i]]);
+
+    // Round robin over the four, a fence now and then, acknowledged as seen
+    peer_on = 1;
+    for (int k = 0; k < TARGET; k++) begin
+      foreach (streams[i]) send_op(streams[i], k % 64 == 63);
+      if (k % 16 == 15) begin
+        int waited;
+        waited = 0;
+        while (op_queue.size() > 64 && waited < 2000) begin
+          @(negedge clk_core);
+          waited++;
+        end
+
+        // Nothing later can run, so the missing completions are reported now
+        if (waited >= 2000) begin
+          bench_fail($sformatf("operations stalled at round %0d, LWM %0d, %0d, %0d and %0d", k, peer_lwm[streams[0]],
+                               peer_lwm[streams[1]], peer_lwm[streams[2]], peer_lwm[streams[3]]));
+          model.sync();
+          finish_run();
+        end
+      end
+    end
+    foreach (streams[i]) wait_seen(streams[i], int'(start[i]) + TARGET, 4000);
+    drain();
+    note($sformatf("state word streams at LWM %0d, %0d, %0d and %0d", peer_lwm[streams[0]], peer_lwm[streams[1]],
+                   peer_lwm[streams[2]], peer_lwm[streams[3]]));
+
+    // ABORT from the stored LWM to the stored NEXT, then fenced operations
+    foreach (streams[i]) begin
+      hold_peer(streams[i]);
+      for (int k = 0; k < 5; k++) send_op(streams[i], 0);
+    end
+    foreach (streams[i]) wait_seen(streams[i], int'(start[i]) + TARGET + 5);
+    foreach (streams[i]) stream_command(OPCODE_RESET, streams[i]);
+    wait_command_idle();
+    drain();
+    foreach (streams[i]) peer_release(streams[i]);
+    for (int k = 0; k < 16; k++) foreach (streams[i]) send_op(streams[i], k % 4 == 1);
+    settle();
+    check_counters();
+    peer_on = 0;
+  endtask
+
   // Full window, stall and release. A lagging selective base whose 40 bits
   // behind the LWM would alias onto sequences 216 to 255 if not masked.
   task automatic full_window(int full);
@@ -1490,6 +1765,118 @@ module lira_oct_tb;
     end
   endtask
 
+  // With a full window the LWM steps once around the bitmap. Each step
+  // acknowledges the LWM through selective bit k of a base k behind it. Bits 0
+  // to k-1 name sequences behind the LWM, whose bitmap positions are the top of
+  // the window and must stay clear.
+  task automatic lagging_base_sweep(int stream);
+    int lwm;
+    lwm = int'(peer_lwm[stream]);
+    send_ops_paced(stream, 256);
+    wait_seen(stream, lwm + 256, 4000);
+    for (int step = 0; step < 256; step++) begin
+      int lag;
+      lag = 1 + (step * 37) % 63;
+      send_ack(stream, 24'(lwm), 24'(lwm - lag), (64'h1 << (lag + 1)) - 64'h1);
+      lwm++;
+      wait_lwm(stream, lwm);
+      if (peer_lwm[stream] != 24'(lwm)) return;
+      send_op(stream, 0);
+      wait_seen(stream, lwm + 256);
+    end
+    send_ack(stream, 24'(lwm + 256), 24'd0, 0);
+    wait_lwm(stream, lwm + 256);
+  endtask
+
+  // One operation per cycle, so that callers on both pipes interleave theirs
+  // on op_in. A long run of one stream is stamped at half rate only.
+  task automatic send_ops_paced(int stream, int count);
+    repeat (count) begin
+      send_op(stream, 0);
+      wait_cycles(1);
+    end
+  endtask
+
+  // Retires whose run wraps past bit 255 and stops at a chosen bit, which
+  // covers every position within a group and every group. Only a wrapped run
+  // takes its first zero from the search over the whole bitmap. Even cases
+  // retire with one cumulative sequence. Odd cases store the bits above the
+  // wrap first, then close the run with a selective part based below bit 255.
+  task automatic wrap_retires(int stream);
+    int stops[$];
+    int lwm;
+    stops = '{0, 17, 34, 51, 68, 85, 102, 119, 127, 136, 142, 153, 170, 187, 204, 221, 238, 254};
+    lwm   = int'(peer_lwm[stream]);
+    foreach (stops[k]) begin
+      int start_bit;
+      int start;
+      int lap;
+      int last;
+      start_bit = stops[k] + 1 + (254 - stops[k]) * (k % 4) / 3;
+      start     = lwm + (start_bit - lwm % 256 + 256) % 256;
+      lap       = start + 256 - start_bit;
+      last      = lap + stops[k];
+
+      // LWM moved to the start bit
+      if (start != lwm) begin
+        send_ops_paced(stream, start - lwm);
+        wait_seen(stream, start, 4000);
+        send_ack(stream, 24'(start), 24'd0, 0);
+        wait_lwm(stream, start);
+      end
+
+      send_ops_paced(stream, last - start);
+      wait_seen(stream, last, 4000);
+      if (k % 2 == 0) begin
+        send_ack(stream, 24'(last), 24'd0, 0);
+      end else begin
+        int top;
+        int span;
+        for (int chunk = 0; chunk < stops[k]; chunk += 64) begin
+          span = (stops[k] - chunk < 64) ? stops[k] - chunk : 64;
+          send_ack(stream, 24'(start), 24'(lap + chunk), (span == 64) ? '1 : (64'h1 << span) - 64'h1);
+        end
+        top  = (lap - start < 40) ? lap - start : 40;
+        span = top + ((stops[k] < 64 - top) ? stops[k] : 64 - top);
+        send_ack(stream, 24'(lap - top), 24'(lap - top), (span == 64) ? '1 : (64'h1 << span) - 64'h1);
+      end
+      wait_lwm(stream, last);
+      lwm = last;
+    end
+  endtask
+
+  // Wrapped runs that stop at the first bit of groups 1 to 15. The run starts
+  // one bit above its stop, so every other bit of the stop's group is set and
+  // the search over the whole bitmap must return bit 0 of that group.
+  task automatic wrap_group_starts(int stream);
+    int lwm;
+    lwm = int'(peer_lwm[stream]);
+    for (int group = 1; group < 16; group++) begin
+      int stop_bit;
+      int start;
+      int last;
+      stop_bit = 16 * group;
+      start    = lwm + (stop_bit + 1 - lwm % 256 + 256) % 256;
+      last     = start + 255;
+
+      // LWM moved one bit above the stop
+      if (start != lwm) begin
+        send_ops_paced(stream, start - lwm);
+        wait_seen(stream, start, 4000);
+        send_ack(stream, 24'(start), 24'd0, 0);
+        wait_lwm(stream, start);
+      end
+
+      // One cumulative retire across bit 255
+      send_ops_paced(stream, last - start);
+      wait_seen(stream, last, 4000);
+      send_ack(stream, 24'(last), 24'd0, 0);
+      wait_lwm(stream, last);
+      if (peer_lwm[stream] != 24'(last)) return;
+      lwm = last;
+    end
+  endtask
+
   // ===========================================================================
   // errors: stale, duplicate, ahead and disabled events, counted exactly
   // ===========================================================================
@@ -1960,6 +2347,178 @@ module lira_oct_tb;
     drain();
   endtask
 
+  // Two filler operations take the op_out register and its skid register.
+  // The next release of the pipe then stops in the pipe's output channel.
+  task automatic hold_op_out(int filler);
+    sink_mode = 2;
+    send_op(filler, 0);
+    send_op(filler, 0);
+    wait_cycles(20);
+  endtask
+
+  // Fenced operation released into the output channel
+  task automatic release_into_channel(int held, int filler, bit [23:0] first);
+    send_op(held, 0);
+    wait_seen(held, int'(first) + 1);
+    hold_op_out(filler);
+    send_op(held, 1);
+    wait_cycles(20);
+    send_ack(held, first + 24'd1, first + 24'd1, 0);
+    wait_cycles(30);
+  endtask
+
+  // A follower parked behind a released operation is released at once
+  task automatic follower_behind_offered(int position, int held, int filler);
+    bit [23:0] first;
+    first = peer_seen[held];
+    release_into_channel(held, filler, first);
+
+    // Follower parks behind it
+    send_op(held, 0);
+    wait_cycles(30);
+
+    // Both leave once op_out runs
+    sink_mode = 0;
+    wait_seen(held, int'(first) + 3, 200);
+    if (peer_seen[held] != first + 24'd3) begin
+      note($sformatf("follower stuck behind the operation released with %0d entries parked below it", position));
+      return;
+    end
+    send_ack(held, first + 24'd3, first + 24'd3, 0);
+    wait_lwm(held, int'(first) + 3);
+  endtask
+
+  // The released operation stays in the output channel across a reset of its
+  // stream. A fenced operation of another stream that parks next must still
+  // leave once its LWM reaches it.
+  task automatic reset_behind_offered(int position, int held, int other, int filler);
+    bit [23:0] first;
+    bit [23:0] other_first;
+    first       = peer_seen[held];
+    other_first = peer_seen[other];
+    send_op(other, 0);
+    wait_seen(other, int'(other_first) + 1);
+    release_into_channel(held, filler, first);
+
+    // Reset, then park the other fence
+    stream_command(OPCODE_RESET, held);
+    wait_lwm(held, int'(first) + 2, 600);
+    send_op(other, 1);
+    wait_cycles(30);
+
+    // Drain op_out and release the other fence
+    sink_mode = 0;
+    wait_cycles(20);
+    send_ack(other, other_first + 24'd1, other_first + 24'd1, 0);
+    wait_seen(other, int'(other_first) + 2, 200);
+    if (peer_seen[other] != other_first + 24'd2) begin
+      note($sformatf("fenced operation lost after a reset with %0d entries parked below the offered one", position));
+      return;
+    end
+    send_ack(other, other_first + 24'd2, other_first + 24'd2, 0);
+    wait_lwm(other, int'(other_first) + 2);
+  endtask
+
+  // Stream reset while its fenced operation is parked and a direct operation
+  // of another stream waits in the output channel. The parked operation takes
+  // the entry that the release just before has left, so the channel's entry
+  // index equals it, and the entry must be dropped all the same.
+  task automatic reset_beside_direct(int position, int leader, int stream, int filler);
+    bit [23:0] leader_first;
+    bit [23:0] first;
+    bit [23:0] seen_before;
+
+    leader_first = peer_seen[leader];
+    first        = peer_seen[stream];
+
+    // Fence release through the buffer
+    send_op(leader, 0);
+    wait_seen(leader, int'(leader_first) + 1);
+    send_op(leader, 1);
+    wait_cycles(20);
+    send_ack(leader, leader_first + 24'd1, leader_first + 24'd1, 0);
+    wait_seen(leader, int'(leader_first) + 2);
+    wait_cycles(10);
+
+    // Fenced operation parks in the freed entry
+    send_op(stream, 0);
+    wait_seen(stream, int'(first) + 1);
+    send_op(stream, 1);
+    wait_cycles(20);
+
+    // Direct operation held in the output channel
+    hold_op_out(filler);
+    send_op(filler, 0);
+    wait_cycles(20);
+
+    // Reset with the channel still full
+    seen_before = model.next_seen[stream];
+    stream_command(OPCODE_RESET, stream);
+    wait_lwm(stream, int'(first) + 2, 600);
+    sink_mode = 0;
+    wait_cycles(30);
+    if (model.next_seen[stream] != seen_before)
+      bench_fail($sformatf("stream %0d: operation parked at entry %0d left op_out after its RESET", stream, position));
+
+    // The stream runs on after the reset
+    send_op(stream, 0);
+    wait_seen(stream, int'(first) + 3, 400);
+    if (peer_seen[stream] != first + 24'd3)
+      note($sformatf("stream %0d stuck after a RESET that left entry %0d parked", stream, position));
+  endtask
+
+  // An entry at every position in turn, with a waiting fence and its
+  // followers holding the entries below, one more each round. The offered
+  // sweep holds a released operation in the output channel at that entry,
+  // the direct sweep parks an operation there beside a direct one.
+  task automatic entry_sweep(int pipe, bit direct);
+    int        first_local;
+    int        blocker;
+    int        second;
+    int        third;
+    int        filler;
+    int        errors_before;
+    int        blockers;
+    bit [23:0] blocker_first;
+
+    first_local = direct ? 90 : 60;
+    blocker     = stream_of(pipe, first_local);
+    second      = stream_of(pipe, first_local + 1);
+    third       = stream_of(pipe, first_local + 2);
+    filler      = stream_of(pipe, first_local + 3);
+    hold_peer(blocker);
+    hold_peer(second);
+    hold_peer(third);
+    blocker_first = peer_seen[blocker];
+    send_op(blocker, 0);
+    wait_seen(blocker, int'(blocker_first) + 1);
+
+    // A failed step leaves operations owed, and the sweep stops there
+    errors_before = bench_errors + model.errors;
+    blockers      = 0;
+    for (int position = 0; position < 32 && bench_errors + model.errors == errors_before; position++) begin
+      if (position > 0) begin
+        send_op(blocker, position == 1);
+        blockers++;
+        wait_cycles(15);
+      end
+      if (direct) begin
+        reset_beside_direct(position, second, third, filler);
+      end else begin
+        follower_behind_offered(position, second, filler);
+        if (bench_errors + model.errors == errors_before) reset_behind_offered(position, second, third, filler);
+      end
+    end
+
+    // Fence and its followers leave in order
+    send_ack(blocker, blocker_first + 24'd1, blocker_first + 24'd1, 0);
+    wait_seen(blocker, int'(blocker_first) + 1 + blockers, 1000);
+    peer_release(blocker);
+    peer_release(second);
+    peer_release(third);
+    drain();
+  endtask
+
   task automatic test_fence();
     start_up(64);
     peer_on = 1;
@@ -1971,6 +2530,10 @@ module lira_oct_tb;
     fence_unit(1, 150);
     reset_while_offered(0);
     reset_while_offered(1);
+    entry_sweep(0, 0);
+    entry_sweep(1, 0);
+    entry_sweep(0, 1);
+    entry_sweep(1, 1);
 
     // Mixed fences on both pipes with random backpressure
     traffic_streams.delete();
@@ -1983,9 +2546,84 @@ module lira_oct_tb;
     settle();
     sink_mode = 0;
     check_counters();
+
+    // Output merge between the pipes
+    merge_throughput();
+    merge_one_sided(0);
+    merge_one_sided(1);
+    check_counters();
     model.check_drained();
   endtask
 
+  // Operation rate with streams spread evenly over both pipes, no fence,
+  // op_out_ready high and prompt credits
+  task automatic merge_throughput();
+    longint start_cycle;
+    longint start_ops;
+    longint rate;
+    traffic_streams.delete();
+    for (int i = 0; i < 64; i++) traffic_streams.push_back(380 + i);
+    traffic_fence_percent = 0;
+    sink_mode             = 0;
+    peer_on               = 1;
+    traffic_on            = 1;
+    wait_cycles(500);
+    start_cycle = cycle;
+    start_ops   = ops_out;
+    wait_cycles(2000);
+    rate = (ops_out - start_ops) * 1000 / (cycle - start_cycle);
+    note($sformatf("merge: %0d operations per 1,000 cycles over both pipes", rate));
+    if (rate < 990) bench_fail($sformatf("%0d operations per 1,000 cycles, below the specification's 990", rate));
+    settle();
+  endtask
+
+  // One pipe loaded without a break while op_out takes one operation in four
+  // cycles, so that pipe always has an offer ready. Operations of the other
+  // pipe, direct and released from the fence unit, must still leave while the
+  // load runs.
+  task automatic merge_one_sided(int loaded);
+    int probe;
+    traffic_streams.delete();
+    for (int i = 0; i < 16; i++) traffic_streams.push_back(stream_of(loaded, 225 + i));
+    probe                 = stream_of(1 - loaded, 242);
+    traffic_fence_percent = 0;
+    sink_mode             = 1;
+    peer_on               = 1;
+    traffic_on            = 1;
+    paced_sink(300);
+    for (int i = 0; i < 3; i++) begin
+      bit [23:0] target;
+      int        waited;
+      send_op(probe, 0);
+      send_op(probe, 1);
+      target = peer_seen[probe] + 24'd2;
+      waited = 0;
+      while (peer_seen[probe] != target && waited < 2000) begin
+        paced_sink(1);
+        waited++;
+      end
+      if (peer_seen[probe] != target) begin
+        bench_fail($sformatf("stream %0d: operations of pipe %0d never left op_out beside the load of pipe %0d",
+                             probe, 1 - loaded, loaded));
+        break;
+      end
+      note($sformatf("stream %0d left op_out %0d cycles after it was queued, beside the load of pipe %0d",
+                     probe, waited, loaded));
+      paced_sink(40);
+    end
+    sink_ready_percent = 100;
+    settle();
+    sink_mode = 0;
+  endtask
+
+  // op_out_ready high in one cycle of four and never twice in a row
+  task automatic paced_sink(int cycles);
+    repeat (cycles) begin
+      @(negedge clk_core);
+      sink_ready_percent = (cycle % 4 == 0) ? 100 : 0;
+    end
+  endtask
+
   // Protocol model trace messages_reset_stale_release_point. A released fenced
   // operation is held on op_out while the stream is reset again and again with
   // operations arriving, then the operations still owed must leave in order
@@ -2154,9 +2792,41 @@ module lira_oct_tb;
     wait_cycles(300);
     settle();
     check_counters();
+
+    enable_all_in_traffic();
     model.check_drained();
   endtask
 
+  // ENABLE_ALL with traffic running on both pipes, where no operation of an
+  // enabled stream may be lost, then after DISABLEs of the first and last
+  // streams of each pipe
+  task automatic enable_all_in_traffic();
+    int edges[4];
+    edges = '{0, 1, 510, 511};
+    traffic_streams.delete();
+    for (int i = 0; i < 24; i++) traffic_streams.push_back(320 + 7 * i);
+    traffic_fence_percent = 10;
+    peer_cumulative_only  = 0;
+    peer_on               = 1;
+    traffic_on            = 1;
+    wait_cycles(200);
+    stream_command(OPCODE_ENABLE_ALL, 0);
+    wait_command_idle();
+    wait_cycles(200);
+    settle();
+    check_counters();
+
+    foreach (edges[i]) stream_command(OPCODE_DISABLE, edges[i]);
+    wait_command_idle();
+    drain();
+    foreach (edges[i]) send_op(edges[i], 0);
+    drain();
+    enable_all();
+    foreach (edges[i]) for (int k = 0; k < 4; k++) send_op(edges[i], k == 2);
+    settle();
+    check_counters();
+  endtask
+
   // ===========================================================================
   // credits: completions held without credits, and the credit register
   // ===========================================================================
@@ -2184,6 +2854,7 @@ module lira_oct_tb;
     settle();
     check_counters();
     check_credit_register();
+    credits_from_zero();
 
     // Credit count up to the receiver's limit of 255
     credits_owed = 255 - model.credits;
@@ -2198,6 +2869,59 @@ module lira_oct_tb;
     model.check_drained();
   endtask
 
+  // Completions wait with the count at zero, then credits come back one at a
+  // time and in short runs. Each credit must send one waiting completion in
+  // the next cycle. Between single credits a buffer read lands in a head
+  // register instead of going out.
+  task automatic credits_from_zero();
+    localparam int ACKS = 10;
+    int        streams[4];
+    bit [23:0] start[4];
+    int        runs[$];
+    longint    produced;
+
+    peer_on     = 0;
+    credit_mode = 1;
+    foreach (streams[i]) begin
+      streams[i] = stream_of(i % 2, 100 + i / 2);
+      start[i]   = peer_seen[streams[i]];
+      for (int k = 0; k < ACKS; k++) send_op(streams[i], 0);
+    end
+    foreach (streams[i]) wait_seen(streams[i], int'(start[i]) + ACKS);
+
+    // One completion per acknowledgment, against the count left from settle
+    produced = completions + 4 * ACKS;
+    for (int k = 1; k <= ACKS; k++)
+      foreach (streams[i]) send_ack(streams[i], start[i] + 24'(k), 24'd0, 64'd0);
+    while (ack_queue.size() > 0) @(negedge clk_core);
+    wait_cycles(ACK_DRAIN_CYCLES);
+
+    // 22 credits in all, so at least that many completions must wait
+    runs = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 4, 5};
+    if (model.credits != 0 || produced - completions < 22)
+      bench_fail($sformatf("stimulus: %0d credits left and %0d completions waiting", model.credits, produced - completions));
+    foreach (runs[r]) begin
+      @(negedge clk_core);
+      #0.1;
+      credit_requests = runs[r];
+
+      // The credits are on cpl_credit from the next falling edge
+      @(negedge clk_core);
+      for (int i = 0; i < runs[r]; i++) begin
+        @(negedge clk_core);
+        if (!cpl_valid)
+          bench_fail($sformatf("no completion in the cycle after credit %0d of a run of %0d, returned at a zero count",
+                               i + 1, runs[r]));
+      end
+      wait_cycles(5);
+    end
+
+    credit_mode = 0;
+    drain();
+    check_credit_register();
+    peer_on = 1;
+  endtask
+
   // ===========================================================================
   // random: mixed traffic, backpressure, credit gaps and stream commands
   // ===========================================================================
@@ -2255,13 +2979,13 @@ module lira_oct_tb;
     case (test_name)
       "workload":     begin cycle_limit = 30000;  test_workload();     end
       "latency":      begin cycle_limit = 20000;  test_latency();      end
-      "core_reset":   begin cycle_limit = 50000;  test_core_reset();   end
-      "ring_reset":   begin cycle_limit = 100000; test_ring_reset();   end
+      "core_reset":   begin cycle_limit = 75000;  test_core_reset();   end
+      "ring_reset":   begin cycle_limit = 150000; test_ring_reset();   end
       "reset_sweep":  begin cycle_limit = 200000; test_reset_sweep();  end
-      "window":       begin cycle_limit = 80000;  test_window();       end
+      "window":       begin cycle_limit = 220000; test_window();       end
       "errors":       begin cycle_limit = 160000; test_errors();       end
-      "fence":        begin cycle_limit = 40000;  test_fence();        end
-      "stream_reset": begin cycle_limit = 60000;  test_stream_reset(); end
+      "fence":        begin cycle_limit = 240000; test_fence();        end
+      "stream_reset": begin cycle_limit = 130000; test_stream_reset(); end
       "credits":      begin cycle_limit = 50000;  test_credits();      end
       "random":       begin cycle_limit = 50000;  test_random();       end
       default:        bench_fail($sformatf("unknown test %s", test_name));
@@ -2299,6 +3023,7 @@ module lira_oct_tb;
     credits_owed          = 0;
     initial_credits       = 0;
     credit_in_reset       = 0;
+    credit_requests       = 0;
     traffic_on            = 0;
     traffic_fence_percent = 0;
     traffic_pipe_turn     = 0;

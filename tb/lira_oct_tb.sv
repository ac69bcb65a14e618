// -----------------------------------------------------------------------------
// lira_oct_tb.sv  Self-checking top-level testbench of Lira-OCT
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lira_oct_tb;

  import lira_ref_model::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam bit [3:0] NODE_ID      = 4'hA;
  localparam int       INIT_CYCLES  = 256;
  localparam int       RING_TIMEOUT = 400;
  localparam real      RING_PERIOD_NS = 10.0;

  // A full buffer region of 64 acknowledgments plus the 4-entry pipe queue, at
  // one every three cycles, can still be working with nothing visible outside.
  localparam int       ACK_DRAIN_CYCLES = 3 * (64 + 4) + 40;

  localparam bit [3:0] RING_WRITE          = 4'd1;
  localparam bit [3:0] RING_READ           = 4'd2;
  localparam bit [3:0] RING_WRITE_RESPONSE = 4'd9;
  localparam bit [3:0] RING_READ_RESPONSE  = 4'd10;
  localparam bit [3:0] RING_ERROR_RESPONSE = 4'd14;
  localparam bit [3:0] RING_NO_RESPONSE    = 4'd0;

  localparam bit [7:0] REG_STATUS      = 8'h00;
  localparam bit [7:0] REG_STREAM_CMD  = 8'h01;
  localparam bit [7:0] REG_RING_ERRORS = 8'h02;
  localparam bit [7:0] REG_CPL_CREDITS = 8'h03;
  localparam bit [7:0] REG_ERR_BASE    = 8'h10;

  real    core_period_ns;
  real    ring_period_ns;
  string  test_name;
  int     seed;
  longint cycle_limit;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         op_in_valid;
  logic         op_in_ready;
  logic [64:0]  op_in_data;
  logic         op_out_valid;
  logic         op_out_ready;
  logic [95:0]  op_out_data;
  logic         ack_in_valid;
  logic         ack_in_ready;
  logic [120:0] ack_in_data;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_credit;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [3:0]   ring_node_id;

  lira_oct dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .op_in_valid    (op_in_valid),
    .op_in_ready    (op_in_ready),
    .op_in_data     (op_in_data),
    .op_out_valid   (op_out_valid),
    .op_out_ready   (op_out_ready),
    .op_out_data    (op_out_data),
    .ack_in_valid   (ack_in_valid),
    .ack_in_ready   (ack_in_ready),
    .ack_in_data    (ack_in_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_credit     (cpl_credit),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id)
  );

  reference_model model;

  // ===========================================================================
  // Bench state
  // ===========================================================================
  int     bench_errors;
  longint cycle;
  longint ring_cycle;

  // Core reset tracking, in clk_core cycles
  bit     core_reset_pin;
  bit     core_in_reset;
  bit     core_initializing;
  longint core_low_seen;
  longint core_high_seen;
  int     core_resets;

  // Operation and acknowledgment sources
  bit [64:0]  op_queue[$];
  bit [120:0] ack_queue[$];
  longint     acks_in;
  longint     ops_out;
  longint     completions;
  longint     last_ack_handshake;
  int         worst_latency;
  bit         latency_armed;

  // op_out sink: 0 always ready, 1 random, 2 held low
  int         sink_mode;
  int         sink_ready_percent;
  bit         last_out_valid;
  bit         last_out_ready;
  bit [95:0]  last_out_data;

  // Completion receiver
  int         credit_mode;
  int         credits_owed;
  int         initial_credits;
  int         credit_quiet;
  bit         credit_in_reset;
  int         credit_requests;

  // Traffic generator
  bit         traffic_on;
  int         traffic_streams[$];
  int         traffic_fence_percent;
  int         traffic_rate_percent;
  int         traffic_pipe_turn;
  longint     descriptor_serial;

  // Peer that acknowledges what it has seen
  bit         peer_on;
  int         peer_rate_percent;
  bit         peer_cumulative_only;
  bit         peer_hold [512];
  bit         peer_queued[512];
  bit [23:0]  peer_seen [512];
  bit [23:0]  peer_acked[512];
  bit [23:0]  peer_lwm  [512];
  bit         peer_holes;
  bit         peer_hole_open[512];
  bit [23:0]  peer_hole_base[512];
  int         peer_hole_span[512];
  int         peer_pending[$];

  // Ring master
  bit [7:0]   ring_frame_bytes[$];
  bit [3:0]   ring_response_type[$];
  bit [7:0]   ring_response_address[$];
  bit [31:0]  ring_response_data[$];
  bit [8:0]   ring_in_log[longint];
  bit         ring_forward_expected[longint];
  int         ring_errors_expected;
  bit         ring_busy_master;
  bit         ring_started;
  bit         ring_trace;
  int         ring_frames_forwarded;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] cycle %0d: %s", $time, cycle, text);
  endfunction

  task automatic finish_run();
    model.check_offsets();
    if (model.errors == 0 && bench_errors == 0) begin
      $display("model: %0d ops in, %0d stamped, %0d acks, %0d retires, %0d aborts",
               model.ops_accepted, model.ops_stamped, model.acks_sent, model.retires, model.aborts);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d model errors, %0d bench errors", model.errors, bench_errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // Each clock reads its own period so that it never runs on an unset value
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;
    clk_core = 0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    ring_period_ns = RING_PERIOD_NS;
    clk_ring       = 0;
    #3.3;
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("sources %0d ops %0d acks, op_out_valid %b, credits owed %0d, peer queue %0d, ring busy %b",
               op_queue.size(), ack_queue.size(), op_out_valid, credits_owed, peer_pending.size(), ring_busy_master);
      foreach (op_queue[i]) $display("waiting operation: stream %0d fence %b", op_queue[i][8:0], op_queue[i][64]);
      for (int s = 0; s < 512; s++)
        if (model.unseen_ops(9'(s)) > 0 || peer_hold[s])
          $display("stream %0d: %0d operations unseen, seen up to %0d, LWM %0d, enabled %b, hold %b",
                   s, model.unseen_ops(9'(s)), peer_seen[s], peer_lwm[s], model.enabled[s], peer_hold[s]);
      finish_run();
    end
  end

  // ===========================================================================
  // Core reset tracking
  // ===========================================================================
  // rst_core_n changes just after a falling edge. The first synchronizer flop
  // takes it on the next rising edge, so readies must be low one cycle after
  // the change is first seen and the outputs idle one cycle later.
  always @(negedge clk_core) begin
    if (!rst_core_n && core_reset_pin) begin
      core_reset_pin = 0;
      core_low_seen  = cycle;
    end
    if (rst_core_n && !core_reset_pin) begin
      core_reset_pin = 1;
      core_high_seen = cycle;
    end
    if (!core_reset_pin && !core_in_reset && cycle >= core_low_seen + 2) begin
      core_in_reset     = 1;
      core_initializing = 1;
      core_resets++;
      reset_bench_core_state();
    end
    if (core_reset_pin && core_in_reset) core_in_reset = 0;
    if (core_initializing && !core_in_reset && op_in_ready && ack_in_ready) begin
      core_initializing = 0;
      note($sformatf("core ready %0d cycles after reset release", cycle - core_high_seen));
    end
    if (core_initializing && core_reset_pin && cycle > core_high_seen + INIT_CYCLES + 8)
      bench_fail("readies still low 264 cycles after the release of rst_core_n");
  end

  function automatic void reset_bench_core_state();
    model.core_reset();
    for (int s = 0; s < 512; s++) begin
      peer_seen[s]   = 0;
      peer_acked[s]  = 0;
      peer_lwm[s]    = 0;
      peer_queued[s] = 0;
    end
    peer_pending.delete();
    for (int s = 0; s < 512; s++) peer_hole_open[s] = 0;
    credits_owed = 0;
  endfunction

  // ===========================================================================
  // op_in and ack_in sources
  // ===========================================================================
  always @(negedge clk_core) begin
    bit must_be_low;
    must_be_low = (!core_reset_pin && cycle >= core_low_seen + 1) ||
                  (core_initializing && cycle < core_high_seen + INIT_CYCLES);
    if (core_resets > 0 && must_be_low) begin
      if (op_in_ready)  bench_fail("op_in_ready high while the core is in reset or initializing");
      if (ack_in_ready) bench_fail("ack_in_ready high while the core is in reset or initializing");
    end

    // Operations
    if (op_queue.size() > 0) begin
      op_in_valid = 1;
      op_in_data  = op_queue[0];
      if (op_in_ready) begin
        model.op_accepted(op_queue[0]);
        void'(op_queue.pop_front());
      end
    end else begin
      op_in_valid = 0;
      op_in_data  = {$urandom, $urandom, $urandom};
    end

    // Acknowledgments
    if (ack_queue.size() > 0) begin
      ack_in_valid = 1;
      ack_in_data  = ack_queue[0];
      if (ack_in_ready) begin
        model.ack_accepted(ack_queue[0]);
        void'(ack_queue.pop_front());
        acks_in++;
        last_ack_handshake = cycle + 1;
        latency_armed      = 1;
      end
    end else begin
      ack_in_valid = 0;
      ack_in_data  = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ===========================================================================
  // op_out sink and completion receiver
  // ===========================================================================
  always @(negedge clk_core) begin
    bit pulse;
    bit settling;

    // At power-up the synchronizer starts unknown, so the reset reaches the
    // output registers one edge later than in a run. Nothing is judged before.
    settling = core_resets == 1 && cycle < core_low_seen + 3;

    if (core_resets == 0) begin
      op_out_ready = 0;
      cpl_credit   = 0;
    end else begin

    // Outputs idle in reset
    if ((core_in_reset || core_initializing) && !settling) begin
      if (op_out_valid && cycle >= core_low_seen + 2) bench_fail("op_out_valid high while the core is in reset or initializing");
      if (cpl_valid && cycle >= core_low_seen + 2)    bench_fail("cpl_valid high while the core is in reset or initializing");
    end

    // Offered operation held until taken
    if (last_out_valid && !last_out_ready && !(core_in_reset || cycle < core_low_seen + 3)) begin
      if (!op_out_valid) bench_fail("op_out_valid withdrawn before op_out_ready");
      else if (op_out_data != last_out_data) bench_fail($sformatf("op_out_data changed while waiting: %h to %h", last_out_data, op_out_data));
    end

    case (sink_mode)
      0:       op_out_ready = 1;
      1:       op_out_ready = ($urandom_range(99) < sink_ready_percent);
      default: op_out_ready = 0;
    endcase
    if (op_out_valid && op_out_ready && !settling) begin
      model.op_seen(op_out_data);
      peer_op_seen(op_out_data);
      ops_out++;
    end
    last_out_valid = op_out_valid;
    last_out_ready = op_out_ready;
    last_out_data  = op_out_data;

    // Completions
    if (cpl_valid && !settling) begin
      model.completion_seen(cpl_data);
      peer_completion_seen(cpl_data);
      completions++;
      credits_owed++;
      if (latency_armed) begin
        int latency;
        latency       = int'(cycle + 1 - last_ack_handshake);
        latency_armed = 0;
        if (latency > worst_latency) worst_latency = latency;
      end
    end

    // Credits: none in reset or in the three quiet cycles after it
    pulse = 0;
    if (core_reset_pin && cycle >= core_high_seen + credit_quiet && credits_owed > 0 &&
        (credit_mode == 0 || credit_requests > 0)) begin
      pulse = 1;
      credits_owed--;
      if (credit_requests > 0) credit_requests--;
    end
    if (credit_in_reset && core_in_reset) pulse = 1;
    cpl_credit = pulse;
    if (!core_in_reset && core_reset_pin) model.credit_cycle(cpl_valid, pulse);
    end
  end

  // ===========================================================================
  // Traffic generator
  // ===========================================================================
  function automatic bit [64:0] make_op(int stream, bit fence);
    bit [63:0] descriptor;
    descriptor_serial++;
    descriptor = {descriptor_serial[31:0], 7'($urandom), 16'($urandom), 9'(stream)};
    return {fence, descriptor};
  endfunction

  task automatic send_op(int stream, bit fence);
    op_queue.push_back(make_op(stream, fence));
  endtask

  always @(negedge clk_core) begin
    if (traffic_on && op_queue.size() < 3 && traffic_streams.size() > 0 && $urandom_range(99) < traffic_rate_percent) begin
      int pick;
      int stream;
      pick   = $urandom_range(traffic_streams.size() - 1);
      stream = traffic_streams[pick];
      if (stream % 2 != traffic_pipe_turn) begin
        for (int i = 0; i < traffic_streams.size(); i++) begin
          int other;
          other = traffic_streams[(pick + i) % traffic_streams.size()];
          if (other % 2 == traffic_pipe_turn) begin
            stream = other;
            break;
          end
        end
      end
      traffic_pipe_turn = 1 - traffic_pipe_turn;
      send_op(stream, $urandom_range(99) < traffic_fence_percent);
    end
  end

  // ===========================================================================
  // Peer acknowledging what has left op_out
  // ===========================================================================
  function automatic void peer_queue(int stream);
    if (!peer_queued[stream] && !peer_hold[stream] && peer_seen[stream] != peer_acked[stream]) begin
      peer_queued[stream] = 1;
      peer_pending.push_back(stream);
    end
  endfunction

  function automatic void peer_op_seen(bit [95:0] data);
    int        stream;
    bit [23:0] sequence_number;
    stream          = data[8:0];
    sequence_number = data[87:64];
    if (distance(sequence_number + 24'd1, peer_seen[stream]) < HALF_SPACE) peer_seen[stream] = sequence_number + 24'd1;
    peer_queue(stream);
  endfunction

  function automatic void peer_completion_seen(bit [63:0] data);
    int        stream;
    bit [23:0] last;
    stream = data[61:53];
    last   = data[23:0];
    peer_lwm[stream] = last;
    if (data[63:62] == KIND_ABORT) peer_hole_open[stream] = 0;
    if (distance(last, peer_acked[stream]) < HALF_SPACE) peer_acked[stream] = last;
    if (distance(last, peer_seen[stream]) < HALF_SPACE) peer_seen[stream] = last;
  endfunction

  function automatic bit [120:0] make_ack(int stream, bit [23:0] cumulative, bit [23:0] base, bit [63:0] selective);
    return {9'(stream), cumulative, base, selective};
  endfunction

  task automatic send_ack(int stream, bit [23:0] cumulative, bit [23:0] base, bit [63:0] selective);
    ack_queue.push_back(make_ack(stream, cumulative, base, selective));
  endtask

  always @(negedge clk_core) begin
    if (peer_on && ack_queue.size() < 2 && peer_pending.size() > 0 && $urandom_range(99) < peer_rate_percent) begin
      int        stream;
      int        span;
      bit [23:0] from;
      bit [63:0] selective;
      stream = peer_pending.pop_front();
      peer_queued[stream] = 0;
      if (peer_hole_open[stream]) begin
        // Fill the holes left by the previous acknowledgment of the stream
        bit [23:0] hole_end;
        peer_hole_open[stream] = 0;
        from     = peer_hole_base[stream];
        span     = peer_hole_span[stream];
        hole_end = from + 24'(span);
        send_ack(stream, from, from, ((64'h1 << span) - 64'h1) & 64'h5555_5555_5555_5555);
        if (distance(hole_end, peer_acked[stream]) < HALF_SPACE) peer_acked[stream] = hole_end;
        peer_queue(stream);
      end else if (!peer_hold[stream] && peer_seen[stream] != peer_acked[stream]) begin
        from = peer_acked[stream];
        span = distance(peer_seen[stream], from);
        if (peer_holes && span >= 2 && span < 64 && $urandom_range(3) == 0) begin
          // Odd offsets only, so the bitmap keeps holes for a while
          send_ack(stream, from, from, ((64'h1 << span) - 64'h1) & 64'hAAAA_AAAA_AAAA_AAAA);
          peer_hole_open[stream] = 1;
          peer_hole_base[stream] = from;
          peer_hole_span[stream] = span;
          peer_queued[stream]    = 1;
          peer_pending.push_back(stream);
        end else if (peer_cumulative_only || span > 64 || $urandom_range(3) != 0) begin
          send_ack(stream, peer_seen[stream], from - 24'(span), {$urandom, $urandom});
          // The lagging selective part names only sequences behind the cumulative one
          ack_queue[$][63:0] = (span >= 64) ? '0 : (64'hFFFF_FFFF_FFFF_FFFF >> (64 - span)) & ack_queue[$][63:0];
          peer_acked[stream] = peer_seen[stream];
        end else begin
          selective = (span >= 64) ? 64'hFFFF_FFFF_FFFF_FFFF : (64'h1 << span) - 64'h1;
          send_ack(stream, from, from, selective);
          peer_acked[stream] = peer_seen[stream];
        end
      end
    end
  end

  function automatic void peer_release(int stream);
    peer_hold[stream] = 0;
    peer_queue(stream);
  endfunction

  // ===========================================================================
  // Ring domain
  // ===========================================================================
  always @(negedge clk_ring) begin
    if (!rst_ring_n) ring_started = 1;
  end

  // Frames leaving the node: forwarded ones are checked byte for byte two
  // cycles after they entered, the rest are responses to the master.
  always @(posedge clk_ring) ring_in_log[ring_cycle] = {ring_in_frame, ring_in_data};

  always @(negedge clk_ring) begin
    bit forwarded;
    if (ring_trace) $display("ring %0t cycle %0d in %b %h out %b %h rst %b", $time, ring_cycle, ring_in_frame, ring_in_data, ring_out_frame, ring_out_data, rst_ring_n);
    forwarded = ring_forward_expected.exists(ring_cycle - 2);
    if (forwarded) begin
      if (ring_out_frame != ring_in_log[ring_cycle - 2][8] || (ring_out_frame && ring_out_data != ring_in_log[ring_cycle - 2][7:0]))
        bench_fail($sformatf("ring forward: expected %h two cycles later, got %h", ring_in_log[ring_cycle - 2], {ring_out_frame, ring_out_data}));
      if (ring_out_frame) ring_frames_forwarded++;
    end
    if (ring_in_log.exists(ring_cycle - 8)) ring_in_log.delete(ring_cycle - 8);
    if (ring_forward_expected.exists(ring_cycle - 8)) ring_forward_expected.delete(ring_cycle - 8);

    if (!rst_ring_n || !ring_started) begin
      ring_frame_bytes.delete();
    end else if (ring_out_frame && !forwarded) begin
      ring_frame_bytes.push_back(ring_out_data);
    end else if (ring_frame_bytes.size() > 0) begin
      if (ring_frame_bytes.size() != 6) begin
        bench_fail($sformatf("ring_out frame of %0d bytes", ring_frame_bytes.size()));
      end else if (ring_frame_bytes[0][3:0] != NODE_ID) begin
        bench_fail($sformatf("ring_out frame with node %0d", ring_frame_bytes[0][3:0]));
      end else begin
        ring_response_type.push_back(ring_frame_bytes[0][7:4]);
        ring_response_address.push_back(ring_frame_bytes[1]);
        ring_response_data.push_back({ring_frame_bytes[5], ring_frame_bytes[4], ring_frame_bytes[3], ring_frame_bytes[2]});
      end
      ring_frame_bytes.delete();
    end
  end

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_frame = 0;
      ring_in_data  = 8'($urandom);
    end
  endtask

  // Drive one frame of any length, starting at the next falling edge
  task automatic ring_drive(bit [7:0] bytes[$], bit forward);
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in_frame = 1;
      ring_in_data  = bytes[i];
      if (forward) ring_forward_expected[ring_cycle] = 1;
    end
    @(negedge clk_ring);
    ring_in_frame = 0;
    ring_in_data  = 8'($urandom);
    if (forward) ring_forward_expected[ring_cycle] = 1;
  endtask

  function automatic void ring_request_bytes(ref bit [7:0] bytes[$], input bit [3:0] kind, input bit [3:0] node,
                                             input bit [7:0] address, input bit [31:0] data);
    bytes.delete();
    bytes.push_back({kind, node});
    bytes.push_back(address);
    bytes.push_back(data[7:0]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[31:24]);
  endfunction

  // One request, at most one outstanding
  task automatic ring_access(input bit [3:0] kind, input bit [7:0] address, input bit [31:0] data,
                             output bit [3:0] response_type, output bit [31:0] response_data);
    bit [7:0] bytes[$];
    int       waited;
    wait (!ring_busy_master);
    ring_busy_master = 1;
    ring_response_type.delete();
    ring_response_address.delete();
    ring_response_data.delete();
    ring_request_bytes(bytes, kind, NODE_ID, address, data);
    ring_drive(bytes, 0);
    waited = 0;
    while (ring_response_type.size() == 0 && waited < RING_TIMEOUT && rst_ring_n) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_response_type.size() == 0) begin
      response_type = RING_NO_RESPONSE;
      response_data = 0;
    end else begin
      response_type = ring_response_type[0];
      response_data = ring_response_data[0];
      if (response_type != RING_READ_RESPONSE && response_data != 0)
        bench_fail($sformatf("ring response type %0d carries data %h", response_type, response_data));
      if (ring_response_address[0] != address)
        bench_fail($sformatf("ring response for address %h, expected %h", ring_response_address[0], address));
    end
    ring_busy_master = 0;
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] data);
    bit [3:0] response_type;
    ring_access(RING_READ, address, 0, response_type, data);
    if (response_type != RING_READ_RESPONSE)
      bench_fail($sformatf("ring read of %h: response type %0d", address, response_type));
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] data);
    bit [3:0]  response_type;
    bit [31:0] response_data;
    ring_access(RING_WRITE, address, data, response_type, response_data);
    if (response_type != RING_WRITE_RESPONSE)
      bench_fail($sformatf("ring write of %h: response type %0d", address, response_type));
  endtask

  task automatic ring_expect_error(input bit [3:0] kind, input bit [7:0] address, input bit [31:0] data);
    bit [3:0]  response_type;
    bit [31:0] response_data;
    ring_access(kind, address, data, response_type, response_data);
    if (response_type != RING_ERROR_RESPONSE)
      bench_fail($sformatf("ring request %0d to %h: response type %0d, expected ERROR", kind, address, response_type));
  endtask

  // ===========================================================================
  // Register level
  // ===========================================================================
  task automatic stream_command(int opcode, int stream);
    model.command_issued(opcode, 9'(stream));
    ring_write(REG_STREAM_CMD, {13'd0, 3'(opcode), 7'd0, 9'(stream)});
  endtask

  task automatic wait_command_idle();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) bench_fail("STATUS command busy never cleared");
    else note($sformatf("command busy clear after %0d STATUS reads", polls));
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
      if (status[7:4] != NODE_ID) bench_fail($sformatf("STATUS node id %0d", status[7:4]));
    end while (!status[0] && polls < 200);
    if (!status[0]) bench_fail("STATUS core ready never set");
  endtask

  function automatic bit [7:0] counter_address(int pipe, int counter);
    return REG_ERR_BASE + 8'(4 * pipe + counter);
  endfunction

  task automatic read_counters(output bit [31:0] values[8]);
    for (int i = 0; i < 8; i++) begin
      ring_read(counter_address(i / 4, i % 4), values[i]);
      model.counter_read(i / 4, i % 4, values[i]);
    end
  endtask

  task automatic check_counters();
    bit [31:0] values[8];
    read_counters(values);
  endtask

  // A write to ERR_p_k clears that counter, whatever its data
  task automatic clear_counter(int pipe, int counter, bit [31:0] data = 0);
    bit [3:0]  kind;
    bit [31:0] response;
    model.clear_started(pipe, counter);
    ring_access(RING_WRITE, counter_address(pipe, counter), data, kind, response);
    model.clear_finished(kind == RING_WRITE_RESPONSE);
    if (kind != 4'(model.response_for(1, counter_address(pipe, counter), data, 1)))
      bench_fail($sformatf("write of %h to ERR_%0d_%0d: response type %0d", data, pipe, counter, kind));
  endtask

  // A write to a core register while the core is not ready is refused
  task automatic refused_write(bit [7:0] address, bit [31:0] data);
    bit [3:0]  kind;
    bit [31:0] response;
    ring_access(RING_WRITE, address, data, kind, response);
    if (kind != 4'(model.response_for(1, address, data, 0)))
      bench_fail($sformatf("write of %h to %h before core ready: response type %0d", data, address, kind));
  endtask

  task automatic check_credit_register();
    bit [31:0] value;
    ring_read(REG_CPL_CREDITS, value);
    if (value != model.credits) bench_fail($sformatf("CPL_CREDITS read %0d, expected %0d", value, model.credits));
  endtask

  task automatic check_ring_errors();
    bit [31:0] value;
    ring_read(REG_RING_ERRORS, value);
    if (value != 32'(16'(ring_errors_expected)))
      bench_fail($sformatf("RING_ERRORS read %0d, expected %0d", value, ring_errors_expected));
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Quiet point: sources empty, nothing leaving for a while, credits returned
  task automatic drain(int quiet = 64);
    int idle;
    traffic_on = 0;
    idle = 0;
    while (idle < quiet) begin
      @(negedge clk_core);
      if (op_queue.size() > 0 || ack_queue.size() > 0 || op_out_valid || cpl_valid || credits_owed > 0 ||
          (peer_on && peer_pending.size() > 0) || cycle < last_ack_handshake + ACK_DRAIN_CYCLES)
        idle = 0;
      else
        idle++;
    end
    model.sync();
  endtask

  task automatic core_reset_pulse(int ring_cycles);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 0;
    #(ring_cycles * ring_period_ns);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1;
    credits_owed = initial_credits;
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    @(negedge clk_ring);
    #0.1;
    rst_ring_n = 0;
    ring_in_frame = 0;
    repeat (ring_cycles) @(negedge clk_ring);
    #0.1;
    rst_ring_n = 1;
    ring_errors_expected = 0;
  endtask

  // Power-on: both resets, initialization, every stream enabled
  task automatic start_up(int credits = 64);
    initial_credits = credits;
    fork
      core_reset_pulse(8);
      ring_reset_pulse(8);
    join
    ring_idle(2);
    wait_core_ready();
    enable_all();
  endtask

  // Traffic accepted after cmd busy reads 0 falls after the command
  task automatic enable_all();
    stream_command(OPCODE_ENABLE_ALL, 0);
    wait_command_idle();
    drain();
  endtask

  // Acknowledge everything the peer has seen and wait for the completions
  task automatic settle();
    peer_on = 1;
    for (int s = 0; s < 512; s++) peer_release(s);
    drain();
  endtask

  // ===========================================================================
  // Test building blocks
  // ===========================================================================
  function automatic int stream_of(int pipe, int local_index);
    return 2 * local_index + pipe;
  endfunction

  // Wait until the peer has seen sequences up to (not including) target
  task automatic wait_seen(int stream, int target, int timeout = 2000);
    int waited;
    waited = 0;
    while (distance(24'(target), peer_seen[stream]) != 0 && distance(24'(target), peer_seen[stream]) < HALF_SPACE &&
           waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= timeout)
      bench_fail($sformatf("stream %0d: sequence %0d never left op_out (seen up to %0d)", stream, target - 1, peer_seen[stream]));
  endtask

  task automatic wait_lwm(int stream, int target, int timeout = 2000);
    int waited;
    waited = 0;
    while (peer_lwm[stream] != 24'(target) && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= timeout)
      bench_fail($sformatf("stream %0d: LWM never reached %0d (completions up to %0d)", stream, target, peer_lwm[stream]));
  endtask

  function automatic void hold_peer(int stream);
    peer_hold[stream] = 1;
  endfunction

  // ===========================================================================
  // workload: both pipes at full rate, figures for throughput and power
  // ===========================================================================
  task automatic test_workload();
    longint start_cycle;
    longint start_ops;
    longint start_acks;
    int     window;

    start_up(64);
    traffic_streams.delete();
    for (int i = 0; i < 128; i++) traffic_streams.push_back((i * 37) % 512);
    traffic_fence_percent = 0;
    traffic_on            = 1;
    peer_on               = 1;

    wait_cycles(1500);
    window      = 5000;
    start_cycle = cycle;
    start_ops   = ops_out;
    start_acks  = acks_in;
    note("steady-state window starts");
    wait_cycles(window);
    $display("FIGURE ack_per_kcycle %0d", (acks_in - start_acks) * 1000 / (cycle - start_cycle));
    $display("FIGURE op_per_kcycle %0d", (ops_out - start_ops) * 1000 / (cycle - start_cycle));
    $display("FIGURE steady_start_ns %0d", longint'(real'(start_cycle) * core_period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(real'(cycle) * core_period_ns));

    settle();
    check_counters();
    check_credit_register();
    model.check_drained();
  endtask

  // ===========================================================================
  // latency: one acknowledgment at a time
  // ===========================================================================
  task automatic test_latency();
    int stream;
    int waited;
    start_up(64);
    peer_on = 0;
    worst_latency = 0;
    for (int i = 0; i < 24; i++) begin
      stream = (i * 53 + i / 4) % 512;
      send_op(stream, 0);
      send_op(stream, 0);
      wait_seen(stream, int'(peer_seen[stream]) + 2);
      wait_cycles(40);
      case (i % 3)
        0: send_ack(stream, peer_seen[stream], 0, 0);
        1: send_ack(stream, peer_acked[stream], peer_acked[stream], 64'h3);
        default: send_ack(stream, peer_acked[stream] + 24'd1, peer_acked[stream] + 24'd1, 64'h1);
      endcase
      peer_acked[stream] = peer_seen[stream];
      waited = 0;
      while (ack_queue.size() > 0 || latency_armed) begin
        @(negedge clk_core);
        waited++;
        if (waited > 200) begin
          bench_fail($sformatf("stream %0d: no completion within 200 cycles of its acknowledgment", stream));
          break;
        end
      end
      wait_cycles(20);
    end
    $display("FIGURE ack_latency_cycles %0d", worst_latency);
    drain();
    check_counters();
  endtask

  // ===========================================================================
  // core_reset: core reset alone and with the ring reset, in mid-traffic
  // ===========================================================================
  task automatic test_core_reset();
    bit [23:0] old_lwm[4];
    int        old_stream[4];
    bit [31:0] value;

    start_up(40);
    traffic_streams.delete();
    for (int i = 0; i < 48; i++) traffic_streams.push_back(i * 5 + 3);
    traffic_fence_percent = 3;
    traffic_on = 1;
    peer_on    = 1;
    wait_cycles(1500);

    // Parked operations with low release points, which a core reset must clear
    for (int i = 0; i < 4; i++) begin
      hold_peer(400 + i);
      send_op(400 + i, 0);
    end
    for (int i = 0; i < 4; i++) wait_seen(400 + i, 1);
    for (int i = 0; i < 4; i++) begin
      send_op(400 + i, 1);
      send_op(400 + i, 0);
    end
    wait_cycles(50);

    // Core reset alone, with both sources offering and credit pulses ignored in reset
    for (int i = 0; i < 4; i++) begin
      old_stream[i] = traffic_streams[i];
      old_lwm[i]    = peer_lwm[old_stream[i]];
    end
    note("core reset in mid-traffic");
    if (op_queue.size() == 0) send_op(100, 0);
    if (ack_queue.size() == 0) send_ack(101, 0, 0, 0);
    credit_in_reset = 1;
    fork
      core_reset_pulse(80);
      begin
        wait_cycles(20);
        traffic_on = 0;
        peer_on    = 0;
        ring_read(REG_STATUS, value);
        if (value[0]) bench_fail("STATUS core ready set during core reset");
        ring_expect_error(RING_READ, REG_CPL_CREDITS, 0);
        ring_expect_error(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'(OPCODE_ENABLE), 16'(old_stream[0])});
        refused_write(counter_address(1, ACK_DISABLED), {13'd0, 3'(OPCODE_ENABLE), 16'(old_stream[1])});
      end
    join
    credit_in_reset = 0;

    // Offered in the first cycle after release, taken only after initialization.
    // Counter writes during initialization are refused and start nothing.
    op_queue.delete();
    ack_queue.delete();
    send_op(old_stream[0], 0);
    send_ack(old_stream[1], old_lwm[1], old_lwm[1], 64'hF);
    refused_write(counter_address(0, OP_DISABLED), {13'd0, 3'(OPCODE_ENABLE_ALL), 16'd0});
    ring_expect_error(RING_READ, REG_ERR_BASE, 0);
    wait_core_ready();
    drain();
    check_counters();
    check_credit_register();

    // Old acknowledgments and operations while every stream is disabled
    for (int i = 0; i < 4; i++) begin
      send_ack(old_stream[i], old_lwm[i], old_lwm[i] - 24'd8, 64'hFFFF);
      send_ack(old_stream[i], 24'd1, 24'd0, 64'h1);
      send_op(old_stream[i], i == 2);
    end
    drain();
    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
    check_counters();
    enable_all();
    for (int i = 0; i < 4; i++) begin
      peer_release(400 + i);
      for (int k = 0; k < 4; k++) send_op(400 + i, 0);
    end
    traffic_on = 1;
    peer_on    = 1;
    wait_cycles(1500);

    // Both resets together in mid-traffic
    note("both resets in mid-traffic");
    fork
      core_reset_pulse(8);
      ring_reset_pulse(8);
      begin
        wait_cycles(10);
        traffic_on = 0;
        peer_on    = 0;
      end
    join
    op_queue.delete();
    ack_queue.delete();
    send_op(7, 0);
    send_ack(9, 0, 0, 0);
    ring_idle(2);
    wait_core_ready();
    drain();
    check_counters();
    check_credit_register();
    enable_all();
    traffic_on = 1;
    peer_on    = 1;
    wait_cycles(1000);
    status_at_release();

    // Every stream once, so no entry or word left over by the reset can hide
    traffic_on = 0;
    for (int s = 0; s < 512; s++) send_op(s, s % 3 == 0);
    for (int s = 0; s < 512; s++) send_op(s, 0);
    settle();
    check_counters();
    check_credit_register();
    check_ring_errors();
    model.check_drained();
  endtask

  // A core reset released in each of the eight core cycles of a ring cycle,
  // under a STATUS read whose response is loaded from the synchronizer output
  // of the first ring edge after the release. The core is initializing then,
  // so neither core ready nor cmd busy may be read.
  task automatic status_at_release();
    drain();
    for (int phase = 0; phase < 8; phase++) begin
      bit [31:0] value;
      @(negedge clk_core);
      #0.1;
      rst_core_n = 0;
      repeat (10) @(negedge clk_ring);

      // The first byte goes out on the next falling ring edge, and the node
      // takes STATUS from the synchronizer stage that sampled the rising ring
      // edge 55 ns later. Phase 4 puts the first running core edge (R2) just
      // before that ring edge.
      fork
        ring_read(REG_STATUS, value);
        begin
          @(negedge clk_ring);
          repeat (38 + phase) @(negedge clk_core);
          #0.1;
          rst_core_n   = 1;
          credits_owed = initial_credits;
        end
      join
      if (value[1:0] != 2'b00 || value[7:4] != NODE_ID)
        bench_fail($sformatf("STATUS %h read during initialization, core reset released at phase %0d", value, phase));
      wait_core_ready();
    end
    enable_all();
  endtask

  // ===========================================================================
  // ring_reset: ring reset alone in mid-traffic, ring protocol and registers
  // ===========================================================================
  task automatic test_ring_reset();
    bit [31:0] value;
    bit [7:0]  bytes[$];

    start_up(64);
    ring_reset_watch = 1;
    traffic_streams.delete();
    for (int i = 0; i < 48; i++) traffic_streams.push_back(i * 7 + 2);
    traffic_fence_percent = 3;
    traffic_on = 1;
    peer_on    = 1;
    wait_cycles(1000);

    // Ring reset alone, with a read in flight; the core keeps running
    note("ring reset in mid-traffic");
    fork
      begin
        bit [3:0]  kind;
        bit [31:0] data;
        ring_access(RING_READ, REG_ERR_BASE + 8'd1, 0, kind, data);
      end
      begin
        repeat (9) @(negedge clk_ring);
        ring_reset_pulse(8);
      end
    join
    ring_idle(2);
    ring_read(REG_STATUS, value);
    if (!value[0] || value[7:4] != NODE_ID) bench_fail($sformatf("STATUS after ring reset %h", value));
    check_ring_errors();

    // A frame whose start fell in the ring reset is dropped and counted
    ring_response_type.delete();
    @(negedge clk_ring);
    #0.1;
    rst_ring_n = 0;
    repeat (5) @(negedge clk_ring);
    ring_request_bytes(bytes, RING_READ, NODE_ID, REG_STATUS, 0);
    @(negedge clk_ring);
    ring_in_frame = 1;
    ring_in_data  = bytes[0];
    @(negedge clk_ring);
    ring_in_data  = bytes[1];
    @(negedge clk_ring);
    #0.1;
    rst_ring_n = 1;
    for (int i = 2; i < 6; i++) begin
      @(negedge clk_ring);
      ring_in_data = bytes[i];
    end
    ring_errors_expected = 1;
    ring_idle(4);
    if (ring_response_type.size() != 0) bench_fail("frame started in ring reset was answered");
    check_ring_errors();
    wait_cycles(500);

    settle();
    check_counters();

    // Registers
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'b01 || value[7:4] != NODE_ID) bench_fail($sformatf("STATUS read %h", value));
    if (value[31:8] != 0 || value[3:2] != 0) bench_fail($sformatf("STATUS reserved bits set: %h", value));
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    clear_counter(0, ACK_STALE, 32'h0);
    ring_read(REG_STREAM_CMD, value);
    if (value != 0) bench_fail($sformatf("STREAM_CMD read %h", value));
    ring_expect_error(RING_READ, 8'h05, 0);
    ring_expect_error(RING_READ, 8'h20, 0);
    ring_expect_error(RING_WRITE, 8'hFF, 32'h1234);
    ring_expect_error(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'd0, 16'd5});
    ring_expect_error(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'd5, 16'd5});
    ring_expect_error(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'd7, 16'd5});
    check_counters();

    // Frames for other nodes and responses are forwarded unchanged
    ring_response_type.delete();
    ring_response_address.delete();
    ring_response_data.delete();
    for (int i = 0; i < 6; i++) begin
      ring_request_bytes(bytes, (i % 3 == 0) ? RING_WRITE : (i % 3 == 1) ? RING_READ : RING_READ_RESPONSE,
                         (i % 3 == 2) ? NODE_ID : 4'(i + 1), 8'(i * 17), {$urandom});
      ring_drive(bytes, 1);
      ring_idle(2);
    end
    ring_idle(4);
    if (ring_frames_forwarded != 36) bench_fail($sformatf("%0d forwarded bytes, expected 36", ring_frames_forwarded));
    if (ring_response_type.size() != 0) bench_fail("forwarded frame taken as a response");

    // Short and long frames, and a request while busy, are dropped and counted
    ring_response_type.delete();
    ring_request_bytes(bytes, RING_READ, NODE_ID, REG_STATUS, 0);
    void'(bytes.pop_back());
    ring_drive(bytes, 0);
    ring_idle(20);
    ring_request_bytes(bytes, RING_READ, NODE_ID, REG_STATUS, 0);
    bytes.push_back(8'h55);
    ring_drive(bytes, 0);
    ring_idle(20);
    for (int i = 0; i < 4; i++) bytes.push_back(8'(i));
    ring_drive(bytes, 0);
    ring_idle(20);
    ring_errors_expected += 3;
    if (ring_response_type.size() != 0) bench_fail("malformed frame answered");
    ring_response_type.delete();
    ring_response_address.delete();
    ring_response_data.delete();
    ring_request_bytes(bytes, RING_READ, NODE_ID, REG_ERR_BASE, 0);
    ring_drive(bytes, 0);
    ring_request_bytes(bytes, RING_READ, NODE_ID, REG_ERR_BASE + 8'd1, 0);
    ring_drive(bytes, 0);
    ring_idle(60);
    ring_errors_expected += 1;
    if (ring_response_type.size() != 1) bench_fail($sformatf("%0d responses to a request and a request while busy", ring_response_type.size()));
    else if (ring_response_address[0] != REG_ERR_BASE) bench_fail("request while busy was answered instead of the first");
    check_ring_errors();
    ring_write(REG_RING_ERRORS, 32'h0);
    check_ring_errors();

    // A command written while ENABLE_ALL is busy waits for it
    stream_command(OPCODE_ENABLE_ALL, 0);
    stream_command(OPCODE_ENABLE, 5);
    wait_command_idle();
    drain();

    // The same command abandoned by a ring reset while it waits
    stream_command(OPCODE_ENABLE_ALL, 0);
    fork
      begin
        bit [3:0]  kind;
        bit [31:0] data;
        model.command_issued(OPCODE_ENABLE, 9'd5);
        ring_access(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'(OPCODE_ENABLE), 16'd5}, kind, data);
        if (kind != RING_NO_RESPONSE) bench_fail($sformatf("command interrupted by a ring reset answered with type %0d", kind));
      end
      begin
        repeat (12) @(negedge clk_ring);
        ring_reset_pulse(8);
      end
    join
    ring_idle(2);
    wait_command_idle();
    drain();
    check_ring_errors();
    traffic_on = 1;
    wait_cycles(500);
    settle();
    check_counters();

    ring_reset_during_clear();
    settle();
    check_counters();
    ring_reset_in_decode_cycle();
    check_counters();
    command_after_abandoned();
    model.check_drained();
  endtask

  // Ring reset in each ring cycle of a counter write carrying a RESET of
  // stream 5, which is in the traffic. The counter ends cleared or untouched,
  // depending on when the core saw the reset.
  // Ring side and ERR_1_1 after a ring reset that cut a counter write
  task automatic counter_after_ring_reset(input bit [3:0] kind, input bit [7:0] address, output bit [31:0] value);
    bit [31:0] status;

    ring_idle(12);
    if (kind == RING_NO_RESPONSE && ring_response_type.size() != 0)
      bench_fail("counter write answered after the ring reset that took it");
    ring_read(REG_STATUS, status);
    if (status[1:0] != 2'b01) bench_fail($sformatf("STATUS %h after a ring reset during a counter write", status));
    ring_read(address, value);
    model.counter_read(1, ACK_AHEAD, value);
  endtask

  task automatic ring_reset_during_clear();
    int        steps;
    int        cleared;
    int        kept;
    bit [7:0]  address;
    bit [31:0] data;
    bit [31:0] value;

    if (!$value$plusargs("clear_steps=%d", steps)) steps = 14;
    address = counter_address(1, ACK_AHEAD);
    data    = {13'd0, 3'(OPCODE_RESET), 16'd5};
    cleared = 0;
    kept    = 0;
    traffic_streams.push_back(5);

    for (int step = 0; step < steps; step++) begin
      bit [3:0]  kind;
      bit [31:0] response;
      bit [31:0] held;

      // A known count on a stream outside the traffic
      if (step == 0 || value == 0) begin
        repeat (3) error_event(1, ACK_AHEAD);
        drain();
      end
      ring_read(address, held);
      model.counter_read(1, ACK_AHEAD, held);
      traffic_on = 1;
      wait_cycles($urandom_range(60, 20));

      fork
        begin
          model.clear_started(1, ACK_AHEAD);
          ring_access(RING_WRITE, address, data, kind, response);
          model.clear_finished(kind == RING_WRITE_RESPONSE);
        end
        begin
          repeat (step) @(negedge clk_ring);
          repeat ((step * 3) % 8) @(negedge clk_core);
          ring_reset_pulse(8);
        end
      join
      counter_after_ring_reset(kind, address, value);
      if (kind != RING_NO_RESPONSE && kind != RING_WRITE_RESPONSE)
        bench_fail($sformatf("counter write during a ring reset answered with type %0d", kind));
      note($sformatf("ring reset %0d ring cycles into a counter write: response type %0d, ERR_1_1 %0d of %0d",
                     step, kind, value, held));
      if (value == 0) cleared++;
      else if (value == held && kind != RING_WRITE_RESPONSE) kept++;
      else bench_fail($sformatf("ERR_1_1 read %0d after a ring reset during its clear, expected 0 or %0d", value, held));
      check_ring_errors();
    end
    note($sformatf("ring reset during a counter write: %0d cleared, %0d untouched", cleared, kept));
    if (cleared == 0 || kept == 0) bench_fail("ring resets did not fall on both sides of the clear");

    // The crossing takes the next clear normally
    clear_counter(1, ACK_AHEAD, data);
    ring_read(address, value);
    model.counter_read(1, ACK_AHEAD, value);
    if (value != 0) bench_fail($sformatf("ERR_1_1 read %0d after a clear following the ring resets", value));
  endtask

  // ring_out_frame low from edge 2 of a ring reset to edge R2 of its release
  bit ring_reset_watch;
  int ring_reset_edges;
  int ring_release_edges;

  initial begin
    ring_reset_watch   = 0;
    ring_reset_edges   = 0;
    ring_release_edges = 0;
  end

  // Edge 0 is the first rising edge that samples rst_ring_n low
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_release_edges > 0) begin
        ring_reset_edges   = 0;
        ring_release_edges = 0;
      end
      ring_reset_edges++;
    end else if (ring_reset_edges > 0 && ring_release_edges < 8) begin
      ring_release_edges++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_reset_watch && ring_reset_edges >= 3 && ring_release_edges <= 3 && ring_out_frame) begin
      if (ring_release_edges == 0)
        bench_fail($sformatf("ring_out_frame high after edge %0d of a ring reset", ring_reset_edges - 1));
      else
        bench_fail($sformatf("ring_out_frame high after edge R%0d of a ring reset", ring_release_edges - 1));
    end
  end

  // Clears of ERR_1_1 with a ring reset from 0, 1, 2 ... ring cycles after the
  // first byte, up to one step past the first step that leaves the counter
  // cleared. With short_cycle the ring cycle from edge 0 to edge 1 of each
  // reset lasts one core period.
  task automatic clear_boundary(input bit short_cycle, output int first_cleared);
    bit [7:0]  address;
    bit [31:0] held;
    bit [31:0] value;

    address       = counter_address(1, ACK_AHEAD);
    first_cleared = -1;
    value         = 0;

    for (int step = 0; step < 16; step++) begin
      bit [3:0]  kind;
      bit [31:0] response;

      if (value == 0) begin
        repeat (3) error_event(1, ACK_AHEAD);
        drain();
      end
      ring_read(address, held);
      model.counter_read(1, ACK_AHEAD, held);

      // The period is changed 0.1 ns after a falling edge, so the clock
      // takes it at the next edge. Nine cycles keep the reset above 80 ns.
      fork
        begin
          model.clear_started(1, ACK_AHEAD);
          ring_access(RING_WRITE, address, 32'h0, kind, response);
          model.clear_finished(kind == RING_WRITE_RESPONSE);
        end
        begin
          repeat (step) @(negedge clk_ring);
          fork
            ring_reset_pulse(short_cycle ? 9 : 8);
            if (short_cycle) begin
              @(negedge clk_ring);
              #0.1;
              ring_period_ns = core_period_ns;
              @(negedge clk_ring);
              #0.1;
              ring_period_ns = RING_PERIOD_NS;
            end
          join
        end
      join
      counter_after_ring_reset(kind, address, value);

      if (value == 0) begin
        if (first_cleared < 0) first_cleared = step;
      end else if (value == held && kind != RING_WRITE_RESPONSE) begin
        if (first_cleared >= 0)
          bench_fail($sformatf("ERR_1_1 untouched by a ring reset at step %0d, cleared at step %0d", step, first_cleared));
      end else begin
        bench_fail($sformatf("ERR_1_1 read %0d after a ring reset during its clear, expected 0 or %0d", value, held));
      end
      if (first_cleared >= 0 && step > first_cleared) break;
    end
    if (first_cleared < 0) bench_fail("no ring reset step left ERR_1_1 cleared");
  endtask

  // The request and the ring-reset status bit cross through synchronizers of
  // the same depth, so the core sees them as far apart as their launch edges.
  // A ring cycle cut to one core period puts a reset launched one edge after
  // the request into the decode cycle, where it must cut the clear, so the
  // first cleared step comes one step later than with the normal clock. Only
  // one cycle is cut, because the next ring edge clears the node's request
  // and must come after the core has taken it.
  task automatic ring_reset_in_decode_cycle();
    int normal_first;
    int short_first;

    clear_boundary(0, normal_first);
    clear_boundary(1, short_first);
    note($sformatf("ERR_1_1 first cleared by a ring reset %0d ring cycles into the write, %0d with a short ring cycle",
                   normal_first, short_first));
    if (short_first != normal_first + 1)
      bench_fail($sformatf("ring reset in the decode cycle: first cleared step %0d with a short ring cycle, expected %0d",
                           short_first, normal_first + 1));

    // A clear at a quiet point makes the count exact again
    clear_counter(1, ACK_AHEAD);
  endtask

  // A RESET is written right after a ring reset, while the abandoned ENABLE
  // still waits for ENABLE_ALL. Its WRITE response may come only once the core
  // has taken it, so its ABORT must follow.
  task automatic command_after_abandoned();
    int        stream;
    bit [23:0] first;

    stream = 420;
    hold_peer(stream);
    first = peer_seen[stream];
    for (int i = 0; i < 4; i++) send_op(stream, 0);
    wait_seen(stream, int'(first) + 4);

    // ENABLE of stream 5 cut by a ring reset while it waits
    stream_command(OPCODE_ENABLE_ALL, 0);
    fork
      begin
        bit [3:0]  kind;
        bit [31:0] data;
        model.command_issued(OPCODE_ENABLE, 9'd5);
        ring_access(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'(OPCODE_ENABLE), 16'd5}, kind, data);
        if (kind != RING_NO_RESPONSE) bench_fail($sformatf("command interrupted by a ring reset answered with type %0d", kind));
      end
      begin
        repeat (12) @(negedge clk_ring);
        ring_reset_pulse(8);
      end
    join

    // RESET while ENABLE_ALL still runs
    ring_idle(3);
    stream_command(OPCODE_RESET, stream);
    wait_lwm(stream, int'(first) + 4, 400);
    peer_release(stream);
    wait_command_idle();
    drain();
    check_ring_errors();
  endtask

  // ===========================================================================
  // reset_sweep: minimum-length resets in each cycle of a ring access
  // ===========================================================================
  task automatic test_reset_sweep();
    int        steps;
    int        stream_a;
    int        stream_b;
    bit [31:0] value;
    bit [3:0]  kind;
    bit [31:0] data;

    if (!$value$plusargs("steps=%d", steps)) steps = 20;
    start_up(16);
    ring_reset_watch = 1;
    stream_a = 42;
    stream_b = 43;
    traffic_streams.delete();
    traffic_streams.push_back(stream_a);
    traffic_streams.push_back(stream_b);
    traffic_fence_percent = 10;

    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < steps; step++) begin
        bit core_hit;
        bit ring_hit;
        core_hit = (mode != 1);
        ring_hit = (mode != 0);

        // Random start: a short burst left running into the reset
        traffic_on = 1;
        peer_on    = 1;
        wait_cycles($urandom_range(150, 30));

        fork
          begin
            if (step % 2 == 0) begin
              ring_access(RING_READ, REG_ERR_BASE + 8'(step % 8), 0, kind, data);
            end else begin
              model.command_issued(OPCODE_ENABLE, 9'(stream_a));
              ring_access(RING_WRITE, REG_STREAM_CMD, {13'd0, 3'(OPCODE_ENABLE), 16'(stream_a)}, kind, data);
            end
            if (kind == RING_NO_RESPONSE && !ring_hit) bench_fail($sformatf("step %0d: access in flight got no response", step));
          end
          begin
            repeat (step) @(negedge clk_ring);
            repeat ((step * 3) % 8) @(negedge clk_core);
            fork
              if (core_hit) core_reset_pulse(8);
              if (ring_hit) ring_reset_pulse(8);
              begin
                wait_cycles(2);
                if (core_hit) begin
                  traffic_on = 0;
                  peer_on    = 0;
                end
              end
            join
          end
        join

        // First access after the reset
        if (core_hit) begin
          op_queue.delete();
          ack_queue.delete();
        end
        if (ring_hit) ring_idle(2);
        if (core_hit) begin
          ring_expect_error(RING_READ, REG_CPL_CREDITS, 0);
          wait_core_ready();
          stream_command(OPCODE_ENABLE, stream_a);
          stream_command(OPCODE_ENABLE, stream_b);
          drain(32);
          check_credit_register();
        end else begin
          ring_read(REG_STATUS, value);
          if (!value[0]) bench_fail("STATUS core ready lost in a ring reset");
          drain(32);
        end
        if (ring_hit) check_ring_errors();
        ring_read(REG_ERR_BASE + 8'd3, value);
        model.counter_read(0, OP_DISABLED, value);
      end
    end
    settle();
    check_counters();
    model.check_drained();
  endtask

  // ===========================================================================
  // window: full window, lagging base, bank addresses, back-to-back acks
  // ===========================================================================
  task automatic test_window();
    int single;
    int bank_streams[4];

    start_up(64);
    peer_on = 0;

    full_window(stream_of(0, 7));
    full_window(stream_of(1, 7));
    drain();
    check_counters();

    // Stored bitmap words of streams whose local numbers differ in one bit
    bitmap_banks();

    // Back-to-back acknowledgments on one stream
    single = stream_of(1, 11);
    for (int i = 0; i < 60; i++) send_op(single, 0);
    wait_seen(single, 60);
    for (int i = 1; i <= 60; i++) send_ack(single, 24'(i), 24'd0, 0);
    wait_lwm(single, 60);
    for (int i = 0; i < 8; i++) send_op(single, 0);
    wait_seen(single, 68);
    send_ack(single, 24'd60, 24'd61, 64'h1);
    send_ack(single, 24'd60, 24'd63, 64'h1);
    send_ack(single, 24'd61, 24'd0, 0);
    send_ack(single, 24'd60, 24'd62, 64'h1);
    send_ack(single, 24'd68, 24'd64, 64'hF);
    wait_lwm(single, 68);
    bits_above_run(single, 68);
    run_lengths(stream_of(0, 12));
    run_lengths(stream_of(1, 12));
    stored_region(stream_of(0, 13));
    stored_region(stream_of(1, 13));

    // Selective bases behind the LWM at every start, and runs across bit 255
    fork
      lagging_base_sweep(stream_of(0, 150));
      lagging_base_sweep(stream_of(1, 150));
    join
    fork
      wrap_retires(stream_of(0, 151));
      wrap_retires(stream_of(1, 151));
    join
    fork
      wrap_group_starts(stream_of(0, 152));
      wrap_group_starts(stream_of(1, 152));
    join

    // Back-to-back on streams of one state bank, then of both banks
    for (int i = 0; i < 4; i++) bank_streams[i] = stream_of(0, 20 + 2 * i);
    for (int i = 0; i < 4; i++) for (int k = 0; k < 12; k++) send_op(bank_streams[i], 0);
    for (int i = 0; i < 4; i++) wait_seen(bank_streams[i], 12);
    for (int k = 1; k <= 12; k++) for (int i = 0; i < 4; i++) send_ack(bank_streams[i], 24'(k), 24'd0, 0);
    for (int i = 0; i < 4; i++) bank_streams[i] = stream_of(0, 40 + i);
    for (int i = 0; i < 4; i++) for (int k = 0; k < 12; k++) send_op(bank_streams[i], 0);
    for (int i = 0; i < 4; i++) wait_seen(bank_streams[i], 12);
    for (int k = 1; k <= 12; k++) for (int i = 0; i < 4; i++) send_ack(bank_streams[i], 24'(k), 24'd0, 0);
    drain();
    check_counters();
    state_word_high_bits();
    model.check_drained();
  endtask

  // One stream of each pipe and state bank runs past sequence 2048, so bits
  // 10 and 11 of NEXT and of the LWM are written as ones. The window reads
  // them back for every acknowledgment, the issue for every offset and a
  // RESET for its ABORT range.
  task automatic state_word_high_bits();
    localparam int TARGET = 2080;
    int        streams[$];
    bit [23:0] start[$];

    for (int pipe = 0; pipe < 2; pipe++)
      for (int bank = 0; bank < 2; bank++) streams.push_back(stream_of(pipe, 100 + bank));
    foreach (streams[i]) start.push_back(peer_seen[streams[i]]);

    // Round robin over the four, a fence now and then, acknowledged as seen
    peer_on = 1;
    for (int k = 0; k < TARGET; k++) begin
      foreach (streams[i]) send_op(streams[i], k % 64 == 63);
      if (k % 16 == 15) begin
        int waited;
        waited = 0;
        while (op_queue.size() > 64 && waited < 2000) begin
          @(negedge clk_core);
          waited++;
        end

        // Nothing later can run, so the missing completions are reported now
        if (waited >= 2000) begin
          bench_fail($sformatf("operations stalled at round %0d, LWM %0d, %0d, %0d and %0d", k, peer_lwm[streams[0]],
                               peer_lwm[streams[1]], peer_lwm[streams[2]], peer_lwm[streams[3]]));
          model.sync();
          finish_run();
        end
      end
    end
    foreach (streams[i]) wait_seen(streams[i], int'(start[i]) + TARGET, 4000);
    drain();
    note($sformatf("state word streams at LWM %0d, %0d, %0d and %0d", peer_lwm[streams[0]], peer_lwm[streams[1]],
                   peer_lwm[streams[2]], peer_lwm[streams[3]]));

    // ABORT from the stored LWM to the stored NEXT, then fenced operations
    foreach (streams[i]) begin
      hold_peer(streams[i]);
      for (int k = 0; k < 5; k++) send_op(streams[i], 0);
    end
    foreach (streams[i]) wait_seen(streams[i], int'(start[i]) + TARGET + 5);
    foreach (streams[i]) stream_command(OPCODE_RESET, streams[i]);
    wait_command_idle();
    drain();
    foreach (streams[i]) peer_release(streams[i]);
    for (int k = 0; k < 16; k++) foreach (streams[i]) send_op(streams[i], k % 4 == 1);
    settle();
    check_counters();
    peer_on = 0;
  endtask

  // Full window, stall and release. A lagging selective base whose 40 bits
  // behind the LWM would alias onto sequences 216 to 255 if not masked.
  task automatic full_window(int full);
    for (int i = 0; i < 260; i++) send_op(full, 0);
    wait_seen(full, 256);
    wait_cycles(300);
    if (peer_seen[full] != 256) bench_fail($sformatf("stream %0d passed a full window: %0d stamped", full, peer_seen[full]));
    if (model.unseen_ops(9'(full)) != 4) bench_fail($sformatf("stream %0d: %0d operations held, expected 4", full, model.unseen_ops(9'(full))));
    send_ack(full, 24'd0, 24'hFFFFD8, 64'hFFFF_FFFF_FFFF_FFFF);
    wait_lwm(full, 24);
    wait_seen(full, 260);
    for (int i = 0; i < 20; i++) send_op(full, 0);
    wait_seen(full, 280);
    wait_cycles(100);
    send_ack(full, 24'd216, 24'd200, 64'h0000_0000_0000_FFFF);
    wait_lwm(full, 216);
    send_ack(full, 24'd216, 24'd216 - 24'd50, 64'hFFFF_FFFF_FFFF_FFFF);
    wait_lwm(full, 230);
    send_ack(full, 24'd280, 24'd0, 0);
    wait_lwm(full, 280);

    // A whole window retired by one acknowledgment
    for (int i = 0; i < 256; i++) send_op(full, 0);
    wait_seen(full, 536);
    send_ack(full, 24'd536, 24'd0, 0);
    wait_lwm(full, 536);
  endtask

  // Retire runs that stop below bits which are already set, so that the
  // bits above the first zero must survive the clear
  task automatic bits_above_run(int stream, int start);
    int lwm;
    lwm = start;
    for (int k = 0; k < 24; k++) begin
      int gap;
      gap = (k * 7) % 13 + 1;
      for (int i = 0; i < gap + 9; i++) send_op(stream, 0);
      wait_seen(stream, lwm + gap + 9);
      send_ack(stream, 24'(lwm + gap), 24'(lwm + gap + 1), 64'hFF);
      send_ack(stream, 24'(lwm + gap + 1), 24'd0, 0);
      lwm += gap + 9;
      wait_lwm(stream, lwm);
    end
  endtask

  // Runs of every length below 16 and every multiple of 16, so that the
  // first zero falls in each position of a group and in each group
  task automatic run_lengths(int stream);
    int lengths[$];
    int lwm;
    for (int l = 1; l < 16; l++) lengths.push_back(l);
    for (int g = 1; g < 16; g++) lengths.push_back(16 * g + (g % 16));
    lwm = int'(peer_lwm[stream]);
    for (int i = 0; i < 256; i++) send_op(stream, 0);
    wait_seen(stream, lwm + 256, 4000);
    foreach (lengths[i]) begin
      send_ack(stream, 24'(lwm + lengths[i]), 24'd0, 0);
      lwm += lengths[i];
      wait_lwm(stream, lwm);
      for (int k = 0; k < lengths[i]; k++) send_op(stream, 0);
      wait_seen(stream, lwm + 256, 4000);
    end
  endtask

  // A region of selective bits is stored above the LWM, then short retires
  // pass below it before a last one runs through it. Over nine blocks the
  // region covers every bit position, so a retire that clears or a merge that
  // drops a stored bit at any position shows as a short RETIRE.
  task automatic stored_region(int stream);
    int lwm;
    lwm = int'(peer_lwm[stream]);
    for (int block = 0; block < 9; block++) begin
      int lead;
      lead = (block % 2) ? 2 : 8;
      for (int i = 0; i < lead + 64; i++) send_op(stream, 0);
      wait_seen(stream, lwm + lead + 64);
      send_ack(stream, 24'(lwm), 24'(lwm + lead), 64'hFFFF_FFFF_FFFF_FFFF);
      for (int k = 1; k <= lead; k++) send_ack(stream, 24'(lwm + k), 24'd0, 0);
      lwm += lead + 64;
      wait_lwm(stream, lwm);
    end
  endtask

  // Every bank holds a quarter of the window, so four rounds of 64 sequences
  // leave holes in each bank in turn. A hole is filled only after 31 other
  // streams have written their own words, so a wrong address shows as a
  // wrong RETIRE range.
  task automatic bitmap_banks();
    int streams[$];
    streams.delete();
    for (int pipe = 0; pipe < 2; pipe++) begin
      streams.push_back(stream_of(pipe, 0));
      streams.push_back(stream_of(pipe, 1));
      for (int b = 1; b < 8; b++) begin
        streams.push_back(stream_of(pipe, 1 << b));
        streams.push_back(stream_of(pipe, (1 << b) | 1));
      end
    end
    for (int round = 0; round < 4; round++) begin
      bit [23:0] base;
      base = 24'(64 * round);
      foreach (streams[i]) for (int k = 0; k < 64; k++) send_op(streams[i], 0);
      foreach (streams[i]) wait_seen(streams[i], 64 * round + 64, 4000);
      foreach (streams[i]) send_ack(streams[i], base, base, 64'hAAAA_AAAA_AAAA_AAAA);
      foreach (streams[i]) send_ack(streams[i], base, base, 64'h5555_5555_5555_5555);
      foreach (streams[i]) wait_lwm(streams[i], 64 * round + 64);
    end
  endtask

  // With a full window the LWM steps once around the bitmap. Each step
  // acknowledges the LWM through selective bit k of a base k behind it. Bits 0
  // to k-1 name sequences behind the LWM, whose bitmap positions are the top of
  // the window and must stay clear.
  task automatic lagging_base_sweep(int stream);
    int lwm;
    lwm = int'(peer_lwm[stream]);
    send_ops_paced(stream, 256);
    wait_seen(stream, lwm + 256, 4000);
    for (int step = 0; step < 256; step++) begin
      int lag;
      lag = 1 + (step * 37) % 63;
      send_ack(stream, 24'(lwm), 24'(lwm - lag), (64'h1 << (lag + 1)) - 64'h1);
      lwm++;
      wait_lwm(stream, lwm);
      if (peer_lwm[stream] != 24'(lwm)) return;
      send_op(stream, 0);
      wait_seen(stream, lwm + 256);
    end
    send_ack(stream, 24'(lwm + 256), 24'd0, 0);
    wait_lwm(stream, lwm + 256);
  endtask

  // One operation per cycle, so that callers on both pipes interleave theirs
  // on op_in. A long run of one stream is stamped at half rate only.
  task automatic send_ops_paced(int stream, int count);
    repeat (count) begin
      send_op(stream, 0);
      wait_cycles(1);
    end
  endtask

  // Retires whose run wraps past bit 255 and stops at a chosen bit, which
  // covers every position within a group and every group. Only a wrapped run
  // takes its first zero from the search over the whole bitmap. Even cases
  // retire with one cumulative sequence. Odd cases store the bits above the
  // wrap first, then close the run with a selective part based below bit 255.
  task automatic wrap_retires(int stream);
    int stops[$];
    int lwm;
    stops = '{0, 17, 34, 51, 68, 85, 102, 119, 127, 136, 142, 153, 170, 187, 204, 221, 238, 254};
    lwm   = int'(peer_lwm[stream]);
    foreach (stops[k]) begin
      int start_bit;
      int start;
      int lap;
      int last;
      start_bit = stops[k] + 1 + (254 - stops[k]) * (k % 4) / 3;
      start     = lwm + (start_bit - lwm % 256 + 256) % 256;
      lap       = start + 256 - start_bit;
      last      = lap + stops[k];

      // LWM moved to the start bit
      if (start != lwm) begin
        send_ops_paced(stream, start - lwm);
        wait_seen(stream, start, 4000);
        send_ack(stream, 24'(start), 24'd0, 0);
        wait_lwm(stream, start);
      end

      send_ops_paced(stream, last - start);
      wait_seen(stream, last, 4000);
      if (k % 2 == 0) begin
        send_ack(stream, 24'(last), 24'd0, 0);
      end else begin
        int top;
        int span;
        for (int chunk = 0; chunk < stops[k]; chunk += 64) begin
          span = (stops[k] - chunk < 64) ? stops[k] - chunk : 64;
          send_ack(stream, 24'(start), 24'(lap + chunk), (span == 64) ? '1 : (64'h1 << span) - 64'h1);
        end
        top  = (lap - start < 40) ? lap - start : 40;
        span = top + ((stops[k] < 64 - top) ? stops[k] : 64 - top);
        send_ack(stream, 24'(lap - top), 24'(lap - top), (span == 64) ? '1 : (64'h1 << span) - 64'h1);
      end
      wait_lwm(stream, last);
      lwm = last;
    end
  endtask

  // Wrapped runs that stop at the first bit of groups 1 to 15. The run starts
  // one bit above its stop, so every other bit of the stop's group is set and
  // the search over the whole bitmap must return bit 0 of that group.
  task automatic wrap_group_starts(int stream);
    int lwm;
    lwm = int'(peer_lwm[stream]);
    for (int group = 1; group < 16; group++) begin
      int stop_bit;
      int start;
      int last;
      stop_bit = 16 * group;
      start    = lwm + (stop_bit + 1 - lwm % 256 + 256) % 256;
      last     = start + 255;

      // LWM moved one bit above the stop
      if (start != lwm) begin
        send_ops_paced(stream, start - lwm);
        wait_seen(stream, start, 4000);
        send_ack(stream, 24'(start), 24'd0, 0);
        wait_lwm(stream, start);
      end

      // One cumulative retire across bit 255
      send_ops_paced(stream, last - start);
      wait_seen(stream, last, 4000);
      send_ack(stream, 24'(last), 24'd0, 0);
      wait_lwm(stream, last);
      if (peer_lwm[stream] != 24'(last)) return;
      lwm = last;
    end
  endtask

  // ===========================================================================
  // errors: stale, duplicate, ahead and disabled events, counted exactly
  // ===========================================================================
  task automatic test_errors();
    int quiet_a;
    int quiet_b;
    int burst;

    start_up(64);
    peer_on = 0;

    // Stale, duplicate, ahead and out-of-window acknowledgments on quiet streams
    quiet_a = stream_of(0, 10);
    quiet_b = stream_of(1, 10);
    for (int i = 0; i < 20; i++) begin
      send_op(quiet_a, 0);
      send_op(quiet_b, 0);
    end
    wait_seen(quiet_a, 20);
    wait_seen(quiet_b, 20);
    for (int side = 0; side < 2; side++) begin
      int s;
      s = side ? quiet_b : quiet_a;
      send_ack(s, 24'd5, 24'd0, 0);
      send_ack(s, 24'd5, 24'd0, 0);
      send_ack(s, 24'd3, 24'd0, 0);
      send_ack(s, 24'd2, 24'd6, 64'h3);
      send_ack(s, 24'd21, 24'd0, 0);
      send_ack(s, 24'd6, 24'd20, 64'h1);
      send_ack(s, 24'd6, 24'd0, 0);
      send_ack(s, 24'd8 + 24'(HALF_SPACE) - 24'd1, 24'd0, 0);
      send_ack(s, 24'd8 + 24'(HALF_SPACE), 24'd0, 0);
      send_ack(s, 24'd8, 24'd8 + 24'(HALF_SPACE), 64'h1);
      send_ack(s, 24'd8, 24'd12, 64'h1);
      send_ack(s, 24'd20, 24'd0, 0);
      send_ack(s, 24'd20, 24'd0, 0);
      send_ack(s, 24'd21, 24'd0, 0);
      send_ack(s, 24'd20, 24'd20, 64'h1);
    end
    drain();
    check_counters();

    // Error burst on both pipes, counted exactly
    for (burst = 0; burst < 96; burst++) begin
      send_ack(burst % 2 ? quiet_b : quiet_a, 24'd40 + 24'(burst), 24'd0, 0);
      if (burst % 3 == 0) send_ack(burst % 2 ? quiet_a : quiet_b, 24'd1, 24'd0, 0);
    end
    drain();
    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
    check_counters();

    // One selective bit ahead in every position, with the base at the LWM,
    // near the far edge of the serial space, and behind the LWM
    for (int i = 0; i < 64; i++) begin
      for (int side = 0; side < 2; side++) begin
        int        s;
        bit [23:0] lwm;
        s   = side ? quiet_b : quiet_a;
        lwm = peer_lwm[s];
        send_ack(s, lwm, lwm, 64'h1 << i);
        send_ack(s, lwm, lwm + 24'(HALF_SPACE) - 24'd32, 64'h1 << i);
        send_ack(s, lwm, lwm - 24'd32, 64'h1 << i);
      end
    end
    drain();
    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
    check_counters();

    // Disabled streams on both pipes
    stream_command(OPCODE_DISABLE, quiet_a);
    stream_command(OPCODE_DISABLE, quiet_b);
    wait_command_idle();
    drain();
    for (int i = 0; i < 30; i++) begin
      send_ack(i % 2 ? quiet_b : quiet_a, 24'd20, 24'd0, 0);
      send_op(i % 2 ? quiet_a : quiet_b, i % 5 == 0);
    end
    drain();
    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
    check_counters();
    stream_command(OPCODE_ENABLE, quiet_a);
    stream_command(OPCODE_ENABLE, quiet_b);
    wait_command_idle();
    drain();
    for (int i = 0; i < 4; i++) begin
      send_op(quiet_a, i == 2);
      send_op(quiet_b, i == 2);
    end
    wait_seen(quiet_a, 22);
    wait_seen(quiet_b, 22);
    send_ack(quiet_a, 24'd22, 24'd0, 0);
    send_ack(quiet_b, 24'd22, 24'd0, 0);
    wait_seen(quiet_a, 24);
    wait_seen(quiet_b, 24);
    send_ack(quiet_a, 24'd24, 24'd0, 0);
    send_ack(quiet_b, 24'd24, 24'd0, 0);
    drain();
    check_counters();

    test_counter_clears();
    model.check_drained();
  endtask

  // ===========================================================================
  // Error counter clears by register write
  // ===========================================================================
  // Streams that carry only error events, one idle and enabled, one disabled
  function automatic int idle_stream(int pipe);
    return stream_of(pipe, 220);
  endfunction

  function automatic int disabled_stream(int pipe);
    return stream_of(pipe, 221);
  endfunction

  task automatic prepare_error_streams();
    for (int p = 0; p < PIPES; p++) stream_command(OPCODE_DISABLE, disabled_stream(p));
    wait_command_idle();
    drain();
  endtask

  // One event of ERR_p_k
  task automatic error_event(int pipe, int counter);
    bit [23:0] lwm;
    lwm = peer_lwm[idle_stream(pipe)];
    case (counter)
      ACK_STALE:    send_ack(idle_stream(pipe), lwm - 24'd1, 24'd0, 64'd0);
      ACK_AHEAD:    send_ack(idle_stream(pipe), lwm + 24'd1, 24'd0, 64'd0);
      ACK_DISABLED: send_ack(disabled_stream(pipe), 24'd0, 24'd0, 64'd0);
      default:      send_op(disabled_stream(pipe), 0);
    endcase
  endtask

  // Each counter cleared while all eight hold distinct counts. The data names
  // commands on the error streams, which would change later counts if carried
  // out.
  task automatic clear_each_counter();
    bit [31:0] previous[8];
    bit [31:0] current[8];
    bit [31:0] patterns[8];

    patterns = '{32'h0000_0000, 32'hFFFF_FFFF,
                 {13'd0, 3'(OPCODE_DISABLE), 16'(idle_stream(0))},
                 {13'd0, 3'(OPCODE_ENABLE), 16'(disabled_stream(1))},
                 {13'd0, 3'(OPCODE_ENABLE_ALL), 16'd0},
                 {13'd0, 3'(OPCODE_RESET), 16'(idle_stream(1))},
                 {13'd0, 3'(OPCODE_DISABLE), 16'(idle_stream(1))},
                 {13'd0, 3'(OPCODE_ENABLE), 16'(disabled_stream(0))}};

    for (int i = 0; i < 8; i++) repeat (3 + i) error_event(i / 4, i % 4);
    drain();
    read_counters(previous);

    for (int step = 0; step < 8; step++) begin
      int target;
      target = (step * 3) % 8;
      clear_counter(target / 4, target % 4, patterns[step]);
      read_counters(current);
      for (int i = 0; i < 8; i++) begin
        if (previous[i] == 0)
          bench_fail($sformatf("ERR_%0d_%0d was zero before the clear of ERR_%0d_%0d", i / 4, i % 4, target / 4, target % 4));
        if (i == target && current[i] != 0)
          bench_fail($sformatf("ERR_%0d_%0d read %0d after its clear", i / 4, i % 4, current[i]));
        if (i != target && current[i] != previous[i])
          bench_fail($sformatf("ERR_%0d_%0d changed from %0d to %0d by the clear of ERR_%0d_%0d",
                               i / 4, i % 4, previous[i], current[i], target / 4, target % 4));
      end

      // Count again from zero
      repeat (2 + step) error_event(target / 4, target % 4);
      drain();
      previous = current;
      ring_read(counter_address(target / 4, target % 4), previous[target]);
      model.counter_read(target / 4, target % 4, previous[target]);
      if (previous[target] != 32'(2 + step))
        bench_fail($sformatf("ERR_%0d_%0d counted %0d events after its clear, expected %0d",
                             target / 4, target % 4, previous[target], 2 + step));
    end
    note("each error counter cleared alone");

    // Writes to the other read-only registers still change nothing
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_RING_ERRORS, 32'hFFFF_FFFF);
    ring_write(REG_CPL_CREDITS, 32'hFFFF_FFFF);
    read_counters(current);
    for (int i = 0; i < 8; i++)
      if (current[i] != previous[i])
        bench_fail($sformatf("ERR_%0d_%0d changed from %0d to %0d by a write to another register", i / 4, i % 4, previous[i], current[i]));
    check_credit_register();
    check_ring_errors();
  endtask

  // Stream 5 keeps operations outstanding, so a RESET taken from the data
  // would show as an ABORT and a DISABLE as a lost operation
  task automatic clear_with_command_data();
    int        stream;
    bit [23:0] start;
    bit [31:0] status;
    bit [31:0] value;

    stream = 5;
    start  = peer_seen[stream];
    for (int i = 0; i < 6; i++) send_op(stream, 0);
    wait_seen(stream, int'(start) + 6);
    for (int k = 0; k < 4; k++) repeat (3) error_event(1, k);
    repeat (3) error_event(0, ACK_STALE);
    drain();

    clear_counter(1, ACK_AHEAD, {13'd0, 3'(OPCODE_RESET), 16'(stream)});
    ring_read(REG_STATUS, status);
    if (status[1]) bench_fail("STATUS cmd busy after a write of a RESET to ERR_1_1");
    ring_read(counter_address(1, ACK_AHEAD), value);
    model.counter_read(1, ACK_AHEAD, value);
    if (value != 0) bench_fail($sformatf("ERR_1_1 read %0d after its clear", value));

    clear_counter(1, ACK_DISABLED, {13'd0, 3'(OPCODE_DISABLE), 16'(stream)});
    clear_counter(0, ACK_STALE, {13'd0, 3'(OPCODE_ENABLE_ALL), 16'(stream)});
    ring_read(REG_STATUS, status);
    if (status[1]) bench_fail("STATUS cmd busy after a write of ENABLE_ALL to ERR_0_0");
    wait_cycles(300);
    check_counters();

    // The stream keeps its window: old sequences retire from the old LWM and
    // new operations follow on
    send_ack(stream, start + 24'd4, 24'd0, 0);
    wait_lwm(stream, int'(start) + 4);
    for (int i = 0; i < 4; i++) send_op(stream, 0);
    wait_seen(stream, int'(start) + 10);
    send_ack(stream, start + 24'd10, 24'd0, 0);
    wait_lwm(stream, int'(start) + 10);
    repeat (2) error_event(1, OP_DISABLED);
    drain();
    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
    check_counters();
  endtask

  // Read right after the WRITE response
  task automatic read_after_clear();
    bit [7:0]  address;
    bit [31:0] value;

    address = counter_address(0, ACK_AHEAD);
    repeat (20) error_event(0, ACK_AHEAD);
    drain();
    clear_counter(0, ACK_AHEAD);
    ring_read(address, value);
    model.counter_read(0, ACK_AHEAD, value);
    if (value != 0) bench_fail($sformatf("ERR_0_1 read %0d right after its clear", value));

    repeat (20) error_event(0, ACK_AHEAD);
    drain();
    clear_counter(0, ACK_AHEAD);
    repeat (6) error_event(0, ACK_AHEAD);
    ring_read(address, value);
    model.counter_read(0, ACK_AHEAD, value);
    if (value > 6) bench_fail($sformatf("ERR_0_1 read %0d after its clear and 6 events", value));
    note($sformatf("ERR_0_1 read %0d right after its clear, with 6 events sent after it", value));
    drain();
    ring_read(address, value);
    model.counter_read(0, ACK_AHEAD, value);
    if (value != 6) bench_fail($sformatf("ERR_0_1 read %0d at the quiet point, expected 6", value));
  endtask

  // Ring access at a fixed phase of both clocks, with operations on the
  // disabled stream from lead core cycles after the frame's first byte
  task automatic access_with_events(input bit [3:0] kind, input bit [7:0] address, input bit [31:0] data,
                                    input int pipe, input int lead, input int events, input int spacing,
                                    output bit [3:0] response_type, output bit [31:0] response_data);
    do @(negedge clk_ring); while (ring_cycle % 12 != 11);
    fork
      ring_access(kind, address, data, response_type, response_data);
      begin
        @(negedge clk_ring);
        repeat (lead) @(negedge clk_core);
        for (int i = 0; i < events; i++) begin
          #0.1;
          send_op(disabled_stream(pipe), 0);
          repeat (spacing) @(negedge clk_core);
        end
      end
    join
  endtask

  // OP_DISABLED events every three cycles across a clear, moved one cycle per
  // step. A read with the same timing crosses the same way, so it takes its
  // value in the clear's own cycle and shows the events before it. Read and
  // clear together then account for every event but one landing in that
  // cycle, which the clear must win.
  task automatic clear_sweep(int pipe);
    localparam int EVENTS  = 24;
    localparam int SPACING = 3;
    localparam int STEPS   = 6;
    localparam int LEAD    = 30;
    bit [7:0] address;
    int       same_cycle;

    address    = counter_address(pipe, OP_DISABLED);
    same_cycle = 0;
    for (int step = 0; step < STEPS; step++) begin
      bit [3:0]  kind;
      bit [31:0] start_value;
      bit [31:0] during;
      bit [31:0] total;
      bit [31:0] later;
      int        before_clear;
      int        lost;
      string     remark;

      ring_read(address, start_value);
      model.counter_read(pipe, OP_DISABLED, start_value);
      access_with_events(RING_READ, address, 0, pipe, LEAD + step, EVENTS, SPACING, kind, during);
      if (kind != RING_READ_RESPONSE) bench_fail($sformatf("read of ERR_%0d_3 with events: response type %0d", pipe, kind));
      model.counter_read(pipe, OP_DISABLED, during);
      drain();
      ring_read(address, total);
      model.counter_read(pipe, OP_DISABLED, total);
      if (total != start_value + EVENTS)
        bench_fail($sformatf("ERR_%0d_3 counted %0d of %0d events", pipe, total - start_value, EVENTS));

      model.clear_started(pipe, OP_DISABLED);
      access_with_events(RING_WRITE, address, {13'd0, 3'(OPCODE_ENABLE), 16'(disabled_stream(pipe))},
                         pipe, LEAD + step, EVENTS, SPACING, kind, later);
      model.clear_finished(kind == RING_WRITE_RESPONSE);
      if (kind != RING_WRITE_RESPONSE) bench_fail($sformatf("clear of ERR_%0d_3 with events: response type %0d", pipe, kind));
      drain();
      ring_read(address, later);
      model.counter_read(pipe, OP_DISABLED, later);

      before_clear = int'(during - start_value);
      lost         = EVENTS - before_clear - int'(later);
      remark       = (lost == 1) ? ", same-cycle case: the clear won" : "";
      note($sformatf("ERR_%0d_3 sweep step %0d: %0d events before the clear cycle, %0d after it, %0d lost%s",
                     pipe, step, before_clear, later, lost, remark));
      if (before_clear == 0 || later == 0)
        bench_fail("event train does not span the clear");
      if (lost == 1) same_cycle++;
      else if (lost != 0) bench_fail($sformatf("ERR_%0d_3 lost %0d events to one clear", pipe, lost));
    end
    if (same_cycle != STEPS / SPACING)
      bench_fail($sformatf("ERR_%0d_3 sweep met the same-cycle case %0d times, expected %0d", pipe, same_cycle, STEPS / SPACING));
    else
      note($sformatf("ERR_%0d_3 sweep met the same-cycle case %0d times", pipe, same_cycle));

    // A clear at a quiet point leaves the count exact again
    clear_counter(pipe, OP_DISABLED);
  endtask

  task automatic test_counter_clears();
    prepare_error_streams();
    clear_each_counter();
    clear_with_command_data();
    read_after_clear();
    clear_sweep(1);
    clear_sweep(0);
    drain();
    if (!model.counters_exact()) bench_fail("error counter expectation not exact");
    check_counters();
  endtask

  // ===========================================================================
  // fence: full fence unit, wake-up while full, order under backpressure
  // ===========================================================================
  task automatic fence_unit(int pipe, int first);
    int fenced[33];
    int blocked;
    int leader;

    // 32 fenced operations on 32 streams fill the unit
    for (int i = 0; i < 33; i++) begin
      fenced[i] = stream_of(pipe, first + i);
      hold_peer(fenced[i]);
      send_op(fenced[i], 0);
    end
    for (int i = 0; i < 33; i++) wait_seen(fenced[i], 1);
    for (int i = 0; i < 32; i++) send_op(fenced[i], 1);
    wait_cycles(150);
    for (int i = 0; i < 32; i++)
      if (peer_seen[fenced[i]] != 1) bench_fail($sformatf("stream %0d: fenced operation left before its fence", fenced[i]));

    // All 32 parked, so the unit has no room to spare but the issue runs on
    blocked = stream_of(pipe, first + 34);
    send_op(blocked, 0);
    wait_seen(blocked, int'(peer_seen[blocked]) + 1, 200);

    // A fenced operation waiting on the full unit sees its predecessor retire
    send_op(fenced[32], 1);
    blocked = stream_of(pipe, first + 33);
    send_op(blocked, 0);
    wait_cycles(100);
    if (peer_seen[fenced[32]] != 1) bench_fail("fenced operation passed a full fence unit");
    send_ack(fenced[32], 24'd1, 24'd0, 0);
    wait_cycles(100);
    if (peer_seen[fenced[32]] == 1) begin
      note("fenced operation still waits on the full unit after its LWM reached it");
      send_ack(fenced[0], 24'd1, 24'd0, 0);
    end
    wait_seen(fenced[32], 2, 400);
    wait_seen(blocked, 1, 400);

    // Release the 32 under op_out backpressure
    sink_mode          = 1;
    sink_ready_percent = 30;
    for (int i = 0; i < 32; i++) begin
      send_ack(fenced[i], 24'd1, 24'd0, 0);
      send_op(fenced[i], 0);
    end
    for (int i = 0; i < 32; i++) wait_seen(fenced[i], 3);
    for (int i = 0; i < 33; i++) peer_release(fenced[i]);
    drain();
    sink_mode = 0;
    check_counters();

    // One fence and its followers fill the unit, then stall the issue
    leader = stream_of(pipe, first + 35);
    hold_peer(leader);
    send_op(leader, 0);
    wait_seen(leader, 1);
    send_op(leader, 1);
    for (int i = 0; i < 32; i++) send_op(leader, 0);
    blocked = stream_of(pipe, first + 36);
    send_op(blocked, 0);
    send_op(stream_of(pipe, first + 37), 1);
    wait_cycles(200);
    if (peer_seen[leader] != 1) bench_fail("followers left while their fence was parked");
    if (peer_seen[blocked] != 0) bench_fail("issue did not stall on a full fence unit");

    // Release with backpressure while more of the stream keeps coming
    sink_mode          = 1;
    sink_ready_percent = 40;
    send_ack(leader, 24'd1, 24'd0, 0);
    for (int i = 0; i < 16; i++) send_op(leader, i == 7);
    wait_seen(leader, 41, 3000);
    wait_seen(blocked, 1);
    peer_release(leader);
    wait_seen(leader, 50, 3000);
    drain();
    sink_mode = 0;
  endtask

  // A released operation waits on op_out while its stream is reset. Its
  // entry must not be freed for a new operation before op_out takes it.
  task automatic reset_while_offered(int pipe);
    int stream;
    int other;
    stream = stream_of(pipe, 80);
    other  = stream_of(pipe, 81);
    hold_peer(stream);
    hold_peer(other);
    send_op(stream, 0);
    send_op(other, 0);
    wait_seen(stream, 1);
    wait_seen(other, 1);
    send_op(stream, 1);
    for (int i = 0; i < 3; i++) send_op(stream, 0);
    wait_cycles(60);
    sink_mode = 2;
    send_ack(stream, 24'd1, 24'd0, 0);
    wait_cycles(60);
    stream_command(OPCODE_RESET, stream);
    wait_lwm(stream, 5, 600);
    for (int i = 0; i < 4; i++) send_op(other, i == 0);
    wait_cycles(60);
    sink_mode = 0;
    send_ack(other, 24'd1, 24'd0, 0);
    wait_seen(other, 5, 600);
    peer_release(stream);
    peer_release(other);
    drain();
  endtask

  // Two filler operations take the op_out register and its skid register.
  // The next release of the pipe then stops in the pipe's output channel.
  task automatic hold_op_out(int filler);
    sink_mode = 2;
    send_op(filler, 0);
    send_op(filler, 0);
    wait_cycles(20);
  endtask

  // Fenced operation released into the output channel
  task automatic release_into_channel(int held, int filler, bit [23:0] first);
    send_op(held, 0);
    wait_seen(held, int'(first) + 1);
    hold_op_out(filler);
    send_op(held, 1);
    wait_cycles(20);
    send_ack(held, first + 24'd1, first + 24'd1, 0);
    wait_cycles(30);
  endtask

  // A follower parked behind a released operation is released at once
  task automatic follower_behind_offered(int position, int held, int filler);
    bit [23:0] first;
    first = peer_seen[held];
    release_into_channel(held, filler, first);

    // Follower parks behind it
    send_op(held, 0);
    wait_cycles(30);

    // Both leave once op_out runs
    sink_mode = 0;
    wait_seen(held, int'(first) + 3, 200);
    if (peer_seen[held] != first + 24'd3) begin
      note($sformatf("follower stuck behind the operation released with %0d entries parked below it", position));
      return;
    end
    send_ack(held, first + 24'd3, first + 24'd3, 0);
    wait_lwm(held, int'(first) + 3);
  endtask

  // The released operation stays in the output channel across a reset of its
  // stream. A fenced operation of another stream that parks next must still
  // leave once its LWM reaches it.
  task automatic reset_behind_offered(int position, int held, int other, int filler);
    bit [23:0] first;
    bit [23:0] other_first;
    first       = peer_seen[held];
    other_first = peer_seen[other];
    send_op(other, 0);
    wait_seen(other, int'(other_first) + 1);
    release_into_channel(held, filler, first);

    // Reset, then park the other fence
    stream_command(OPCODE_RESET, held);
    wait_lwm(held, int'(first) + 2, 600);
    send_op(other, 1);
    wait_cycles(30);

    // Drain op_out and release the other fence
    sink_mode = 0;
    wait_cycles(20);
    send_ack(other, other_first + 24'd1, other_first + 24'd1, 0);
    wait_seen(other, int'(other_first) + 2, 200);
    if (peer_seen[other] != other_first + 24'd2) begin
      note($sformatf("fenced operation lost after a reset with %0d entries parked below the offered one", position));
      return;
    end
    send_ack(other, other_first + 24'd2, other_first + 24'd2, 0);
    wait_lwm(other, int'(other_first) + 2);
  endtask

  // Stream reset while its fenced operation is parked and a direct operation
  // of another stream waits in the output channel. The parked operation takes
  // the entry that the release just before has left, so the channel's entry
  // index equals it, and the entry must be dropped all the same.
  task automatic reset_beside_direct(int position, int leader, int stream, int filler);
    bit [23:0] leader_first;
    bit [23:0] first;
    bit [23:0] seen_before;

    leader_first = peer_seen[leader];
    first        = peer_seen[stream];

    // Fence release through the buffer
    send_op(leader, 0);
    wait_seen(leader, int'(leader_first) + 1);
    send_op(leader, 1);
    wait_cycles(20);
    send_ack(leader, leader_first + 24'd1, leader_first + 24'd1, 0);
    wait_seen(leader, int'(leader_first) + 2);
    wait_cycles(10);

    // Fenced operation parks in the freed entry
    send_op(stream, 0);
    wait_seen(stream, int'(first) + 1);
    send_op(stream, 1);
    wait_cycles(20);

    // Direct operation held in the output channel
    hold_op_out(filler);
    send_op(filler, 0);
    wait_cycles(20);

    // Reset with the channel still full
    seen_before = model.next_seen[stream];
    stream_command(OPCODE_RESET, stream);
    wait_lwm(stream, int'(first) + 2, 600);
    sink_mode = 0;
    wait_cycles(30);
    if (model.next_seen[stream] != seen_before)
      bench_fail($sformatf("stream %0d: operation parked at entry %0d left op_out after its RESET", stream, position));

    // The stream runs on after the reset
    send_op(stream, 0);
    wait_seen(stream, int'(first) + 3, 400);
    if (peer_seen[stream] != first + 24'd3)
      note($sformatf("stream %0d stuck after a RESET that left entry %0d parked", stream, position));
  endtask

  // An entry at every position in turn, with a waiting fence and its
  // followers holding the entries below, one more each round. The offered
  // sweep holds a released operation in the output channel at that entry,
  // the direct sweep parks an operation there beside a direct one.
  task automatic entry_sweep(int pipe, bit direct);
    int        first_local;
    int        blocker;
    int        second;
    int        third;
    int        filler;
    int        errors_before;
    int        blockers;
    bit [23:0] blocker_first;

    first_local = direct ? 90 : 60;
    blocker     = stream_of(pipe, first_local);
    second      = stream_of(pipe, first_local + 1);
    third       = stream_of(pipe, first_local + 2);
    filler      = stream_of(pipe, first_local + 3);
    hold_peer(blocker);
    hold_peer(second);
    hold_peer(third);
    blocker_first = peer_seen[blocker];
    send_op(blocker, 0);
    wait_seen(blocker, int'(blocker_first) + 1);

    // A failed step leaves operations owed, and the sweep stops there
    errors_before = bench_errors + model.errors;
    blockers      = 0;
    for (int position = 0; position < 32 && bench_errors + model.errors == errors_before; position++) begin
      if (position > 0) begin
        send_op(blocker, position == 1);
        blockers++;
        wait_cycles(15);
      end
      if (direct) begin
        reset_beside_direct(position, second, third, filler);
      end else begin
        follower_behind_offered(position, second, filler);
        if (bench_errors + model.errors == errors_before) reset_behind_offered(position, second, third, filler);
      end
    end

    // Fence and its followers leave in order
    send_ack(blocker, blocker_first + 24'd1, blocker_first + 24'd1, 0);
    wait_seen(blocker, int'(blocker_first) + 1 + blockers, 1000);
    peer_release(blocker);
    peer_release(second);
    peer_release(third);
    drain();
  endtask

  task automatic test_fence();
    start_up(64);
    peer_on = 1;
    fence_unit(0, 100);
    fence_unit(1, 100);

    // Entries used once must be free again for a second full round
    fence_unit(0, 150);
    fence_unit(1, 150);
    reset_while_offered(0);
    reset_while_offered(1);
    entry_sweep(0, 0);
    entry_sweep(1, 0);
    entry_sweep(0, 1);
    entry_sweep(1, 1);

    // Mixed fences on both pipes with random backpressure
    traffic_streams.delete();
    for (int i = 0; i < 16; i++) traffic_streams.push_back(200 + i);
    traffic_fence_percent = 25;
    sink_mode             = 1;
    sink_ready_percent    = 60;
    traffic_on            = 1;
    wait_cycles(2500);
    settle();
    sink_mode = 0;
    check_counters();

    // Output merge between the pipes
    merge_throughput();
    merge_one_sided(0);
    merge_one_sided(1);
    check_counters();
    model.check_drained();
  endtask

  // Operation rate with streams spread evenly over both pipes, no fence,
  // op_out_ready high and prompt credits
  task automatic merge_throughput();
    longint start_cycle;
    longint start_ops;
    longint rate;
    traffic_streams.delete();
    for (int i = 0; i < 64; i++) traffic_streams.push_back(380 + i);
    traffic_fence_percent = 0;
    sink_mode             = 0;
    peer_on               = 1;
    traffic_on            = 1;
    wait_cycles(500);
    start_cycle = cycle;
    start_ops   = ops_out;
    wait_cycles(2000);
    rate = (ops_out - start_ops) * 1000 / (cycle - start_cycle);
    note($sformatf("merge: %0d operations per 1,000 cycles over both pipes", rate));
    if (rate < 990) bench_fail($sformatf("%0d operations per 1,000 cycles, below the specification's 990", rate));
    settle();
  endtask

  // One pipe loaded without a break while op_out takes one operation in four
  // cycles, so that pipe always has an offer ready. Operations of the other
  // pipe, direct and released from the fence unit, must still leave while the
  // load runs.
  task automatic merge_one_sided(int loaded);
    int probe;
    traffic_streams.delete();
    for (int i = 0; i < 16; i++) traffic_streams.push_back(stream_of(loaded, 225 + i));
    probe                 = stream_of(1 - loaded, 242);
    traffic_fence_percent = 0;
    sink_mode             = 1;
    peer_on               = 1;
    traffic_on            = 1;
    paced_sink(300);
    for (int i = 0; i < 3; i++) begin
      bit [23:0] target;
      int        waited;
      send_op(probe, 0);
      send_op(probe, 1);
      target = peer_seen[probe] + 24'd2;
      waited = 0;
      while (peer_seen[probe] != target && waited < 2000) begin
        paced_sink(1);
        waited++;
      end
      if (peer_seen[probe] != target) begin
        bench_fail($sformatf("stream %0d: operations of pipe %0d never left op_out beside the load of pipe %0d",
                             probe, 1 - loaded, loaded));
        break;
      end
      note($sformatf("stream %0d left op_out %0d cycles after it was queued, beside the load of pipe %0d",
                     probe, waited, loaded));
      paced_sink(40);
    end
    sink_ready_percent = 100;
    settle();
    sink_mode = 0;
  endtask

  // op_out_ready high in one cycle of four and never twice in a row
  task automatic paced_sink(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      sink_ready_percent = (cycle % 4 == 0) ? 100 : 0;
    end
  endtask

  // Protocol model trace messages_reset_stale_release_point. A released fenced
  // operation is held on op_out while the stream is reset again and again with
  // operations arriving, then the operations still owed must leave in order
  // behind it.
  task automatic stale_release_point(int stream);
    hold_peer(stream);
    send_op(stream, 0);
    wait_seen(stream, 1);
    send_op(stream, 1);
    send_op(stream, 0);
    wait_cycles(60);
    sink_mode = 2;
    send_ack(stream, 24'd1, 24'd0, 0);
    wait_cycles(60);
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 28; i++) send_op(stream, i == 9);
      wait_cycles(80);
      stream_command(OPCODE_RESET, stream);
      wait_cycles(100);
    end
    note($sformatf("stream %0d: last ABORT ends at %0d with op_out held", stream, peer_lwm[stream]));
    send_op(stream, 0);
    send_op(stream, 1);
    wait_cycles(60);
    sink_mode = 0;
    peer_release(stream);
    drain();
  endtask

  // Protocol model trace pipeline_state_read_in_write_cycle. Operations and
  // acknowledgments at full rate on three streams of one state bank, with
  // resets of one of them, put issue reads into every cycle around the
  // window's writes of that bank.
  task automatic state_read_in_write_cycle(int pipe);
    traffic_streams.delete();
    for (int i = 0; i < 3; i++) traffic_streams.push_back(stream_of(pipe, 40 + 2 * i));
    traffic_fence_percent = 0;
    traffic_on            = 1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(100 + 37 * round);
      stream_command(OPCODE_RESET, traffic_streams[0]);
    end
    settle();
  endtask

  // ===========================================================================
  // stream_reset: stream reset, disable and enable in mid-traffic
  // ===========================================================================
  task automatic test_stream_reset();
    int target;
    int filler;
    int held;
    int switched[2];
    bit [95:0] offered;

    start_up(64);
    peer_on = 1;

    // Reset with parked operations, operations in issue and acknowledgments buffered
    for (int pipe = 0; pipe < 2; pipe++) begin
      target = stream_of(pipe, 30);
      filler = stream_of(pipe, 31);
      hold_peer(target);
      for (int i = 0; i < 10; i++) send_op(target, 0);
      wait_seen(target, 10);
      send_ack(target, 24'd5, 24'd0, 0);
      wait_lwm(target, 5);
      send_op(target, 1);
      for (int i = 0; i < 5; i++) send_op(target, 0);
      wait_cycles(50);
      if (peer_seen[target] != 10) bench_fail("fenced operation left before its fence");
      for (int i = 0; i < 120; i++) begin
        send_ack(filler, 24'd0, 24'd0, 0);
        if (i == 20) send_ack(target, 24'd6, 24'd0, 0);
        if (i == 40) send_ack(target, 24'd7, 24'd0, 0);
        if (i == 60) send_ack(target, 24'd9, 24'd8, 64'h1);
      end
      fork
        stream_command(OPCODE_RESET, target);
        begin
          wait_cycles(30);
          for (int i = 0; i < 3; i++) send_op(target, i == 1);
        end
      join
      drain();
      peer_release(target);
      for (int i = 0; i < 6; i++) send_op(target, i == 3);
    end
    settle();
    check_counters();

    // Offered operation held on op_out across a reset of its stream
    held = stream_of(1, 30);
    sink_mode = 2;
    send_op(held, 0);
    send_op(held, 0);
    wait_cycles(40);
    if (!op_out_valid) bench_fail("no operation offered on op_out");
    offered = op_out_data;
    stream_command(OPCODE_RESET, held);
    wait_cycles(60);
    if (op_out_data != offered) bench_fail("offered operation changed across a stream reset");
    sink_mode = 0;
    settle();
    for (int i = 0; i < 4; i++) send_op(held, 0);
    settle();
    check_counters();

    // Disable and enable in mid-traffic
    traffic_streams.delete();
    for (int i = 0; i < 12; i++) traffic_streams.push_back(300 + i);
    switched[0] = 302;
    switched[1] = 305;
    traffic_fence_percent = 10;
    peer_cumulative_only  = 1;
    traffic_on            = 1;
    wait_cycles(800);
    stream_command(OPCODE_DISABLE, switched[0]);
    stream_command(OPCODE_DISABLE, switched[1]);
    wait_cycles(400);
    drain();
    check_counters();

    // Acknowledgments and operations on the disabled streams are counted
    for (int i = 0; i < 2; i++) begin
      send_ack(switched[i], peer_seen[switched[i]], 24'd0, 0);
      send_op(switched[i], 0);
    end
    traffic_on = 1;
    wait_cycles(300);

    // The enable change floats against acknowledgments, so the peers of the two
    // streams hold theirs until the change has settled
    traffic_on = 0;
    hold_peer(switched[0]);
    hold_peer(switched[1]);
    stream_command(OPCODE_ENABLE, switched[0]);
    for (int i = 0; i < 4; i++) send_op(switched[0], i == 1);
    stream_command(OPCODE_ENABLE, switched[1]);
    wait_cycles(300);
    drain();
    for (int i = 0; i < 2; i++) begin
      peer_acked[switched[i]] = peer_lwm[switched[i]];
      peer_release(switched[i]);
    end
    traffic_on = 1;
    wait_cycles(600);

    // Reset a stream with traffic running, twice in a row
    stream_command(OPCODE_RESET, 306);
    stream_command(OPCODE_RESET, 306);
    wait_cycles(400);
    settle();
    check_counters();

    // Protocol model traces
    stale_release_point(stream_of(0, 90));
    stale_release_point(stream_of(1, 90));
    state_read_in_write_cycle(0);
    state_read_in_write_cycle(1);
    check_counters();

    // ENABLE_ALL on enabled streams changes nothing
    enable_all();
    traffic_on = 1;
    wait_cycles(300);
    settle();
    check_counters();

    enable_all_in_traffic();
    model.check_drained();
  endtask

  // ENABLE_ALL with traffic running on both pipes, where no operation of an
  // enabled stream may be lost, then after DISABLEs of the first and last
  // streams of each pipe
  task automatic enable_all_in_traffic();
    int edges[4];
    edges = '{0, 1, 510, 511};
    traffic_streams.delete();
    for (int i = 0; i < 24; i++) traffic_streams.push_back(320 + 7 * i);
    traffic_fence_percent = 10;
    peer_cumulative_only  = 0;
    peer_on               = 1;
    traffic_on            = 1;
    wait_cycles(200);
    stream_command(OPCODE_ENABLE_ALL, 0);
    wait_command_idle();
    wait_cycles(200);
    settle();
    check_counters();

    foreach (edges[i]) stream_command(OPCODE_DISABLE, edges[i]);
    wait_command_idle();
    drain();
    foreach (edges[i]) send_op(edges[i], 0);
    drain();
    enable_all();
    foreach (edges[i]) for (int k = 0; k < 4; k++) send_op(edges[i], k == 2);
    settle();
    check_counters();
  endtask

  // ===========================================================================
  // credits: completions held without credits, and the credit register
  // ===========================================================================
  task automatic test_credits();
    int held;

    start_up(8);
    traffic_streams.delete();
    for (int i = 0; i < 32; i++) traffic_streams.push_back(i * 16 + i % 2);
    traffic_fence_percent = 2;
    peer_on = 1;

    // No credits: completions held, acknowledgments back up, nothing lost
    credit_mode = 1;
    traffic_on  = 1;
    wait_cycles(2500);
    traffic_on = 0;
    wait_cycles(300);
    if (model.credits != 0) bench_fail($sformatf("credits left while held: %0d", model.credits));
    held = completions;
    wait_cycles(200);
    if (completions != held) bench_fail("completion sent without a credit");
    check_credit_register();
    credit_mode = 0;
    settle();
    check_counters();
    check_credit_register();
    credits_from_zero();

    // Credit count up to the receiver's limit of 255
    credits_owed = 255 - model.credits;
    wait_cycles(300);
    check_credit_register();
    if (model.credits != 255) bench_fail("bench did not reach 255 credits");
    traffic_on = 1;
    wait_cycles(1000);
    settle();
    check_credit_register();

    model.check_drained();
  endtask

  // Completions wait with the count at zero, then credits come back one at a
  // time and in short runs. Each credit must send one waiting completion in
  // the next cycle. Between single credits a buffer read lands in a head
  // register instead of going out.
  task automatic credits_from_zero();
    localparam int ACKS = 10;
    int        streams[4];
    bit [23:0] start[4];
    int        runs[$];
    longint    produced;

    peer_on     = 0;
    credit_mode = 1;
    foreach (streams[i]) begin
      streams[i] = stream_of(i % 2, 100 + i / 2);
      start[i]   = peer_seen[streams[i]];
      for (int k = 0; k < ACKS; k++) send_op(streams[i], 0);
    end
    foreach (streams[i]) wait_seen(streams[i], int'(start[i]) + ACKS);

    // One completion per acknowledgment, against the count left from settle
    produced = completions + 4 * ACKS;
    for (int k = 1; k <= ACKS; k++)
      foreach (streams[i]) send_ack(streams[i], start[i] + 24'(k), 24'd0, 64'd0);
    while (ack_queue.size() > 0) @(negedge clk_core);
    wait_cycles(ACK_DRAIN_CYCLES);

    // 22 credits in all, so at least that many completions must wait
    runs = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 4, 5};
    if (model.credits != 0 || produced - completions < 22)
      bench_fail($sformatf("stimulus: %0d credits left and %0d completions waiting", model.credits, produced - completions));
    foreach (runs[r]) begin
      @(negedge clk_core);
      #0.1;
      credit_requests = runs[r];

      // The credits are on cpl_credit from the next falling edge
      @(negedge clk_core);
      for (int i = 0; i < runs[r]; i++) begin
        @(negedge clk_core);
        if (!cpl_valid)
          bench_fail($sformatf("no completion in the cycle after credit %0d of a run of %0d, returned at a zero count",
                               i + 1, runs[r]));
      end
      wait_cycles(5);
    end

    credit_mode = 0;
    drain();
    check_credit_register();
    peer_on = 1;
  endtask

  // ===========================================================================
  // random: mixed traffic, backpressure, credit gaps and stream commands
  // ===========================================================================
  task automatic test_random();
    int rounds;
    traffic_streams.delete();
    start_up($urandom_range(64, 4));
    for (int i = 0; i < 24; i++) traffic_streams.push_back($urandom_range(511));
    traffic_fence_percent = $urandom_range(15, 2);
    traffic_rate_percent  = $urandom_range(100, 40);
    peer_rate_percent     = $urandom_range(100, 30);
    sink_mode             = 1;
    sink_ready_percent    = $urandom_range(100, 50);
    peer_holes            = 1;
    traffic_on            = 1;
    peer_on               = 1;
    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      int stream;
      stream = traffic_streams[$urandom_range(traffic_streams.size() - 1)];
      wait_cycles($urandom_range(900, 300));
      case ($urandom_range(3))
        0: begin
          credit_mode = 1;
          wait_cycles($urandom_range(400, 50));
          credit_mode = 0;
        end
        1: stream_command(OPCODE_RESET, stream);
        2: begin
          sink_ready_percent = $urandom_range(60, 5);
          wait_cycles(300);
          sink_ready_percent = $urandom_range(100, 50);
        end
        default: begin
          bit [23:0] base;
          int        span;
          bit [63:0] selective;
          base      = peer_lwm[stream] - 24'd10;
          span      = distance(peer_seen[stream], base);
          selective = {$urandom, $urandom};
          if (span < 64) selective &= (64'h1 << span) - 64'h1;
          send_ack(stream, peer_lwm[stream] - 24'd3, base, selective);
          send_ack(stream, peer_lwm[stream], peer_lwm[stream] - 24'd64, {$urandom, $urandom});
        end
      endcase
    end
    settle();
    check_counters();
    check_credit_register();
    model.check_drained();
  endtask

  // The watchdog allows each test about three times its normal length
  task automatic run_test();
    case (test_name)
      "workload":     begin cycle_limit = 30000;  test_workload();     end
      "latency":      begin cycle_limit = 20000;  test_latency();      end
      "core_reset":   begin cycle_limit = 75000;  test_core_reset();   end
      "ring_reset":   begin cycle_limit = 150000; test_ring_reset();   end
      "reset_sweep":  begin cycle_limit = 200000; test_reset_sweep();  end
      "window":       begin cycle_limit = 220000; test_window();       end
      "errors":       begin cycle_limit = 160000; test_errors();       end
      "fence":        begin cycle_limit = 240000; test_fence();        end
      "stream_reset": begin cycle_limit = 130000; test_stream_reset(); end
      "credits":      begin cycle_limit = 50000;  test_credits();      end
      "random":       begin cycle_limit = 50000;  test_random();       end
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle_limit = 200000;

    model = new();
    if ($test$plusargs("verbose")) model.verbose = 2;
    ring_trace = $test$plusargs("ring_trace");

    // Netlist runs fill every variable at random, so all of them start here
    bench_errors          = 0;
    cycle                 = 0;
    ring_cycle            = 0;
    core_in_reset         = 0;
    core_initializing     = 0;
    core_resets           = 0;
    acks_in               = 0;
    ops_out               = 0;
    completions           = 0;
    last_ack_handshake    = 0;
    worst_latency         = 0;
    latency_armed         = 0;
    sink_mode             = 0;
    last_out_valid        = 0;
    last_out_ready        = 0;
    last_out_data         = 0;
    credit_mode           = 0;
    credits_owed          = 0;
    initial_credits       = 0;
    credit_in_reset       = 0;
    credit_requests       = 0;
    traffic_on            = 0;
    traffic_fence_percent = 0;
    traffic_pipe_turn     = 0;
    descriptor_serial     = 0;
    peer_on               = 0;
    peer_cumulative_only  = 0;
    peer_holes            = 0;
    ring_errors_expected  = 0;
    ring_busy_master      = 0;
    ring_started          = 0;
    ring_frames_forwarded = 0;
    op_queue.delete();
    ack_queue.delete();
    traffic_streams.delete();
    peer_pending.delete();
    ring_frame_bytes.delete();
    ring_response_type.delete();
    ring_response_address.delete();
    ring_response_data.delete();
    for (int s = 0; s < 512; s++) begin
      peer_hold[s]   = 0;
      peer_queued[s] = 0;
      peer_seen[s]   = 0;
      peer_acked[s]  = 0;
      peer_lwm[s]    = 0;
      peer_hole_open[s] = 0;
      peer_hole_base[s] = 0;
      peer_hole_span[s] = 0;
    end

    rst_core_n         = 1;
    rst_ring_n         = 1;
    core_reset_pin     = 1;
    core_low_seen      = -10;
    core_high_seen     = -10;
    scan_en            = 0;
    test_mode          = 0;
    scan_in            = 0;
    op_in_valid        = 0;
    op_in_data         = 0;
    ack_in_valid       = 0;
    ack_in_data        = 0;
    op_out_ready       = 0;
    cpl_credit         = 0;
    ring_in_frame      = 0;
    ring_in_data       = 0;
    ring_node_id       = NODE_ID;
    credit_quiet       = 2;
    sink_ready_percent = 100;
    traffic_rate_percent = 100;
    peer_rate_percent  = 100;

    // Reset from time zero so that no output is judged before it acts
    rst_core_n = 0;
    rst_ring_n = 0;
    #1;

    note($sformatf("test %s seed %0d clk_core %.3f ns clk_ring %.3f ns", test_name, seed, core_period_ns, ring_period_ns));
    run_test();
    finish_run();
  end

endmodule

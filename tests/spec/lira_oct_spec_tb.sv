// -----------------------------------------------------------------------------
// lira_oct_spec_tb.sv  Directed interface checks of Lira-OCT
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lira_oct_spec_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam bit [3:0] NODE_ID        = 4'hA;
  localparam real      CORE_PERIOD_NS = 1.25;
  localparam real      RING_PERIOD_NS = 10.0;
  localparam int       RING_TIMEOUT   = 400;
  localparam int       RESET_CYCLES   = 9;
  localparam int       WINDOW         = 256;

  localparam bit [3:0] FRAME_NONE           = 4'd0;
  localparam bit [3:0] FRAME_WRITE          = 4'd1;
  localparam bit [3:0] FRAME_READ           = 4'd2;
  localparam bit [3:0] FRAME_WRITE_RESPONSE = 4'd9;
  localparam bit [3:0] FRAME_READ_RESPONSE  = 4'd10;
  localparam bit [3:0] FRAME_ERROR_RESPONSE = 4'd14;

  localparam bit [7:0] REG_STATUS      = 8'h00;
  localparam bit [7:0] REG_STREAM_CMD  = 8'h01;
  localparam bit [7:0] REG_RING_ERRORS = 8'h02;
  localparam bit [7:0] REG_CPL_CREDITS = 8'h03;
  localparam bit [7:0] REG_ERR_BASE    = 8'h10;

  localparam int OPCODE_RESET      = 1;
  localparam int OPCODE_ENABLE     = 2;
  localparam int OPCODE_DISABLE    = 3;
  localparam int OPCODE_ENABLE_ALL = 4;

  localparam int KIND_RETIRE = 0;
  localparam int KIND_ABORT  = 1;
  localparam int OP_DISABLED = 3;

  localparam bit [31:0] STATUS_IDLE = {24'd0, NODE_ID, 4'b0001};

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

  // ===========================================================================
  // Reporting
  // ===========================================================================
  string  test_name;
  string  phase         = "starting up";
  longint cycle         = 0;
  longint ring_cycle    = 0;
  longint cycle_limit   = 20000;
  int     failures      = 0;
  string  first_failure = "";

  function automatic void fail(string reason);
    string text;
    text = $sformatf("cycle %0d: %s", cycle, reason);
    if (failures == 0) first_failure = text;
    failures++;
    $display("mismatch at %0t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  task automatic finish_test();
    if (failures == 0) begin
      $display("SPEC PASS %s", test_name);
      $finish;
    end else begin
      if (failures > 1) $display("SPEC FAIL %s: %s (and %0d more)", test_name, first_failure, failures - 1);
      else              $display("SPEC FAIL %s: %s", test_name, first_failure);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  always @(posedge clk_core) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("time-out after %0d cycles while %s", cycle_limit, phase));
      finish_test();
    end
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    clk_core = 0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // At a falling edge, cycle is the index of the next rising edge of clk_core
  // and ring_cycle that of clk_ring. A ring byte driven or seen at a falling
  // edge is numbered by the rising edge that samples it.
  always @(posedge clk_core) cycle      <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  longint core_release = 0;

  task automatic core_reset_start();
    @(negedge clk_core);
    #0.1;
    rst_core_n = 0;
    credits_owed = 0;
    for (int s = 0; s < 512; s++) begin
      seen[s] = 0;
      lwm[s]  = 0;
    end
  endtask

  // Edge R0 is the rising edge right after this falling edge
  task automatic core_reset_release();
    @(negedge clk_core);
    core_release = cycle;
    credits_owed = credit_initial;
    #0.1;
    rst_core_n = 1;
  endtask

  task automatic core_reset_pulse(int ring_cycles);
    core_reset_start();
    repeat (ring_cycles) @(negedge clk_ring);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    @(negedge clk_ring);
    #0.1;
    rst_ring_n    = 0;
    ring_in_frame = 0;
    repeat (ring_cycles) @(negedge clk_ring);
    #0.1;
    rst_ring_n = 1;
  endtask

  // ===========================================================================
  // Operation source and sink
  // ===========================================================================
  typedef struct {
    longint    cycle;
    bit [95:0] data;
  } op_record_t;

  bit         op_source_on = 1;
  bit [64:0]  op_queue[$];
  longint     op_serial    = 0;
  bit         sink_ready   = 1;
  op_record_t ops_out[$];
  bit [23:0]  seen[512];
  bit [23:0]  lwm[512];

  function automatic bit [64:0] make_op(int stream, bit fence);
    op_serial++;
    return {fence, 32'(op_serial), 23'd0, 9'(stream)};
  endfunction

  function automatic bit [31:0] op_id(bit [95:0] data);
    return data[63:32];
  endfunction

  always @(negedge clk_core) begin
    if (op_source_on) begin
      if (op_queue.size() > 0) begin
        op_in_valid = 1;
        op_in_data  = op_queue[0];
        if (op_in_ready) void'(op_queue.pop_front());
      end else begin
        op_in_valid = 0;
      end
    end
  end

  always @(negedge clk_core) begin
    op_out_ready = sink_ready;
    if (op_out_valid && op_out_ready) begin
      ops_out.push_back('{cycle, op_out_data});
      seen[op_out_data[8:0]] = op_out_data[87:64] + 24'd1;
    end
  end

  function automatic int find_op(bit [64:0] op);
    foreach (ops_out[i])
      if (op_id(ops_out[i].data) == op[63:32]) return i;
    return -1;
  endfunction

  function automatic int ops_of_stream(int stream, longint since);
    int count;
    count = 0;
    foreach (ops_out[i])
      if (ops_out[i].cycle >= since && ops_out[i].data[8:0] == 9'(stream)) count++;
    return count;
  endfunction

  task automatic wait_seen(int stream, int target, int timeout = 4000);
    int waited;
    waited = 0;
    while (seen[stream] != 24'(target) && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (seen[stream] != 24'(target))
      fail($sformatf("stream %0d: sequence %0d never left op_out, seen up to %0d", stream, target - 1, seen[stream]));
  endtask

  // ===========================================================================
  // Acknowledgment source
  // ===========================================================================
  bit          ack_source_on = 1;
  bit [120:0]  ack_queue[$];
  longint      ack_accepts[$];

  function automatic bit [120:0] make_ack(int stream, bit [23:0] cumulative, bit [23:0] base, bit [63:0] selective);
    return {9'(stream), cumulative, base, selective};
  endfunction

  always @(negedge clk_core) begin
    if (ack_source_on) begin
      if (ack_queue.size() > 0) begin
        ack_in_valid = 1;
        ack_in_data  = ack_queue[0];
        if (ack_in_ready) begin
          void'(ack_queue.pop_front());
          ack_accepts.push_back(cycle);
        end
      end else begin
        ack_in_valid = 0;
      end
    end
  end

  // Cumulative to all seen
  task automatic ack_all_seen(int stream, output longint accepted);
    ack_queue.push_back(make_ack(stream, seen[stream], seen[stream], 0));
    while (ack_queue.size() > 0) @(negedge clk_core);
    accepted = ack_accepts[$];
  endtask

  // ===========================================================================
  // Completion receiver
  // ===========================================================================
  typedef struct {
    longint    cycle;
    bit [63:0] data;
  } completion_t;

  completion_t completions[$];
  bit          credit_auto    = 1;
  int          credit_initial = 0;
  int          credits_owed   = 0;

  always @(negedge clk_core) begin
    if (cpl_valid) begin
      completions.push_back('{cycle, cpl_data});
      lwm[cpl_data[61:53]] = cpl_data[23:0];
      credits_owed++;
    end
  end

  // No pulse before edge R3 of a core reset
  always @(negedge clk_core) begin
    if (credit_auto) begin
      cpl_credit = 0;
      if (rst_core_n && cycle >= core_release + 3 && credits_owed > 0) begin
        cpl_credit = 1;
        credits_owed--;
      end
    end
  end

  function automatic int find_completion(int kind, int stream, bit [23:0] first, bit [23:0] last, longint since);
    foreach (completions[i])
      if (completions[i].cycle >= since && completions[i].data == {2'(kind), 9'(stream), 5'd0, first, last}) return i;
    return -1;
  endfunction

  function automatic int count_completions(int kind, int stream, longint since);
    int count;
    count = 0;
    foreach (completions[i])
      if (completions[i].cycle >= since && completions[i].data[63:62] == 2'(kind) &&
          completions[i].data[61:53] == 9'(stream)) count++;
    return count;
  endfunction

  function automatic int last_completion(int kind, int stream);
    for (int i = completions.size() - 1; i >= 0; i--)
      if (completions[i].data[63:62] == 2'(kind) && completions[i].data[61:53] == 9'(stream)) return i;
    return -1;
  endfunction

  task automatic wait_completion(int kind, int stream, bit [23:0] first, bit [23:0] last, longint since,
                                 int timeout = 2000);
    int waited;
    waited = 0;
    while (find_completion(kind, stream, first, last, since) < 0 && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (find_completion(kind, stream, first, last, since) < 0)
      fail($sformatf("no %s completion of stream %0d from %0d to %0d within %0d cycles",
                     kind == KIND_ABORT ? "ABORT" : "RETIRE", stream, first, last, timeout));
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================
  typedef struct {
    bit [3:0]  kind;
    bit [3:0]  node;
    bit [7:0]  address;
    bit [31:0] data;
    int        length;
    longint    first;
    longint    last;
  } frame_t;

  frame_t   ring_responses[$];
  bit [7:0] ring_out_bytes[$];
  longint   ring_out_first;
  bit       ring_busy = 0;

  // Every frame on ring_out is a response, since no frame here is forwarded
  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_bytes.delete();
    end else if (ring_out_frame) begin
      if (ring_out_bytes.size() == 0) ring_out_first = ring_cycle;
      ring_out_bytes.push_back(ring_out_data);
    end else if (ring_out_bytes.size() > 0) begin
      frame_t frame;
      frame.length = ring_out_bytes.size();
      while (ring_out_bytes.size() < 6) ring_out_bytes.push_back(8'd0);
      frame.kind    = ring_out_bytes[0][7:4];
      frame.node    = ring_out_bytes[0][3:0];
      frame.address = ring_out_bytes[1];
      frame.data    = {ring_out_bytes[5], ring_out_bytes[4], ring_out_bytes[3], ring_out_bytes[2]};
      frame.first   = ring_out_first;
      frame.last    = ring_cycle - 1;
      ring_responses.push_back(frame);
      ring_out_bytes.delete();
    end
  end

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_frame = 0;
      ring_in_data  = 8'($urandom);
    end
  endtask

  function automatic void request_bytes(ref bit [7:0] bytes[$], input bit [3:0] kind, input bit [7:0] address,
                                        input bit [31:0] data);
    bytes.delete();
    bytes.push_back({kind, NODE_ID});
    bytes.push_back(address);
    bytes.push_back(data[7:0]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[31:24]);
  endfunction

  // One frame, cut short by a ring reset
  task automatic ring_drive(input bit [7:0] bytes[$], output longint first, output bit cut);
    cut   = 0;
    first = -1;
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      if (!rst_ring_n) begin
        cut = 1;
        break;
      end
      if (i == 0) first = ring_cycle;
      ring_in_frame = 1;
      ring_in_data  = bytes[i];
    end
    if (!cut) @(negedge clk_ring);
    ring_in_frame = 0;
    ring_in_data  = 8'($urandom);
  endtask

  function automatic void check_response(frame_t frame, bit [7:0] address);
    if (frame.length != 6)
      fail($sformatf("response to address %h lasts %0d ring cycles", address, frame.length));
    if (frame.node != NODE_ID || frame.address != address)
      fail($sformatf("response for node %h address %h to a request for node %h address %h",
                     frame.node, frame.address, NODE_ID, address));
    if (frame.kind != FRAME_READ_RESPONSE && frame.data != 0)
      fail($sformatf("response type %0d to address %h carries data %h", frame.kind, address, frame.data));
  endfunction

  // One access, FRAME_NONE when unanswered
  task automatic ring_access(input bit [3:0] kind, input bit [7:0] address, input bit [31:0] data,
                             output bit [3:0] response_kind, output bit [31:0] response_data);
    bit [7:0] bytes[$];
    longint   first;
    bit       cut;
    int       start;
    int       waited;

    wait (!ring_busy);
    ring_busy = 1;
    start = ring_responses.size();
    request_bytes(bytes, kind, address, data);
    ring_drive(bytes, first, cut);
    waited = 0;
    while (!cut && rst_ring_n && ring_responses.size() == start && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    response_kind = FRAME_NONE;
    response_data = 0;
    if (ring_responses.size() > start) begin
      response_kind = ring_responses[start].kind;
      response_data = ring_responses[start].data;
      check_response(ring_responses[start], address);
    end
    ring_busy = 0;
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] value);
    bit [3:0] kind;
    ring_access(FRAME_READ, address, 0, kind, value);
    if (kind != FRAME_READ_RESPONSE) fail($sformatf("read of %h answered with type %0d", address, kind));
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] value);
    bit [3:0]  kind;
    bit [31:0] data;
    ring_access(FRAME_WRITE, address, value, kind, data);
    if (kind != FRAME_WRITE_RESPONSE) fail($sformatf("write of %h to %h answered with type %0d", value, address, kind));
  endtask

  function automatic bit [31:0] command_word(int opcode, int stream);
    return {13'd0, 3'(opcode), 7'd0, 9'(stream)};
  endfunction

  task automatic stream_command(int opcode, int stream);
    ring_write(REG_STREAM_CMD, command_word(opcode, stream));
  endtask

  task automatic wait_command_idle(output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) fail("STATUS cmd busy still set after 200 reads");
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    int        polls;
    int        waited;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) fail("STATUS core ready never set");
    waited = 0;
    while (!(op_in_ready && ack_in_ready) && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (!(op_in_ready && ack_in_ready)) fail("readies still low after STATUS showed core ready");
  endtask

  function automatic bit [7:0] counter_address(int pipe, int counter);
    return REG_ERR_BASE + 8'(4 * pipe + counter);
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic start_up(int credits);
    bit [31:0] status;

    phase          = "starting up";
    credit_initial = credits;
    repeat (RESET_CYCLES) @(negedge clk_ring);
    fork
      core_reset_release();
      begin
        @(negedge clk_ring);
        #0.1;
        rst_ring_n = 1;
      end
    join
    ring_idle(4);
    wait_core_ready();
    stream_command(OPCODE_ENABLE_ALL, 0);
    wait_command_idle(status);
  endtask

  // Full window, every operation out
  task automatic fill_window(int stream);
    int outstanding;
    phase = $sformatf("filling the window of stream %0d", stream);
    outstanding = int'(seen[stream] - lwm[stream]);
    for (int i = outstanding; i < WINDOW; i++) op_queue.push_back(make_op(stream, 0));
    wait_seen(stream, int'(lwm[stream]) + WINDOW);
    wait_cycles(40);
  endtask

  // ===========================================================================
  // op_in_depth: operations held up behind a full window
  // ===========================================================================
  // The waiting operation is not one of the later operations that its pipe
  // holds in the queue of four and the two read stages. The input register
  // takes two more, and op_in_ready falls when it is full. The first read
  // stage does not read the state of the stream in the stamp stage, so an
  // operation of the waiting stream that reaches it after the wait began
  // stays there and leaves the second read stage empty.
  localparam int HELD_OPERATIONS  = 1 + 6 + 2;
  localparam int HELD_STAGE_EMPTY = 1 + 5 + 2;
  localparam int DEPTH_OFFERS     = 40;

  // Back-to-back offers against a wait
  task automatic offer_while_held(input bit [64:0] offers[$], input int low_cycles, output int taken,
                                  output longint fell_at);
    int low;
    bit fell;
    bit rose;

    low     = 0;
    fell    = 0;
    rose    = 0;
    taken   = 0;
    fell_at = -1;
    op_source_on = 0;
    while (low < low_cycles && taken < offers.size()) begin
      @(negedge clk_core);
      op_in_valid = 1;
      op_in_data  = offers[taken];
      if (op_in_ready) begin
        if (fell && !rose) begin
          fail($sformatf("op_in_ready high again %0d cycles after it fell, with %0d accepted and the head waiting",
                         low, taken));
          rose = 1;
        end
        taken++;
      end else begin
        if (!fell) fell_at = cycle;
        fell = 1;
        low++;
      end
    end
    op_in_valid  = 0;
    op_source_on = 1;
    if (!fell) fail($sformatf("op_in_ready never fell, %0d operations accepted behind a waiting one", taken));
  endtask

  // Idle cycles after each offer. The seed is fixed so that a failing round
  // repeats exactly.
  int unsigned gap_state = 32'hA54F_F53A;

  function automatic void make_gaps(ref int gaps[$], input int count, input int least, input int most);
    gaps.delete();
    for (int i = 0; i < count; i++) begin
      if (most > least) gap_state = gap_state * 32'd1664525 + 32'd1013904223;
      gaps.push_back(least + int'(gap_state[31:16]) % (most - least + 1));
    end
  endfunction

  function automatic string gap_list(int gaps[$], int count);
    string text;
    text = "";
    for (int i = 0; i < count && i < gaps.size(); i++) text = {text, $sformatf(" %0d", gaps[i])};
    return text;
  endfunction

  typedef struct {
    longint    cycle;
    bit        ready;
    bit        valid;
    bit        out_valid;
    bit [95:0] out_data;
  } offer_sample_t;

  // Offers gaps[i] idle cycles apart, every cycle sampled, until op_in_ready
  // has stayed low for quiet_cycles. An offer not taken stays on op_in.
  task automatic offer_with_gaps(input bit [64:0] offers[$], input int gaps[$], input int quiet_cycles,
                                 output offer_sample_t samples[$]);
    int taken;
    int idle;
    int quiet;

    samples.delete();
    taken = 0;
    idle  = 0;
    quiet = 0;
    op_source_on = 0;
    while (quiet < quiet_cycles && taken < offers.size()) begin
      @(negedge clk_core);
      op_in_valid = (idle == 0);
      op_in_data  = offers[taken];
      samples.push_back('{cycle, op_in_ready, op_in_valid, op_out_valid, op_out_data});
      quiet = op_in_ready ? 0 : quiet + 1;
      if (idle > 0) begin
        idle--;
      end else if (op_in_ready) begin
        idle = gaps[taken];
        taken++;
      end
    end
    op_in_valid  = 0;
    op_source_on = 1;
  endtask

  // First sample with op_in_ready low, or the number of samples
  function automatic int first_low(offer_sample_t samples[$]);
    foreach (samples[i]) if (!samples[i].ready) return i;
    return samples.size();
  endfunction

  function automatic int accepted_in(offer_sample_t samples[$], int from, int to);
    int count;
    count = 0;
    for (int i = from; i < to; i++) if (samples[i].ready && samples[i].valid) count++;
    return count;
  endfunction

  // Followers are of the waiting stream or of another stream of its pipe. An
  // other_pipe_stream below zero means that no operation of the other pipe is
  // offered.
  task automatic depth_round(string label, int held_stream, int follower_stream, int other_pipe_stream,
                             int least_gap, int most_gap);
    bit [64:0] offers[$];
    int        gaps[$];
    int        expected_least;
    int        expected_most;
    string     expected_text;
    int        held_count;
    int        taken;
    int        accepted;
    longint    fell_at;
    int        out_count;
    bit [23:0] base;
    longint    acked;
    int        waited;

    if (follower_stream % 2 != held_stream % 2 || (other_pipe_stream >= 0 && other_pipe_stream % 2 == held_stream % 2))
      fail($sformatf("stimulus: %s: streams %0d, %0d and %0d do not fit the round", label, held_stream,
                     follower_stream, other_pipe_stream));
    if (most_gap > 0) make_gaps(gaps, DEPTH_OFFERS, least_gap, most_gap);

    // Expected count
    if (follower_stream != held_stream) begin
      // The first read stage reads the state of any other stream
      expected_least = HELD_OPERATIONS;
      expected_most  = HELD_OPERATIONS;
    end else if (most_gap == 0) begin
      // Back to back, the first follower fills the second read stage before
      // the wait begins.
      expected_least = HELD_OPERATIONS;
      expected_most  = HELD_OPERATIONS;
    end else if (gaps[0] > 0) begin
      // The first follower reaches the first read stage after the wait began
      expected_least = HELD_STAGE_EMPTY;
      expected_most  = HELD_STAGE_EMPTY;
    end else begin
      // Which case holds is not defined when the first follower comes right
      // behind the waiting operation and a later one does not, so either
      // count passes.
      expected_least = HELD_STAGE_EMPTY;
      expected_most  = HELD_OPERATIONS;
    end
    expected_text = expected_least == expected_most ? $sformatf("%0d", expected_most)
                                                    : $sformatf("%0d or %0d", expected_least, expected_most);

    // Waiting operation, followers, other pipe
    fill_window(held_stream);
    base = seen[held_stream];

    // The other pipe's first operation is the last of the largest count, so
    // that it waits in the input register behind one of the waiting pipe.
    held_count = other_pipe_stream < 0 ? DEPTH_OFFERS : expected_most - 1;
    offers.push_back(make_op(held_stream, 0));
    for (int i = 1; i < held_count; i++) offers.push_back(make_op(follower_stream, 0));
    for (int i = offers.size(); i < DEPTH_OFFERS; i++) offers.push_back(make_op(other_pipe_stream, 0));

    phase     = $sformatf("offering operations behind a full window, %s", label);
    out_count = ops_out.size();
    if (most_gap == 0) begin
      offer_while_held(offers, 400, taken, fell_at);
      accepted = taken;
    end else begin
      offer_sample_t samples[$];
      int            fall;

      offer_with_gaps(offers, gaps, 400, samples);
      fall     = first_low(samples);
      accepted = accepted_in(samples, 0, fall);
      taken    = accepted_in(samples, 0, samples.size());
      note($sformatf("%s: idle cycles after each offer%s", label, gap_list(gaps, accepted)));
      if (fall == samples.size()) begin
        fell_at = -1;
        fail($sformatf("%s: op_in_ready never fell, %0d operations accepted behind a waiting one", label, taken));
      end else begin
        fell_at = samples[fall].cycle;
        for (int i = fall + 1; i < samples.size(); i++) begin
          if (samples[i].ready) begin
            fail($sformatf("%s: op_in_ready high again in cycle %0d, %0d cycles after it fell with the head waiting",
                           label, samples[i].cycle, samples[i].cycle - fell_at));
            break;
          end
        end
      end
      if (fall == accepted) fail($sformatf("stimulus: %s: no idle cycle before op_in_ready fell", label));
    end
    note($sformatf("%s: %0d operations accepted before op_in_ready fell in cycle %0d, expected %s", label, accepted,
                   fell_at, expected_text));
    if (accepted < expected_least || accepted > expected_most)
      fail($sformatf("%s: op_in accepted %0d operations behind a full window before op_in_ready fell, expected %s",
                     label, accepted, expected_text));
    if (ops_out.size() != out_count)
      fail($sformatf("%s: %0d operations left op_out during the wait, first of stream %0d",
                     label, ops_out.size() - out_count, ops_out[out_count].data[8:0]));

    // End of the wait
    phase = $sformatf("ending the full window, %s", label);
    ack_all_seen(held_stream, acked);
    waited = 0;
    while (!op_in_ready && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (!op_in_ready) fail($sformatf("%s: op_in_ready still low 200 cycles after the window was acknowledged", label));

    for (int i = 0; i < taken && i < offers.size(); i++) begin
      int index;
      int stream;
      waited = 0;
      while (find_op(offers[i]) < 0 && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      index  = find_op(offers[i]);
      stream = offers[i][8:0];
      if (index < 0) begin
        fail($sformatf("%s: accepted operation %0d of stream %0d never left op_out", label, i, stream));
      end else begin
        if (ops_out[index].cycle <= acked)
          fail($sformatf("%s: operation %0d of stream %0d left op_out in cycle %0d, before the wait ended in cycle %0d",
                         label, i, stream, ops_out[index].cycle, acked));
        if (stream == held_stream && ops_out[index].data[87:64] != base + 24'(i))
          fail($sformatf("%s: operation %0d stamped %0d, expected %0d", label, i, ops_out[index].data[87:64],
                         base + 24'(i)));
      end
    end
  endtask

  // Operations backed up behind a held op_out. No depth is given for the
  // output channel, so the number accepted is only reported. The input
  // register fills only through an accepted offer, so op_in_ready may fall
  // only in the cycle right after one: a fall after an idle cycle came while
  // the register still had room.
  localparam int HOLD_OFFERS = 200;

  task automatic hold_round(string label, int stream, int least_gap, int most_gap);
    bit [64:0]     offers[$];
    offer_sample_t samples[$];
    int            gaps[$];
    bit [23:0]     base;
    int            accepted;
    int            fall;
    int            offered;
    int            previous;

    phase = $sformatf("offering operations with op_out held, %s", label);
    base  = seen[stream];
    for (int i = 0; i < HOLD_OFFERS; i++) offers.push_back(make_op(stream, 0));
    sink_ready = 0;
    wait_cycles(2);
    make_gaps(gaps, offers.size(), least_gap, most_gap);
    offer_with_gaps(offers, gaps, 400, samples);

    // op_in_ready
    accepted = accepted_in(samples, 0, samples.size());
    fall     = first_low(samples);
    note($sformatf("%s: idle cycles after each offer%s", label, gap_list(gaps, accepted)));
    note($sformatf("%s: %0d operations accepted, op_in_ready fell in cycle %0d", label, accepted,
                   fall < samples.size() ? samples[fall].cycle : -1));
    foreach (samples[i]) begin
      if (!samples[i].ready && (i == 0 || (samples[i - 1].ready && !samples[i - 1].valid))) begin
        fail($sformatf("%s: op_in_ready fell in cycle %0d with no offer accepted in the cycle before, %s",
                       label, samples[i].cycle, "while the input register had room"));
        break;
      end
    end
    if (accepted == offers.size())
      fail($sformatf("stimulus: %s: op_in_ready did not stay low, all %0d offers accepted", label, accepted));
    if (fall == samples.size() || fall == accepted)
      fail($sformatf("stimulus: %s: no idle cycle before op_in_ready fell", label));

    // Offer held unchanged on op_out
    offered = 0;
    while (offered < samples.size() && !samples[offered].out_valid) offered++;
    if (offered == samples.size()) begin
      fail($sformatf("%s: no operation offered on op_out in %0d cycles", label, samples.size()));
    end else begin
      for (int i = offered + 1; i < samples.size(); i++) begin
        if (!samples[i].out_valid || samples[i].out_data != samples[offered].out_data) begin
          fail($sformatf("%s: offer on op_out %s in cycle %0d while op_out_ready was low", label,
                         samples[i].out_valid ? "changed" : "withdrawn", samples[i].cycle));
          break;
        end
      end
    end

    // Everything accepted leaves in sequence order
    phase      = $sformatf("opening op_out, %s", label);
    sink_ready = 1;
    wait_seen(stream, int'(base) + accepted);
    previous = -1;
    for (int i = 0; i < accepted; i++) begin
      int index;
      index = find_op(offers[i]);
      if (index < 0) begin
        fail($sformatf("%s: accepted operation %0d of stream %0d never left op_out", label, i, stream));
      end else begin
        if (ops_out[index].data[87:64] != base + 24'(i))
          fail($sformatf("%s: operation %0d stamped %0d, expected %0d", label, i, ops_out[index].data[87:64],
                         base + 24'(i)));
        if (index < previous)
          fail($sformatf("%s: operation %0d of stream %0d left op_out before operation %0d", label, i, stream, i - 1));
        previous = index;
      end
    end
  endtask

  typedef struct {
    string label;
    int    held_stream;
    int    follower_stream;
    int    other_pipe_stream;
    int    least_gap;
    int    most_gap;
  } depth_setting_t;

  task automatic test_op_in_depth();
    depth_setting_t rounds[7];

    // Back to back, then with idle cycles between offers. The rounds share one
    // call site, since Verilator inlines every task call and each copy
    // lengthens the build. Gaps are drawn only where least and most differ,
    // so a round of fixed gaps leaves the draws of the others unchanged.
    rounds = '{
      '{"pipe 0 alone",                                0, 0, -1, 0, 0},
      '{"pipe 1 behind pipe 0",                        0, 0,  1, 0, 0},
      '{"pipe 0 alone, 1 idle cycle",                  0, 0, -1, 1, 1},
      '{"pipe 1 alone, 2 idle cycles",                 1, 1, -1, 2, 2},
      '{"pipe 1 behind pipe 0, 3 idle cycles",         0, 0,  1, 3, 3},
      '{"pipe 0 behind pipe 1, 0 to 4 idle cycles",    1, 1,  2, 0, 4},
      '{"stream 2 behind stream 0, 1 idle cycle",      0, 2, -1, 1, 1}
    };

    start_up(64);
    foreach (rounds[i])
      depth_round(rounds[i].label, rounds[i].held_stream, rounds[i].follower_stream, rounds[i].other_pipe_stream,
                  rounds[i].least_gap, rounds[i].most_gap);

    // Output channel backed up
    hold_round("op_out held, 1 to 4 idle cycles", 6, 1, 4);
  endtask

  // ===========================================================================
  // credit_r2: first counted credit pulse after a core reset
  // ===========================================================================
  // Pulses through the reset when held is set, and at edge R<k> for each
  // bit k of pattern
  task automatic credit_round(bit held, bit [7:0] pattern);
    bit [31:0] value;
    int        expected;

    phase    = $sformatf("credit round held %0d pattern %b", held, pattern);
    expected = $countones(pattern[7:2]);
    @(negedge clk_core);
    cpl_credit = held;
    wait_cycles(4);
    core_reset_start();
    repeat (RESET_CYCLES) @(negedge clk_ring);
    core_reset_release();
    for (int k = 0; k < 8; k++) begin
      cpl_credit = pattern[k];
      @(negedge clk_core);
    end
    cpl_credit = 0;
    wait_core_ready();
    ring_read(REG_CPL_CREDITS, value);
    note($sformatf("pulses %s the reset and at edges R7 to R0 %b: CPL_CREDITS %0d", held ? "through" : "outside",
                   pattern, value));
    if (value != 32'(expected))
      fail($sformatf("CPL_CREDITS read %0d after pulses %s the reset and at edges R7 to R0 %b, expected %0d",
                     value, held ? "through" : "outside", pattern, expected));
  endtask

  task automatic test_credit_r2();
    start_up(0);
    credit_auto = 0;
    cpl_credit  = 0;
    credit_round(1, 8'b0000_0011);
    credit_round(1, 8'b0000_0111);
    credit_round(0, 8'b0000_0100);
    credit_round(0, 8'b0001_1100);
  endtask

  // ===========================================================================
  // regs_in_reset: core registers answered with ERROR
  // ===========================================================================
  task automatic expect_error(bit [3:0] kind, bit [7:0] address, bit [31:0] data, string when);
    bit [3:0]  response;
    bit [31:0] value;
    ring_access(kind, address, data, response, value);
    if (response != FRAME_ERROR_RESPONSE)
      fail($sformatf("%s of %h to %h %s answered with type %0d, expected ERROR (14)",
                     kind == FRAME_READ ? "read" : "write", data, address, when, response));
  endtask

  task automatic test_regs_in_reset();
    bit [7:0]  addresses[$];
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] status;
    longint    since;

    start_up(0);
    addresses.push_back(REG_STREAM_CMD);
    addresses.push_back(REG_CPL_CREDITS);
    for (int i = 0; i < 8; i++) addresses.push_back(REG_ERR_BASE + 8'(i));

    // Held in reset
    phase = "accessing core registers in a core reset";
    core_reset_start();
    ring_idle(10);
    ring_read(REG_STATUS, status);
    if (status[0] || status[7:4] != NODE_ID) fail($sformatf("STATUS read %h during a core reset", status));
    foreach (addresses[i]) begin
      data = (addresses[i] == REG_STREAM_CMD) ? command_word(OPCODE_ENABLE, 5) : 32'h0000_0055;
      expect_error(FRAME_READ, addresses[i], 0, "in a core reset");
      expect_error(FRAME_WRITE, addresses[i], data, "in a core reset");
    end
    expect_error(FRAME_WRITE, REG_STREAM_CMD, command_word(OPCODE_ENABLE_ALL, 0), "in a core reset");

    // Initializing
    phase = "accessing a core register during initialization";
    core_reset_release();
    ring_idle(1);
    expect_error(FRAME_WRITE, REG_STREAM_CMD, command_word(OPCODE_ENABLE, 7), "during initialization");
    if (op_in_ready || ack_in_ready) fail("stimulus: core ready before the access meant for initialization was answered");

    // Nothing was carried out
    phase = "checking that refused accesses had no effect";
    wait_core_ready();
    ring_read(REG_STATUS, status);
    if (status != STATUS_IDLE)
      fail($sformatf("STATUS read %h after the refused accesses, expected %h", status, STATUS_IDLE));
    ring_read(REG_CPL_CREDITS, value);
    if (value != 0) fail($sformatf("CPL_CREDITS read %0d after a reset with no credit returned", value));
    since = cycle;
    op_queue.push_back(make_op(5, 0));
    op_queue.push_back(make_op(7, 0));
    op_queue.push_back(make_op(4, 0));
    wait_cycles(300);
    if (ops_of_stream(5, since) != 0 || ops_of_stream(7, since) != 0)
      fail("stream enabled by a STREAM_CMD write that was answered with ERROR");
    if (ops_of_stream(4, since) != 0)
      fail("stream 4 enabled by an ENABLE_ALL that was answered with ERROR");
    ring_read(counter_address(1, OP_DISABLED), value);
    if (value != 2)
      fail($sformatf("ERR_1_3 read %0d, expected 2 for the operations of disabled streams 5 and 7", value));
    ring_read(counter_address(0, OP_DISABLED), value);
    if (value != 1) fail($sformatf("ERR_0_3 read %0d, expected 1 for the operation of disabled stream 4", value));
  endtask

  // ===========================================================================
  // disable_wait: waiting operation of a stream disabled during the wait
  // ===========================================================================
  task automatic test_disable_wait();
    bit [31:0] status;
    bit [31:0] value;
    bit [64:0] follower;
    bit [64:0] probe;
    longint    since;
    longint    acked;
    int        index;

    start_up(64);
    fill_window(0);

    // Three waiting operations of stream 0 and one of stream 2 behind them
    phase = "holding operations behind the full window of stream 0";
    since = cycle;
    for (int i = 0; i < 3; i++) op_queue.push_back(make_op(0, 0));
    follower = make_op(2, 0);
    op_queue.push_back(follower);
    wait_cycles(200);
    if (ops_out.size() > 0 && ops_out[$].cycle >= since)
      fail($sformatf("operation of stream %0d left op_out while the head of pipe 0 waited", ops_out[$].data[8:0]));

    phase = "disabling stream 0 during the wait";
    stream_command(OPCODE_DISABLE, 0);
    wait_command_idle(status);
    wait_cycles(100);
    index = find_op(follower);
    if (index < 0) fail("operation of stream 2 still held after its pipe's waiting stream was disabled");
    else if (ops_out[index].data[87:64] != 0)
      fail($sformatf("operation of stream 2 stamped %0d, expected 0", ops_out[index].data[87:64]));
    if (ops_of_stream(0, since) != 0)
      fail($sformatf("%0d operations of disabled stream 0 left op_out", ops_of_stream(0, since)));
    ring_read(counter_address(0, OP_DISABLED), value);
    if (value != 3)
      fail($sformatf("ERR_0_3 read %0d after disabling a stream with 3 waiting operations, expected 3", value));
    if (count_completions(KIND_ABORT, 0, 0) != 0) fail("ABORT completion for stream 0 after DISABLE");

    // The discarded operations took no sequence
    phase = "enabling stream 0 again";
    stream_command(OPCODE_ENABLE, 0);
    wait_command_idle(status);
    ack_all_seen(0, acked);
    wait_completion(KIND_RETIRE, 0, 0, 24'(WINDOW), acked);
    since = cycle;
    probe = make_op(0, 0);
    op_queue.push_back(probe);
    wait_seen(0, WINDOW + 1);
    index = find_op(probe);
    if (index >= 0 && ops_out[index].data[87:64] != 24'(WINDOW))
      fail($sformatf("first operation after the discards stamped %0d, expected %0d", ops_out[index].data[87:64],
                     WINDOW));
  endtask

  // ===========================================================================
  // release_channel: released operation and the output channel
  // ===========================================================================
  // Direct fillers until op_in_ready stays low
  task automatic fill_channel(int filler, output bit [64:0] fillers[$]);
    int quiet;
    int offered;

    phase = "filling the output channel";
    fillers.delete();
    quiet        = 0;
    offered      = 0;
    op_source_on = 0;
    while (quiet < 40 && offered < 200) begin
      bit [64:0] op;
      @(negedge clk_core);
      op = make_op(filler, 0);
      op_in_valid = 1;
      op_in_data  = op;
      if (op_in_ready) begin
        fillers.push_back(op);
        quiet = 0;
      end else begin
        quiet++;
      end
      offered++;
    end
    op_in_valid  = 0;
    op_source_on = 1;
    if (quiet < 40) fail("stimulus: op_in_ready did not stay low with op_out held");
    note($sformatf("%0d fillers accepted with op_out held", fillers.size()));
  endtask

  // Fenced operation released into a full channel
  task automatic park_behind_full_channel(int stream, int filler, output bit [64:0] fenced,
                                          output bit [64:0] fillers[$]);
    longint acked;
    op_queue.push_back(make_op(stream, 0));
    wait_seen(stream, 1);
    wait_cycles(10);
    sink_ready = 0;
    wait_cycles(2);
    fenced = make_op(stream, 1);
    op_queue.push_back(fenced);
    wait_cycles(30);
    fill_channel(filler, fillers);

    // Acknowledgment that releases it while the channel is full
    phase = $sformatf("releasing the fenced operation of stream %0d", stream);
    ack_all_seen(stream, acked);
    wait_completion(KIND_RETIRE, stream, 0, 1, acked, 400);
    wait_cycles(50);
  endtask

  task automatic test_release_channel();
    bit [64:0] fenced;
    bit [64:0] fillers[$];
    bit [31:0] status;
    longint    since;
    int        index;
    int        waited;

    start_up(64);

    // Released operation waits for room, then enters
    park_behind_full_channel(0, 2, fenced, fillers);
    if (find_op(fenced) >= 0) fail("fenced operation of stream 0 left op_out while op_out_ready was low");
    phase = "opening op_out for the released operation";
    since = cycle;
    sink_ready = 1;
    waited = 0;
    while ((find_op(fenced) < 0 || ops_of_stream(2, since) < fillers.size()) && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    index = find_op(fenced);
    if (index < 0) begin
      fail("released operation of stream 0 never left op_out after the channel had room");
    end else if (ops_out[index].data[95:64] != {8'd0, 24'd1}) begin
      fail($sformatf("released operation of stream 0 left with offset %0d and sequence %0d, expected 0 and 1",
                     ops_out[index].data[95:88], ops_out[index].data[87:64]));
    end
    foreach (fillers[i])
      if (find_op(fillers[i]) < 0) fail($sformatf("filler %0d of stream 2 never left op_out", i));

    // Released operation waiting for room is dropped by a RESET
    park_behind_full_channel(4, 2, fenced, fillers);
    phase = "resetting stream 4 while its released operation waits for room";
    since = cycle;
    stream_command(OPCODE_RESET, 4);
    wait_command_idle(status);
    wait_completion(KIND_ABORT, 4, 1, 2, since, 400);
    phase = "opening op_out after the RESET of stream 4";
    sink_ready = 1;
    waited = 0;
    while (ops_of_stream(2, since) < fillers.size() && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (ops_of_stream(2, since) < fillers.size())
      fail($sformatf("%0d of %0d fillers left op_out after the RESET", ops_of_stream(2, since), fillers.size()));
    wait_cycles(300);
    index = find_op(fenced);
    if (index >= 0)
      fail($sformatf("released operation of stream 4, sequence %0d, left op_out in cycle %0d after a RESET %s",
                     ops_out[index].data[87:64], ops_out[index].cycle, "of its stream while it waited for room"));

    // NEXT kept by the RESET
    op_queue.push_back(make_op(4, 0));
    wait_seen(4, 3);
  endtask

  // ===========================================================================
  // busy_window: requests between a request and the end of its response
  // ===========================================================================
  // Two requests, gap cycles apart
  task automatic drive_pair(input bit [7:0] first_bytes[$], input bit [7:0] second_bytes[$], input int gap,
                            output longint first);
    int span;
    span = (gap < 0) ? 6 : gap + 6;
    for (int i = 0; i < span; i++) begin
      @(negedge clk_ring);
      if (i == 0) first = ring_cycle;
      if (i < 6) begin
        ring_in_frame = 1;
        ring_in_data  = first_bytes[i];
      end else if (gap >= 0 && i >= gap) begin
        ring_in_frame = 1;
        ring_in_data  = second_bytes[i - gap];
      end else begin
        ring_in_frame = 0;
        ring_in_data  = 8'($urandom);
      end
    end
    @(negedge clk_ring);
    ring_in_frame = 0;
    ring_in_data  = 8'($urandom);
  endtask

  function automatic int response_for(int start, bit [7:0] address);
    for (int i = start; i < ring_responses.size(); i++)
      if (ring_responses[i].address == address) return i;
    return -1;
  endfunction

  // One trial of the sweep
  task automatic busy_trial(input bit [7:0] first_address, input int gap, inout int errors_expected,
                            output int response_end);
    bit [7:0]  first_bytes[$];
    bit [7:0]  second_bytes[$];
    bit [31:0] value;
    longint    first;
    longint    second_first;
    int        start;
    int        index;
    int        other;
    bit        in_window;

    request_bytes(first_bytes, FRAME_READ, first_address, 0);
    request_bytes(second_bytes, FRAME_READ, REG_RING_ERRORS, 0);
    start = ring_responses.size();
    drive_pair(first_bytes, second_bytes, gap, first);
    ring_idle(80);

    index = response_for(start, first_address);
    response_end = -1;
    if (index < 0) begin
      fail($sformatf("ring cycle %0d: no response to the read of %h", first, first_address));
      return;
    end
    check_response(ring_responses[index], first_address);
    if (ring_responses[index].kind != FRAME_READ_RESPONSE)
      fail($sformatf("read of %h answered with type %0d", first_address, ring_responses[index].kind));
    response_end = int'(ring_responses[index].last - first);
    if (gap < 0) return;

    // Busy window
    second_first = first + gap;
    in_window    = second_first > first + 5 && second_first < ring_responses[index].last;
    other        = response_for(start, REG_RING_ERRORS);
    if (in_window) begin
      errors_expected++;
      if (other >= 0)
        fail($sformatf("ring cycle %0d: request answered although it started after the request of cycles %0d to %0d %s",
                       second_first, first, first + 5,
                       $sformatf("and before the last cycle %0d of its response", ring_responses[index].last)));
    end else if (other < 0) begin
      fail($sformatf("ring cycle %0d: request not answered although it started at or after %s %0d",
                     second_first, "the last cycle of the previous response,", ring_responses[index].last));
    end
    ring_read(REG_RING_ERRORS, value);
    if (value != 32'(16'(errors_expected)))
      fail($sformatf("RING_ERRORS read %0d after a request %0d ring cycles behind another, expected %0d",
                     value, gap, errors_expected));
  endtask

  task automatic test_busy_window();
    bit [7:0] first_addresses[2];
    int       errors_expected;
    int       response_end;
    int       dropped;
    int       served;

    start_up(64);
    first_addresses[0] = REG_STATUS;
    first_addresses[1] = counter_address(0, 0);
    errors_expected = 0;
    dropped = 0;
    served  = 0;
    foreach (first_addresses[a]) begin
      int calibrated;
      phase = $sformatf("ring requests behind a read of %h", first_addresses[a]);
      busy_trial(first_addresses[a], -1, errors_expected, calibrated);
      note($sformatf("read of %h: response ends %0d ring cycles after the request's first cycle",
                     first_addresses[a], calibrated));
      for (int gap = 7; gap <= calibrated + 3; gap++) begin
        int errors_before;
        errors_before = errors_expected;
        busy_trial(first_addresses[a], gap, errors_expected, response_end);
        if (errors_expected != errors_before) dropped++;
        else served++;
      end
    end
    note($sformatf("%0d requests in the busy window, %0d outside it", dropped, served));
    if (dropped == 0 || served == 0) fail("stimulus: the sweep did not reach both sides of the busy window");
  endtask

  // ===========================================================================
  // stream_rates: one stream's operations and acknowledgments
  // ===========================================================================
  // A rate passes within 5% either way, because the figures of one stream
  // are given only as about a value.
  localparam int RATE_TOLERANCE_PERCENT = 5;

  function automatic void check_rate(string figure, int measured, int ideal);
    $display("FIGURE %s %0d", figure, measured);
    if (measured * 100 < ideal * (100 - RATE_TOLERANCE_PERCENT) ||
        measured * 100 > ideal * (100 + RATE_TOLERANCE_PERCENT))
      fail($sformatf("%s: %0d per 1,000 cycles, expected about %0d (within %0d%%)", figure, measured, ideal,
                     RATE_TOLERANCE_PERCENT));
  endfunction

  function automatic int per_kcycle(int count, longint cycles);
    return int'((longint'(count) * 1000 + cycles / 2) / cycles);
  endfunction

  task automatic test_stream_rates();
    localparam int STREAM = 0;
    int        first;
    int        last;
    int        ops_start;
    int        acks_start;
    longint    window_start;
    longint    window_end;
    int        ops_counted;
    int        acks_counted;
    bit [23:0] acked_to;

    start_up(64);

    // Operations alone
    phase = "one stream's operations alone";
    ops_start = ops_out.size();
    for (int i = 0; i < 250; i++) op_queue.push_back(make_op(STREAM, 0));
    wait_seen(STREAM, 250);
    first = ops_start + 25;
    last  = ops_start + 225;
    check_rate("stream_op_alone_per_kcycle", per_kcycle(last - first, ops_out[last].cycle - ops_out[first].cycle), 500);
    wait_cycles(40);

    // Acknowledgments alone, each retiring one sequence, measured once the
    // pipe's 64-entry buffer is full
    phase = "one stream's acknowledgments alone";
    acks_start = ack_accepts.size();
    for (int i = 1; i <= 250; i++) ack_queue.push_back(make_ack(STREAM, 24'(i), 24'(i), 0));
    while (ack_queue.size() > 0) @(negedge clk_core);
    first = acks_start + 125;
    last  = acks_start + 249;
    check_rate("stream_ack_alone_per_kcycle",
               per_kcycle(last - first, ack_accepts[last] - ack_accepts[first]), 333);
    wait_completion(KIND_RETIRE, STREAM, 249, 250, 0);
    wait_cycles(40);

    // Both together. The peer acknowledges each operation once it has left
    // op_out, so that both rates are equal when neither is held back.
    phase = "one stream's operations and acknowledgments together";
    acked_to     = seen[STREAM];
    window_start = cycle + 1000;
    window_end   = cycle + 4000;
    while (cycle < window_end) begin
      @(negedge clk_core);
      if (op_queue.size() < 4) op_queue.push_back(make_op(STREAM, 0));
      while (acked_to != seen[STREAM]) begin
        acked_to++;
        ack_queue.push_back(make_ack(STREAM, acked_to, acked_to, 0));
      end
    end
    ops_counted  = 0;
    acks_counted = 0;
    foreach (ops_out[i]) if (ops_out[i].cycle >= window_start && ops_out[i].cycle < window_end) ops_counted++;
    foreach (ack_accepts[i]) if (ack_accepts[i] >= window_start && ack_accepts[i] < window_end) acks_counted++;
    check_rate("stream_op_mixed_per_kcycle", per_kcycle(ops_counted, window_end - window_start), 250);
    check_rate("stream_ack_mixed_per_kcycle", per_kcycle(acks_counted, window_end - window_start), 250);
    op_queue.delete();
    ack_queue.delete();
  endtask

  // ===========================================================================
  // interrupted_cmd: stream commands cut by a ring reset
  // ===========================================================================
  // Command with a ring reset delay cycles in
  task automatic interrupted_command(input int opcode, input int stream, input int delay, output bit [3:0] kind,
                                     output bit [31:0] status);
    bit [31:0] data;
    fork
      ring_access(FRAME_WRITE, REG_STREAM_CMD, command_word(opcode, stream), kind, data);
      begin
        repeat (delay) @(negedge clk_ring);
        ring_reset_pulse(RESET_CYCLES);
      end
    join
    ring_idle(4);
    if (kind != FRAME_NONE && kind != FRAME_WRITE_RESPONSE)
      fail($sformatf("command %0d cut by a ring reset answered with type %0d", opcode, kind));
    wait_command_idle(status);
    if (status != STATUS_IDLE)
      fail($sformatf("STATUS read %h after a ring reset cut command %0d, expected %h", status, opcode, STATUS_IDLE));
  endtask

  // Enable state of one stream
  task automatic probe_stream(int stream, bit enabled, bit [23:0] next, string when);
    bit [31:0] disabled_before;
    bit [31:0] disabled_after;
    bit [64:0] op;
    int        index;

    ring_read(counter_address(stream % 2, OP_DISABLED), disabled_before);
    op = make_op(stream, 0);
    op_queue.push_back(op);
    wait_cycles(150);
    index = find_op(op);
    ring_read(counter_address(stream % 2, OP_DISABLED), disabled_after);
    if (enabled) begin
      if (index < 0) fail($sformatf("stream %0d %s: operation did not leave op_out", stream, when));
      else if (ops_out[index].data[87:64] != next)
        fail($sformatf("stream %0d %s: operation stamped %0d, expected %0d", stream, when, ops_out[index].data[87:64],
                       next));
    end else begin
      if (index >= 0) fail($sformatf("stream %0d %s: operation left op_out, expected it discarded", stream, when));
      if (disabled_after != disabled_before + 1)
        fail($sformatf("stream %0d %s: OP_DISABLED went from %0d to %0d, expected one more", stream, when,
                       disabled_before, disabled_after));
    end
  endtask

  task automatic test_interrupted_cmd();
    bit [31:0] status;
    bit [3:0]  kind;
    int        cut_done;
    int        cut_abandoned;
    int        answered;
    int        cut;

    start_up(64);

    // RESET, then a repeat that must give an ABORT of its own
    cut_done      = 0;
    cut_abandoned = 0;
    answered      = 0;
    for (int delay = 0; delay < 24; delay++) begin
      int     stream;
      int     first_count;
      int     stamped;
      longint since;
      longint repeated;

      stream = 16 + delay;
      phase  = $sformatf("RESET of stream %0d cut %0d ring cycles in", stream, delay);
      for (int i = 0; i < 3; i++) op_queue.push_back(make_op(stream, 0));
      wait_seen(stream, 3);
      since = cycle;
      interrupted_command(OPCODE_RESET, stream, delay, kind, status);
      wait_cycles(50);
      first_count = count_completions(KIND_ABORT, stream, since);
      if (first_count > 1) fail($sformatf("RESET of stream %0d gave %0d ABORT completions", stream, first_count));
      if (first_count == 1 && find_completion(KIND_ABORT, stream, 0, 3, since) < 0)
        fail($sformatf("ABORT of the cut RESET of stream %0d is not 0 to 3", stream));
      if (kind == FRAME_WRITE_RESPONSE && first_count == 0)
        fail($sformatf("RESET of stream %0d answered but not carried out", stream));
      if (kind == FRAME_WRITE_RESPONSE) answered++;
      else if (first_count == 1) cut_done++;
      else cut_abandoned++;

      // Some steps stamp operations between the two
      stamped = (delay % 2 == 1) ? 2 : 0;
      for (int i = 0; i < stamped; i++) op_queue.push_back(make_op(stream, 0));
      wait_seen(stream, 3 + stamped);

      repeated = cycle;
      stream_command(OPCODE_RESET, stream);
      wait_command_idle(status);
      wait_cycles(50);
      if (count_completions(KIND_ABORT, stream, repeated) != 1)
        fail($sformatf("repeated RESET of stream %0d gave %0d ABORT completions, expected 1", stream,
                       count_completions(KIND_ABORT, stream, repeated)));
      else if (find_completion(KIND_ABORT, stream, first_count == 1 ? 24'd3 : 24'd0, 24'(3 + stamped), repeated) < 0)
        fail($sformatf("repeated RESET of stream %0d: ABORT %h, expected %0d to %0d", stream,
                       completions[last_completion(KIND_ABORT, stream)].data, first_count == 1 ? 3 : 0, 3 + stamped));
    end
    note($sformatf("RESET cut by a ring reset: %0d carried out, %0d abandoned, %0d answered",
                   cut_done, cut_abandoned, answered));
    if (cut_done == 0 || cut_abandoned == 0)
      fail("stimulus: the ring resets did not cut a RESET both before and after the core took it");

    // DISABLE and ENABLE, repeated
    cut = 0;
    for (int delay = 0; delay < 24; delay += 2) begin
      int stream;
      stream = 100 + delay;
      phase  = $sformatf("DISABLE of stream %0d cut %0d ring cycles in", stream, delay);
      op_queue.push_back(make_op(stream, 0));
      wait_seen(stream, 1);
      interrupted_command(OPCODE_DISABLE, stream, delay, kind, status);
      if (kind == FRAME_NONE) cut++;
      stream_command(OPCODE_DISABLE, stream);
      wait_command_idle(status);
      probe_stream(stream, 0, 0, "after a repeated DISABLE");

      phase = $sformatf("ENABLE of stream %0d cut %0d ring cycles in", stream, delay);
      interrupted_command(OPCODE_ENABLE, stream, delay, kind, status);
      if (kind == FRAME_NONE) cut++;
      stream_command(OPCODE_ENABLE, stream);
      wait_command_idle(status);
      probe_stream(stream, 1, 1, "after a repeated ENABLE");
    end
    note($sformatf("DISABLE and ENABLE: %0d of 24 cut by a ring reset", cut));
    if (cut == 0) fail("stimulus: no DISABLE or ENABLE was cut by a ring reset");

    // ENABLE_ALL, repeated after a core reset has disabled every stream
    cut = 0;
    for (int delay = 0; delay < 24; delay += 3) begin
      phase = $sformatf("ENABLE_ALL cut %0d ring cycles in", delay);
      core_reset_pulse(RESET_CYCLES);
      wait_core_ready();
      interrupted_command(OPCODE_ENABLE_ALL, 0, delay, kind, status);
      if (kind == FRAME_NONE) cut++;
      stream_command(OPCODE_ENABLE_ALL, 0);
      wait_command_idle(status);
      probe_stream(0, 1, 0, "after a repeated ENABLE_ALL");
      probe_stream(1, 1, 0, "after a repeated ENABLE_ALL");
      probe_stream(510, 1, 0, "after a repeated ENABLE_ALL");
      probe_stream(511, 1, 0, "after a repeated ENABLE_ALL");
    end
    note($sformatf("ENABLE_ALL: %0d of 8 cut by a ring reset", cut));
    if (cut == 0) fail("stimulus: no ENABLE_ALL was cut by a ring reset");
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================
  task automatic run_test();
    case (test_name)
      "op_in_depth":     begin cycle_limit = 20000;  test_op_in_depth();     end
      "credit_r2":       begin cycle_limit = 20000;  test_credit_r2();       end
      "regs_in_reset":   begin cycle_limit = 30000;  test_regs_in_reset();   end
      "disable_wait":    begin cycle_limit = 20000;  test_disable_wait();    end
      "release_channel": begin cycle_limit = 20000;  test_release_channel(); end
      "busy_window":     begin cycle_limit = 120000; test_busy_window();     end
      "stream_rates":    begin cycle_limit = 30000;  test_stream_rates();    end
      "interrupted_cmd": begin cycle_limit = 300000; test_interrupted_cmd(); end
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";

    rst_core_n    = 0;
    rst_ring_n    = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = 0;
    op_in_valid   = 0;
    op_in_data    = 0;
    op_out_ready  = 0;
    ack_in_valid  = 0;
    ack_in_data   = 0;
    cpl_credit    = 0;
    ring_in_frame = 0;
    ring_in_data  = 0;
    ring_node_id  = NODE_ID;
    for (int s = 0; s < 512; s++) begin
      seen[s] = 0;
      lwm[s]  = 0;
    end

    run_test();
    finish_test();
  end

endmodule

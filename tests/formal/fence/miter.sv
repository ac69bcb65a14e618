// ---------------------------------------------------------------------------
// miter.sv  Original and mutated fence unit, shared inputs
// ---------------------------------------------------------------------------

module miter (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic [7:0]  op_stream,
  input logic        op_load_now,
  input logic        op_load_direct,
  input logic [7:0]  op_load_stream,
  input logic        park,
  input logic        direct,
  input logic        op_fenced,
  input logic [23:0] op_sequence,
  input logic [63:0] op_descriptor,
  input logic [7:0]  op_offset,
  input logic        update_valid,
  input logic [7:0]  update_stream,
  input logic [8:0]  update_advance,
  input logic        update_reset,
  input logic        stamped_ready
);

  logic        o_stream_parked, m_stream_parked;
  logic        o_fence_full,    m_fence_full;
  logic        o_direct_ready,  m_direct_ready;
  logic        o_stamped_valid, m_stamped_valid;
  logic [95:0] o_stamped_data,  m_stamped_data;

  fence_original u_o (
    .clk, .rst, .scan_en, .op_stream, .op_load_now, .op_load_direct, .op_load_stream,
    .stream_parked (o_stream_parked), .fence_full (o_fence_full), .direct_ready (o_direct_ready),
    .park, .direct, .op_fenced, .op_sequence, .op_descriptor, .op_offset,
    .update_valid, .update_stream, .update_advance, .update_reset,
    .stamped_valid (o_stamped_valid), .stamped_ready, .stamped_data (o_stamped_data)
  );

  fence_mutant u_m (
    .clk, .rst, .scan_en, .op_stream, .op_load_now, .op_load_direct, .op_load_stream,
    .stream_parked (m_stream_parked), .fence_full (m_fence_full), .direct_ready (m_direct_ready),
    .park, .direct, .op_fenced, .op_sequence, .op_descriptor, .op_offset,
    .update_valid, .update_stream, .update_advance, .update_reset,
    .stamped_valid (m_stamped_valid), .stamped_ready, .stamped_data (m_stamped_data)
  );

  // ---------------------------------------------------------------------------
  // Mutated state bits
  // ---------------------------------------------------------------------------
  logic [31:0] tail_free;
  logic [31:0] reached_free;
  int          distance_free;

`ifdef MUTANT_3_ALL
  assign tail_free     = 32'hFFFF_FFFF;
  assign reached_free  = 32'h0;
  assign distance_free = -1;
`elsif MUTANT_3
  assign tail_free     = 32'h1 << 11;
  assign reached_free  = 32'h0;
  assign distance_free = -1;
`elsif MUTANT_104
  assign tail_free     = 32'h0;
  assign reached_free  = 32'h1 << 30;
  assign distance_free = 30;
`else
  assign tail_free     = 32'h0;
  assign reached_free  = 32'h0;
  assign distance_free = -1;
`endif

  // ---------------------------------------------------------------------------
  // Same start
  // ---------------------------------------------------------------------------
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  logic same_vectors;
  logic same_pipeline;
  logic same_memory;
  logic [31:0] same_entry;

  assign same_vectors = u_o.entry_valid == u_m.entry_valid
                     && u_o.entry_released == u_m.entry_released
                     && u_o.entry_pred_valid == u_m.entry_pred_valid
                     && u_o.stream_match == u_m.stream_match
                     && (u_o.entry_tail & ~tail_free) == (u_m.entry_tail & ~tail_free)
                     && (u_o.entry_reached & ~reached_free) == (u_m.entry_reached & ~reached_free);

  assign same_pipeline = u_o.inflight_valid == u_m.inflight_valid
                      && u_o.inflight_index == u_m.inflight_index
                      && u_o.buffer_valid == u_m.buffer_valid
                      && u_o.buffer_index == u_m.buffer_index
                      && u_o.buffer_descriptor == u_m.buffer_descriptor
                      && u_o.buffer_sequence == u_m.buffer_sequence
                      && u_o.out_valid == u_m.out_valid
                      && u_o.out_from_fence == u_m.out_from_fence
                      && u_o.out_index == u_m.out_index
                      && (!u_o.inflight_valid || (u_o.park_rdata[0] == u_m.park_rdata[0]
                                                  && u_o.park_rdata[1] == u_m.park_rdata[1]));

  assign same_memory = u_o.g_park[0].u_park.memory == u_m.g_park[0].u_park.memory
                    && u_o.g_park[1].u_park.memory == u_m.g_park[1].u_park.memory;

  for (genvar i = 0; i < 32; i++) begin : g_same
    assign same_entry[i] = u_o.g_entry[i].stream == u_m.g_entry[i].stream
                        && u_o.g_entry[i].fenced == u_m.g_entry[i].fenced
                        && u_o.g_entry[i].pred == u_m.g_entry[i].pred
                        && (i == distance_free || u_o.g_entry[i].distance == u_m.g_entry[i].distance);
  end

  always_comb begin
    if (!started) begin
      assume (same_vectors && same_pipeline && same_memory && &same_entry);
      assume (u_o.stamped_data == u_m.stamped_data);
      assume (u_o.entry_tail == u_m.entry_tail && u_o.entry_reached == u_m.entry_reached);
      assume (u_o.park_rdata[0] == u_m.park_rdata[0] && u_o.park_rdata[1] == u_m.park_rdata[1]);
    end
  end
  for (genvar i = 0; i < 32; i++) begin : g_start
    always_comb if (!started) assume (u_o.g_entry[i].distance == u_m.g_entry[i].distance);
  end

  // Start in reset, or from all zeros
`ifdef START_RESET
  always_comb if (!started) assume (rst);
`endif
`ifdef START_ZERO
  always_comb begin
    if (!started) begin
      assume (u_o.entry_valid == 0 && u_o.entry_tail == 0 && u_o.entry_released == 0);
      assume (u_o.entry_pred_valid == 0 && u_o.entry_reached == 0 && u_o.stream_match == 0);
      assume (!u_o.inflight_valid && u_o.inflight_index == 0 && !u_o.buffer_valid && u_o.buffer_index == 0);
      assume (u_o.buffer_descriptor == 0 && u_o.buffer_sequence == 0);
      assume (!u_o.out_valid && !u_o.out_from_fence && u_o.out_index == 0 && u_o.stamped_data == 0);
      assume (u_o.park_rdata[0] == 0 && u_o.park_rdata[1] == 0);
      assume (u_o.g_park[0].u_park.memory == 0 && u_o.g_park[1].u_park.memory == 0);
    end
  end
  for (genvar i = 0; i < 32; i++) begin : g_zero
    always_comb begin
      if (!started) begin
        assume (u_o.g_entry[i].stream == 0 && !u_o.g_entry[i].fenced);
        assume (u_o.g_entry[i].distance == 0 && u_o.g_entry[i].pred == 0);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Environment, as lira_issue drives the unit
  // ---------------------------------------------------------------------------
`ifdef ISSUE_RULES
  always_comb begin
    assume (!(park && o_fence_full));
    assume (!(park && direct));
    assume (!direct || o_direct_ready);
    assume (!park || rst || op_stream == 8'(op_descriptor[8:0] / 9'd2));
  end
`endif
`ifdef FUNC_MODE
  always_comb assume (!scan_en);
`endif

  // ---------------------------------------------------------------------------
  // Outputs and state
  // ---------------------------------------------------------------------------
  always_comb begin
    assert (o_stream_parked == m_stream_parked);
    assert (o_fence_full == m_fence_full);
    assert (o_direct_ready == m_direct_ready);
    assert (o_stamped_valid == m_stamped_valid);
`ifdef DATA_WHEN_VALID
    // Data while the channel is empty carries no operation
    assert (!o_stamped_valid || o_stamped_data == m_stamped_data);
`else
    assert (o_stamped_data == m_stamped_data);
`endif
    assert (same_vectors);
    assert (same_pipeline);
    assert (same_memory);
    assert (&same_entry);
  end

`ifdef MUTANT_3
  // The kept tail bit differs only on a free entry outside every stream match
  always_comb begin
    if (u_o.entry_tail[11] != u_m.entry_tail[11])
      assert (!u_o.entry_valid[11] && !u_o.stream_match[11]);
  end
`endif
`ifdef MUTANT_3_ALL
  for (genvar i = 0; i < 32; i++) begin : g_tail
    always_comb begin
      if (u_o.entry_tail[i] != u_m.entry_tail[i])
        assert (!u_o.entry_valid[i] && !u_o.stream_match[i]);
    end
  end
`endif

`ifdef MUTANT_104
  // The distance and reached bit of entry 30 differ only while the entry is
  // free, or released and past the read and the buffer
  logic differs;
  assign differs = u_o.entry_reached[30] != u_m.entry_reached[30]
                || u_o.g_entry[30].distance != u_m.g_entry[30].distance;
  always_comb begin
    if (started && differs)
      assert (!u_o.entry_valid[30]
              || (u_o.entry_released[30]
                  && !(u_o.inflight_valid && u_o.inflight_index == 5'd30)
                  && !(u_o.buffer_valid && u_o.buffer_index == 5'd30)));
  end

  // A core reset in the cycle that a RESET update cancels entry 30 in the
  // buffer loads the mutated distance into the empty channel
  always_comb begin
    if (u_o.stamped_data != u_m.stamped_data) assert (!u_o.out_valid);
  end

  // Release path of the original unit
  always_comb begin
    if (started && u_o.inflight_valid) begin
      assert (!u_o.buffer_valid);
      assert (u_o.entry_valid[u_o.inflight_index] && u_o.entry_released[u_o.inflight_index]);
      assert (u_o.inflight_stream == u_o.entry_stream[u_o.inflight_index]);
    end
    if (started && u_o.buffer_valid) begin
      assert (u_o.entry_valid[u_o.buffer_index] && u_o.entry_released[u_o.buffer_index]);
      assert (u_o.buffer_stream == u_o.entry_stream[u_o.buffer_index]);
    end
    if (started && u_o.out_valid && u_o.out_from_fence) begin
      assert (u_o.entry_valid[u_o.out_index] && u_o.entry_released[u_o.out_index]);
      assert (!(u_o.buffer_valid && u_o.buffer_index == u_o.out_index));
      assert (!(u_o.inflight_valid && u_o.inflight_index == u_o.out_index));
    end
  end
  for (genvar i = 0; i < 32; i++) begin : g_stored
    always_comb begin
      if (started && u_o.entry_valid[i])
        assert (8'(u_o.g_park[0].u_park.memory[i][8:0] / 9'd2) == u_o.entry_stream[i]);
    end
  end
`endif

endmodule

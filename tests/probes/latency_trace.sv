// -----------------------------------------------------------------------------
// latency_trace.sv  Stage trace of test=latency
// -----------------------------------------------------------------------------

// Values are sampled at each clk_core edge before the edge's updates, so a
// register loaded at edge n shows at edge n + 1.
module latency_trace;

  lira_oct_tb bench ();

  int lines = 0;
  int armed = 0;
  int edge_count = 0;

  always @(posedge bench.dut.clk_core) begin
    if (bench.dut.ack_in_valid && bench.dut.ack_in_ready && lines < 4 * 12) begin
      armed = 1;
      edge_count = 0;
    end
    if (armed) begin
      $display("TRACE edge +%0d take %b input %b queue %b/%b a %b d %b x %b y %b window_cpl %0d/%0d cpl_valid %b",
        edge_count, bench.dut.ack_in_valid && bench.dut.ack_in_ready,
        bench.dut.u_ingest.in_valid_q,
        bench.dut.u_ingest.g_queue[0].valid_q != 0, bench.dut.u_ingest.g_queue[1].valid_q != 0,
        bench.dut.g_pipe[0].u_pipe.u_window.stage_a | bench.dut.g_pipe[1].u_pipe.u_window.stage_a,
        bench.dut.g_pipe[0].u_pipe.u_window.stage_d | bench.dut.g_pipe[1].u_pipe.u_window.stage_d,
        bench.dut.g_pipe[0].u_pipe.u_window.stage_x | bench.dut.g_pipe[1].u_pipe.u_window.stage_x,
        bench.dut.g_pipe[0].u_pipe.u_window.stage_y | bench.dut.g_pipe[1].u_pipe.u_window.stage_y,
        bench.dut.g_pipe[0].u_pipe.u_window.cpl_count, bench.dut.g_pipe[1].u_pipe.u_window.cpl_count,
        bench.dut.cpl_valid);
      lines++;
      edge_count++;
      if (lines % 12 == 0) armed = 0;
    end
  end

endmodule

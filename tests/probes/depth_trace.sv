// -----------------------------------------------------------------------------
// depth_trace.sv  Issue-stage trace of the op_in_depth rounds
// -----------------------------------------------------------------------------

// Values are sampled at each clk_core edge before the edge's updates. A line
// is printed when any traced value changes during an offer phase.
module depth_trace;

  lira_oct_spec_tb bench ();

  string line;
  string last_line = "";

  always @(posedge bench.dut.clk_core) begin
    if (bench.phase.substr(0, 7) == "offering") begin
      line = $sformatf("valid %b ready %b head %b skid %b | pipe 0 queue %0d read %b fetch %b stamp %b | pipe 1 queue %0d read %b fetch %b stamp %b",
        bench.op_in_valid, bench.op_in_ready,
        bench.dut.u_op_merge.head_valid_q, bench.dut.u_op_merge.skid_valid_q,
        bench.dut.g_pipe[0].u_pipe.u_issue.queue_count, bench.dut.g_pipe[0].u_pipe.u_issue.read_valid,
        bench.dut.g_pipe[0].u_pipe.u_issue.fetch_valid, bench.dut.g_pipe[0].u_pipe.u_issue.stamp_valid,
        bench.dut.g_pipe[1].u_pipe.u_issue.queue_count, bench.dut.g_pipe[1].u_pipe.u_issue.read_valid,
        bench.dut.g_pipe[1].u_pipe.u_issue.fetch_valid, bench.dut.g_pipe[1].u_pipe.u_issue.stamp_valid);
      if (line != last_line) $display("TRACE cycle %0d %s: %s", bench.cycle, bench.phase, line);
      last_line = line;
    end
  end

endmodule

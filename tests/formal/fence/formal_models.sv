// ---------------------------------------------------------------------------
// formal_models.sv  Register file and clock gate for the proofs
// ---------------------------------------------------------------------------

// Register file as in sim/macros. The read of the word written in the same
// cycle, and every cycle without a read, returns undefined data, which the
// prover takes as a free value in each copy.
module lira_regfile_1r1w #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          wmask,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);
  logic [WORDS-1:0][BITS-1:0] memory;

  always_ff @(posedge clk) begin
    if (wen) memory[waddr] <= (memory[waddr] & ~wmask) | (wdata & wmask);
  end

  always_ff @(posedge clk) begin
    if (ren && !(wen && waddr == raddr)) rdata <= memory[raddr];
    else rdata <= 'x;
  end
endmodule

// The copies clock their gated registers with enables, so the gate output is unused
module lira_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

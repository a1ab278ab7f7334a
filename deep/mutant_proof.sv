// the kit's gating cell for the proof, as its own model has it: a latch open while the clock is low
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  logic enable_latch;

  always_latch if (!CLK) enable_latch = GATE || SCE;

  assign GCLK = CLK && enable_latch;
endmodule

// Flow 0's least margin is MARGIN_NONE whenever no margin has been seen since the last reset or read. The
// mutant drops the seen term from the compare, which this makes redundant, because no 23-bit margin lies
// above MARGIN_NONE. Reset is held until the first clock edge.
module margin_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        seen,
  input wire [22:0] least
);
  logic started;

  always_ff @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
    assert (seen || least == 23'h7FFFFF);
  end
endmodule

bind fhb_rma_reference margin_invariant u_margin_invariant (
  .clk(clk),
  .rst_n(rst_n),
  .seen(margin_seen_q[0]),
  .least(margin_least_q[0])
);

module fhb_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire bypass,
  output wire rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // asserts at once, releases two edges after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan shift drives the reset from the pin, so a shifted pattern never pulses it.
  // a mux cell keeps the bypass one glitch-free gate, where synthesis would build it from gates that leave
  // rst_n on the reset net in functional mode
  sg13g2_mux2_1 u_bypass (
    .A0(stage2_q),
    .A1(rst_n),
    .S(bypass),
    .X(rst_out_n)
  );

endmodule

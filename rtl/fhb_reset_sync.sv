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

  // scan shift drives the reset from the pin, so a shifted pattern never pulses it
  assign rst_out_n = bypass ? rst_n : stage2_q;

endmodule

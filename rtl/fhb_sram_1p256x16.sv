module fhb_sram_1p256x16 (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [15:0] write_data,
  output wire [15:0] read_data,

  input  wire        bist_en,
  input  wire        bist_enable,
  input  wire        bist_write,
  input  wire [7:0]  bist_addr,
  input  wire [15:0] bist_data
);

  // port registers
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [15:0] din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [15:0] bist_data_q;
  logic [15:0] dout;
  logic [15:0] dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q <= enable;
      wen_q <= enable & write;
      ren_q <= enable & ~write;
      bist_en_q <= bist_en;
      bist_men_q <= bist_enable;
      bist_wen_q <= bist_enable & bist_write;
      bist_ren_q <= bist_enable & ~bist_write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q <= write_data;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // read data straight from the macro pins
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign read_data = dout_q;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_men_q),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_data_q),
    .A_BIST_BM({16{1'b1}})
  );

endmodule

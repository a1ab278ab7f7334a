module fhb_sram_2p512x32 (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        write_en,
  input  wire [8:0]  write_addr,
  input  wire [31:0] write_data,

  input  wire        read_en,
  input  wire [8:0]  read_addr,
  output wire [31:0] read_data,

  input  wire        bist_en,
  input  wire        bist_write_en,
  input  wire        bist_read_en,
  input  wire [8:0]  bist_addr,
  input  wire [31:0] bist_data
);

  // port registers
  logic        a_men_q;
  logic [8:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic        b_men_q;
  logic [8:0]  b_addr_q;
  logic        bist_en_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_data_q;
  logic [31:0] dout;
  logic [31:0] dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      b_men_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
    end else begin
      a_men_q <= write_en;
      b_men_q <= read_en;
      bist_en_q <= bist_en;
      bist_write_q <= bist_write_en;
      bist_read_q <= bist_read_en;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= write_addr;
    a_din_q <= write_data;
    b_addr_q <= read_addr;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // read data straight from the macro pins
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign read_data = dout_q;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_q),
    .A_WEN(a_men_q),
    .A_REN(1'b0),
    .A_ADDR(a_addr_q),
    .A_DIN(a_din_q),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_write_q),
    .A_BIST_WEN(bist_write_q),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_data_q),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men_q),
    .B_WEN(1'b0),
    .B_REN(b_men_q),
    .B_ADDR(b_addr_q),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(dout),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_q),
    .B_BIST_MEN(bist_read_q),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read_q),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

endmodule

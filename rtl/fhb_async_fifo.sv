module fhb_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 16,
  localparam int PTR_WIDTH = $clog2(DEPTH)
) (
  // write side
  input  wire                 wr_clk,
  input  wire                 wr_rst_n,
  input  wire                 wr_en,
  input  wire [WIDTH-1:0]     wr_data,
  output wire                 wr_full,
  output wire [PTR_WIDTH:0]   wr_level,

  // read side, first word shown while not empty
  input  wire                 rd_clk,
  input  wire                 rd_rst_n,
  input  wire                 rd_en,
  output wire [WIDTH-1:0]     rd_data,
  output wire                 rd_empty,
  output wire [PTR_WIDTH:0]   rd_level,

  // test
  input  wire                 scan_en
);

  function automatic logic [PTR_WIDTH:0] gray_to_binary(input logic [PTR_WIDTH:0] gray);
    logic [PTR_WIDTH:0] binary;
    binary[PTR_WIDTH] = gray[PTR_WIDTH];
    for (int i = PTR_WIDTH - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // read side state
  logic [PTR_WIDTH:0] rd_binary_q;
  logic [PTR_WIDTH:0] rd_gray_q;
  logic [PTR_WIDTH:0] wr_gray_at_rd;
  logic [PTR_WIDTH:0] wr_binary_at_rd_q;
  logic [PTR_WIDTH:0] rd_binary_next;
  logic               rd_empty_q;
  logic [PTR_WIDTH:0] rd_level_q;
  logic               rd_accept;

  // write side
  logic [PTR_WIDTH:0] wr_binary_q;
  logic [PTR_WIDTH:0] wr_gray_q;
  logic [PTR_WIDTH:0] rd_gray_at_wr;
  logic [PTR_WIDTH:0] rd_binary_at_wr_q;
  logic [PTR_WIDTH:0] wr_binary_next;
  logic               wr_full_q;
  logic [PTR_WIDTH:0] wr_level_q;
  logic               wr_accept;

  assign wr_accept = wr_en & ~wr_full_q;
  assign wr_binary_next = wr_binary_q + (PTR_WIDTH + 1)'(wr_accept);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary_q <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // the kit has no flip-flop with an enable, so each word loads on a clock gated by its own write
  // enable rather than through a hold mux on every bit. scan_en opens every gate, so the words shift.
  // the words form one packed array because an unpacked one with a clock per word is read as a
  // memory that cannot be mapped to flip-flops
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    wire word_clk;

    fhb_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_accept && wr_binary_q[PTR_WIDTH-1:0] == PTR_WIDTH'(word)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[word] <= wr_data;
    end
  end

  fhb_sync #(.WIDTH(PTR_WIDTH + 1)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray_q),
    .q(rd_gray_at_wr)
  );

  // full compares against the next pointer, so it is registered and exact
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_binary_at_wr_q <= '0;
      wr_full_q <= 1'b0;
      wr_level_q <= '0;
    end else begin
      rd_binary_at_wr_q <= gray_to_binary(rd_gray_at_wr);
      wr_full_q <= (wr_binary_next ^ (wr_binary_next >> 1)) ==
                   {~rd_gray_at_wr[PTR_WIDTH:PTR_WIDTH-1], rd_gray_at_wr[PTR_WIDTH-2:0]};
      wr_level_q <= wr_binary_next - rd_binary_at_wr_q;
    end
  end

  assign wr_full = wr_full_q;
  assign wr_level = wr_level_q;

  // read side

  assign rd_accept = rd_en & ~rd_empty_q;
  assign rd_binary_next = rd_binary_q + (PTR_WIDTH + 1)'(rd_accept);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary_q <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_binary_q <= rd_binary_next;
      rd_gray_q <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  fhb_sync #(.WIDTH(PTR_WIDTH + 1)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray_q),
    .q(wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_binary_at_rd_q <= '0;
      rd_empty_q <= 1'b1;
      rd_level_q <= '0;
    end else begin
      wr_binary_at_rd_q <= gray_to_binary(wr_gray_at_rd);
      rd_empty_q <= (rd_binary_next ^ (rd_binary_next >> 1)) == wr_gray_at_rd;
      rd_level_q <= wr_binary_at_rd_q - rd_binary_next;
    end
  end

  assign rd_data = storage[rd_binary_q[PTR_WIDTH-1:0]];
  assign rd_empty = rd_empty_q;
  assign rd_level = rd_level_q;

  // checks
  write_when_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !(wr_en && wr_full_q))
    else $error("fhb_async_fifo: write while full");

endmodule

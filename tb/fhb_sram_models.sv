`timescale 1ns/1ps

package fhb_sram_watch_pkg;
  localparam int UNITS = 12;
  localparam int UNIT_CW = 10;
  localparam int UNIT_MAP = 11;

  typedef struct {
    real at_ns;
    int unit;
    int port;
    bit bist;
    bit write;
    bit read;
    int address;
    logic [63:0] data;
    logic [63:0] mask;
    bit in_reset;
    bit test_mode;
    bit scan_en;
    int epoch;
  } fhb_sram_access;

  fhb_sram_access accesses[$];
  int unknown_instances;
  string unknown_name;

  // kept up to date by the bench from the pins it drives
  bit reset_low = 1;
  bit test_mode;
  bit scan_en;
  int epoch;

  // one forced fault on the read data of one word
  localparam int FAULT_FLIP = 0;
  localparam int FAULT_STUCK_0 = 1;
  localparam int FAULT_STUCK_1 = 2;

  typedef struct {
    bit active;
    int unit;
    int address;
    int bit_index;
    int kind;
    int from_read;
    int reads;
  } fhb_sram_fault;

  fhb_sram_fault fault;

  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string key);
    int at;
    at = find(text, key);
    if (at < 0 || at + key.len() >= text.len()) return -1;
    if (text[at + key.len()] < "0" || text[at + key.len()] > "9") return -1;
    return text[at + key.len()] - "0";
  endfunction

  // units in the order of the BIST compare: banks 0 to 7, descriptors 0 and 1, control words, map
  function automatic int unit_of(string path);
    int n;
    n = digit_after(path, "u_bank_");
    if (n >= 0 && n < 8) return n;
    n = digit_after(path, "u_desc_");
    if (n >= 0 && n < 2) return 8 + n;
    if (find(path, "u_cw_ram") >= 0) return UNIT_CW;
    if (find(path, "u_map_ram") >= 0) return UNIT_MAP;
    unknown_instances++;
    unknown_name = path;
    return -1;
  endfunction

  function automatic string unit_name(int unit);
    if (unit < 8) return $sformatf("bank %0d", unit);
    if (unit < 10) return $sformatf("descriptor SRAM %0d", unit - 8);
    if (unit == UNIT_CW) return "control-word SRAM";
    if (unit == UNIT_MAP) return "map SRAM";
    return "unknown SRAM";
  endfunction

  function automatic void post(int unit, int port, bit bist, bit write, bit read, int address,
                               logic [63:0] data, logic [63:0] mask);
    fhb_sram_access a;
    a.at_ns = $realtime;
    a.unit = unit;
    a.port = port;
    a.bist = bist;
    a.write = write;
    a.read = read;
    a.address = address;
    a.data = data;
    a.mask = mask;
    a.in_reset = reset_low;
    a.test_mode = test_mode;
    a.scan_en = scan_en;
    a.epoch = epoch;
    accesses.push_back(a);
  endfunction

  // counts the reads of the faulty word and gives the masks for the read that lands now
  function automatic void fault_masks(int unit, int address, output logic [63:0] clear, output logic [63:0] set,
                                      output logic [63:0] flip);
    clear = '0;
    set = '0;
    flip = '0;
    if (!fault.active || fault.unit != unit || fault.address != address) return;
    fault.reads++;
    if (fault.reads < fault.from_read) return;
    case (fault.kind)
      FAULT_STUCK_0: clear[fault.bit_index] = 1'b1;
      FAULT_STUCK_1: set[fault.bit_index] = 1'b1;
      default: flip[fault.bit_index] = 1'b1;
    endcase
  endfunction

  function automatic void set_fault(int unit, int address, int bit_index, int kind, int from_read = 1);
    fault.active = 1;
    fault.unit = unit;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.kind = kind;
    fault.from_read = from_read;
    fault.reads = 0;
  endfunction

  function automatic void clear_fault();
    fault.active = 0;
  endfunction
endpackage

// one port of a macro as its core behavioural model sees it after the BIST multiplexer
module fhb_sram_port_watch #(parameter int WIDTH = 32, parameter int ADDRESS_BITS = 9, parameter int PORT = 0) (
  input wire                    clk,
  input wire                    men,
  input wire                    wen,
  input wire                    ren,
  input wire [ADDRESS_BITS-1:0] addr,
  input wire [WIDTH-1:0]        din,
  input wire [WIDTH-1:0]        bm,
  input wire                    bist_en,
  input wire                    bist_clk,
  input wire                    bist_men,
  input wire                    bist_wen,
  input wire                    bist_ren,
  input wire [ADDRESS_BITS-1:0] bist_addr,
  input wire [WIDTH-1:0]        bist_din,
  input wire [WIDTH-1:0]        bist_bm,
  input wire [WIDTH-1:0]        core_dout,
  output wire [WIDTH-1:0]       dout
);
  import fhb_sram_watch_pkg::*;

  int unit;
  initial unit = unit_of($sformatf("%m"));

  wire                    port_clk = bist_en ? bist_clk : clk;
  wire                    port_men = bist_en ? bist_men : men;
  wire                    port_wen = bist_en ? bist_wen : wen;
  wire                    port_ren = bist_en ? bist_ren : ren;
  wire [ADDRESS_BITS-1:0] port_addr = bist_en ? bist_addr : addr;
  wire [WIDTH-1:0]        port_din = bist_en ? bist_din : din;
  wire [WIDTH-1:0]        port_bm = bist_en ? bist_bm : bm;

  logic [WIDTH-1:0] clear_q = '0;
  logic [WIDTH-1:0] set_q = '0;
  logic [WIDTH-1:0] flip_q = '0;

  always @(posedge port_clk) begin
    logic [63:0] clear;
    logic [63:0] set;
    logic [63:0] flip;
    if (port_men && (port_wen || port_ren))
      post(unit, PORT, bist_en, port_wen, port_ren, int'(port_addr), 64'(port_din), 64'(port_bm));
    if (port_men && port_ren && !port_wen) begin
      fault_masks(unit, int'(port_addr), clear, set, flip);
      clear_q <= clear[WIDTH-1:0];
      set_q <= set[WIDTH-1:0];
      flip_q <= flip[WIDTH-1:0];
    end
  end

  assign dout = ((core_dout & ~clear_q) | set_q) ^ flip_q;
endmodule

module fhb_sram_1p_model #(parameter int WIDTH = 16, parameter int ADDRESS_BITS = 8) (
  input wire                    A_CLK,
  input wire                    A_MEN,
  input wire                    A_WEN,
  input wire                    A_REN,
  input wire [ADDRESS_BITS-1:0] A_ADDR,
  input wire [WIDTH-1:0]        A_DIN,
  input wire                    A_DLY,
  output wire [WIDTH-1:0]       A_DOUT,
  input wire [WIDTH-1:0]        A_BM,
  input wire                    A_BIST_CLK,
  input wire                    A_BIST_EN,
  input wire                    A_BIST_MEN,
  input wire                    A_BIST_WEN,
  input wire                    A_BIST_REN,
  input wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire [WIDTH-1:0]        A_BIST_DIN,
  input wire [WIDTH-1:0]        A_BIST_BM
);
  wire [WIDTH-1:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(WIDTH), .P_ADDR_WIDTH(ADDRESS_BITS)) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(core_dout), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  fhb_sram_port_watch #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS), .PORT(0)) u_watch_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM),
    .bist_en(A_BIST_EN), .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM),
    .core_dout(core_dout), .dout(A_DOUT)
  );
endmodule

module fhb_sram_2p_model #(parameter int WIDTH = 32, parameter int ADDRESS_BITS = 9) (
  input wire                    A_CLK,
  input wire                    A_MEN,
  input wire                    A_WEN,
  input wire                    A_REN,
  input wire [ADDRESS_BITS-1:0] A_ADDR,
  input wire [WIDTH-1:0]        A_DIN,
  input wire                    A_DLY,
  output wire [WIDTH-1:0]       A_DOUT,
  input wire [WIDTH-1:0]        A_BM,
  input wire                    A_BIST_CLK,
  input wire                    A_BIST_EN,
  input wire                    A_BIST_MEN,
  input wire                    A_BIST_WEN,
  input wire                    A_BIST_REN,
  input wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire [WIDTH-1:0]        A_BIST_DIN,
  input wire [WIDTH-1:0]        A_BIST_BM,
  input wire                    B_CLK,
  input wire                    B_MEN,
  input wire                    B_WEN,
  input wire                    B_REN,
  input wire [ADDRESS_BITS-1:0] B_ADDR,
  input wire [WIDTH-1:0]        B_DIN,
  input wire                    B_DLY,
  output wire [WIDTH-1:0]       B_DOUT,
  input wire [WIDTH-1:0]        B_BM,
  input wire                    B_BIST_CLK,
  input wire                    B_BIST_EN,
  input wire                    B_BIST_MEN,
  input wire                    B_BIST_WEN,
  input wire                    B_BIST_REN,
  input wire [ADDRESS_BITS-1:0] B_BIST_ADDR,
  input wire [WIDTH-1:0]        B_BIST_DIN,
  input wire [WIDTH-1:0]        B_BIST_BM
);
  wire [WIDTH-1:0] core_dout_a;
  wire [WIDTH-1:0] core_dout_b;

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(WIDTH), .P_ADDR_WIDTH(ADDRESS_BITS)) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(core_dout_a), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DLY(B_DLY),
    .B_DIN(B_DIN), .B_DOUT(core_dout_b), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

  fhb_sram_port_watch #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS), .PORT(0)) u_watch_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM),
    .bist_en(A_BIST_EN), .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM),
    .core_dout(core_dout_a), .dout(A_DOUT)
  );

  fhb_sram_port_watch #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS), .PORT(1)) u_watch_b (
    .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN), .addr(B_ADDR), .din(B_DIN), .bm(B_BM),
    .bist_en(B_BIST_EN), .bist_clk(B_BIST_CLK), .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN),
    .bist_ren(B_BIST_REN), .bist_addr(B_BIST_ADDR), .bist_din(B_BIST_DIN), .bist_bm(B_BIST_BM),
    .core_dout(core_dout_b), .dout(B_DOUT)
  );
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input wire A_CLK, input wire A_MEN, input wire A_WEN, input wire A_REN, input wire [7:0] A_ADDR,
  input wire [15:0] A_DIN, input wire A_DLY, output wire [15:0] A_DOUT, input wire [15:0] A_BM,
  input wire A_BIST_CLK, input wire A_BIST_EN, input wire A_BIST_MEN, input wire A_BIST_WEN, input wire A_BIST_REN,
  input wire [7:0] A_BIST_ADDR, input wire [15:0] A_BIST_DIN, input wire [15:0] A_BIST_BM
);
  fhb_sram_1p_model #(.WIDTH(16), .ADDRESS_BITS(8)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input wire A_CLK, input wire A_MEN, input wire A_WEN, input wire A_REN, input wire [7:0] A_ADDR,
  input wire [63:0] A_DIN, input wire A_DLY, output wire [63:0] A_DOUT, input wire [63:0] A_BM,
  input wire A_BIST_CLK, input wire A_BIST_EN, input wire A_BIST_MEN, input wire A_BIST_WEN, input wire A_BIST_REN,
  input wire [7:0] A_BIST_ADDR, input wire [63:0] A_BIST_DIN, input wire [63:0] A_BIST_BM
);
  fhb_sram_1p_model #(.WIDTH(64), .ADDRESS_BITS(8)) u_model (.*);
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input wire A_CLK, input wire A_MEN, input wire A_WEN, input wire A_REN, input wire [7:0] A_ADDR,
  input wire [31:0] A_DIN, input wire A_DLY, output wire [31:0] A_DOUT, input wire [31:0] A_BM,
  input wire A_BIST_CLK, input wire A_BIST_EN, input wire A_BIST_MEN, input wire A_BIST_WEN, input wire A_BIST_REN,
  input wire [7:0] A_BIST_ADDR, input wire [31:0] A_BIST_DIN, input wire [31:0] A_BIST_BM,
  input wire B_CLK, input wire B_MEN, input wire B_WEN, input wire B_REN, input wire [7:0] B_ADDR,
  input wire [31:0] B_DIN, input wire B_DLY, output wire [31:0] B_DOUT, input wire [31:0] B_BM,
  input wire B_BIST_CLK, input wire B_BIST_EN, input wire B_BIST_MEN, input wire B_BIST_WEN, input wire B_BIST_REN,
  input wire [7:0] B_BIST_ADDR, input wire [31:0] B_BIST_DIN, input wire [31:0] B_BIST_BM
);
  fhb_sram_2p_model #(.WIDTH(32), .ADDRESS_BITS(8)) u_model (.*);
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input wire A_CLK, input wire A_MEN, input wire A_WEN, input wire A_REN, input wire [8:0] A_ADDR,
  input wire [31:0] A_DIN, input wire A_DLY, output wire [31:0] A_DOUT, input wire [31:0] A_BM,
  input wire A_BIST_CLK, input wire A_BIST_EN, input wire A_BIST_MEN, input wire A_BIST_WEN, input wire A_BIST_REN,
  input wire [8:0] A_BIST_ADDR, input wire [31:0] A_BIST_DIN, input wire [31:0] A_BIST_BM,
  input wire B_CLK, input wire B_MEN, input wire B_WEN, input wire B_REN, input wire [8:0] B_ADDR,
  input wire [31:0] B_DIN, input wire B_DLY, output wire [31:0] B_DOUT, input wire [31:0] B_BM,
  input wire B_BIST_CLK, input wire B_BIST_EN, input wire B_BIST_MEN, input wire B_BIST_WEN, input wire B_BIST_REN,
  input wire [8:0] B_BIST_ADDR, input wire [31:0] B_BIST_DIN, input wire [31:0] B_BIST_BM
);
  fhb_sram_2p_model #(.WIDTH(32), .ADDRESS_BITS(9)) u_model (.*);
endmodule

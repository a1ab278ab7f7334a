`timescale 1ns/1ps

// The derivative's banks have twice the words of the base's, and a peak span whose rings stay in the
// lower 512 words leaves the added rows idle. The banks' functional accesses are counted at the macro
// pins over the dumped span, +dump_from_ns to +dump_to_ns, and every bank must be written and read
// above word 511 in it.
package power_pool_pkg;
  localparam int BANKS = 8;
  localparam int LOW_WORDS = 512;

  int writes[BANKS];
  int reads[BANKS];
  int high_writes[BANKS];
  int high_reads[BANKS];
endpackage

module power_pool_bank (
  input wire       A_CLK,
  input wire       A_MEN,
  input wire       A_WEN,
  input wire       A_BIST_EN,
  input wire [9:0] A_ADDR,
  input wire       B_CLK,
  input wire       B_MEN,
  input wire       B_REN,
  input wire       B_BIST_EN,
  input wire [9:0] B_ADDR
);
  int bank = -1;
  realtime from_ns;
  realtime to_ns;

  // the bank's number from its path, u_bank_<n> in the RTL's hierarchy and in the netlist's flat names
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_bank_") bank = path[i + 7] - "0";
    if (bank < 0 || bank >= power_pool_pkg::BANKS) $fatal(1, "pool: FAIL, no bank number in %s", path);
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns))
      $fatal(1, "pool: FAIL, needs +dump_from_ns and +dump_to_ns");
  end

  function automatic bit in_span();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_BIST_EN === 1'b0 && in_span()) begin
      power_pool_pkg::writes[bank]++;
      if (A_ADDR >= power_pool_pkg::LOW_WORDS) power_pool_pkg::high_writes[bank]++;
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_REN === 1'b1 && B_BIST_EN === 1'b0 && in_span()) begin
      power_pool_pkg::reads[bank]++;
      if (B_ADDR >= power_pool_pkg::LOW_WORDS) power_pool_pkg::high_reads[bank]++;
    end
  end
endmodule

module power_pool;
  final begin
    int writes;
    int reads;
    int high_writes;
    int high_reads;
    int idle;

    writes = 0;
    reads = 0;
    high_writes = 0;
    high_reads = 0;
    idle = 0;
    for (int b = 0; b < power_pool_pkg::BANKS; b++) begin
      $display("pool: bank %0d, %0d writes and %0d reads in the span, %0d and %0d of them above word %0d", b,
               power_pool_pkg::writes[b], power_pool_pkg::reads[b], power_pool_pkg::high_writes[b],
               power_pool_pkg::high_reads[b], power_pool_pkg::LOW_WORDS - 1);
      writes += power_pool_pkg::writes[b];
      reads += power_pool_pkg::reads[b];
      high_writes += power_pool_pkg::high_writes[b];
      high_reads += power_pool_pkg::high_reads[b];
      idle += power_pool_pkg::high_writes[b] == 0 || power_pool_pkg::high_reads[b] == 0;
    end
    $display("pool: %0d writes and %0d reads above word %0d in the span, of %0d and %0d", high_writes, high_reads,
             power_pool_pkg::LOW_WORDS - 1, writes, reads);
    if (idle > 0)
      $fatal(1, "pool: FAIL, %0d of the %0d banks are not both written and read above word %0d in the span", idle,
             power_pool_pkg::BANKS, power_pool_pkg::LOW_WORDS - 1);
  end
endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist power_pool_bank power_pool_bank (.*);
bind gilmer_fhb_tb power_pool power_pool();

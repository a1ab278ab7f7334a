`timescale 1ns/10ps

`ifndef DESIGN_TOP
`define DESIGN_TOP gilmer_fhb
`endif

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  // scan_in moves 10 ns after the edge and scan_out is strobed 10 ns before the next, as the shift budgets allow
  localparam real DRIVE = 10.0;
  localparam real STROBE = 30.0;

  logic tester_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  wire [15:0] cpri_tx_data;
  wire [1:0] cpri_tx_k;
  wire [7:0] ret_data;
  wire ret_valid;
  wire ret_last;
  wire [1:0] status;

  // the tester drives all three clock pins from one source
  `DESIGN_TOP dut (
    .eth_rx_data(16'h0000),
    .eth_rx_valid(1'b0),
    .eth_rx_last(1'b0),
    .eth_rx_error(1'b0),
    .eth_rx_clk(tester_clk),
    .cpri_clk(tester_clk),
    .cpri_tx_k(cpri_tx_k),
    .cpri_tx_data(cpri_tx_data),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_last(ret_last),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .core_clk(tester_clk),
    .rst_n(rst_n),
    .frame_sync(1'b0),
    .status(status)
  );

  always #(PERIOD / 2) tester_clk = ~tester_clk;

  // domain resets, at the bypass mux of each synchronizer
  wire [7:0] domain_resets_n = {
    dut.\u_core.u_resets.u_core_sync.u_bypass .X,
    dut.\u_core.u_resets.u_dp_sync.u_bypass .X,
    dut.\u_core.u_resets.u_ingress_core_sync.u_bypass .X,
    dut.\u_core.u_resets.u_ret_core_sync.u_bypass .X,
    dut.\u_core.u_resets.u_cpri_core_sync.u_bypass .X,
    dut.\u_core.u_resets.u_eth_sync.u_bypass .X,
    dut.\u_core.u_resets.u_ret_eth_sync.u_bypass .X,
    dut.\u_core.u_resets.u_cpri_sync.u_bypass .X
  };

  int lengths [CHAINS];
  int lockups [CHAINS];
  bit sent [CHAINS][MAX_LENGTH];
  int errors = 0;
  bit watch_resets = 1'b0;

  // chain list: a header per chain, then one line per element in scan order
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int count;
    int input_index;
    int output_index;
    int elements [CHAINS];
    string name;
    string clock;
    string kind;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: FAIL, cannot read chain list %s", path);
    end
    foreach (lengths[n]) begin
      lengths[n] = -1;
      lockups[n] = 0;
      elements[n] = 0;
    end
    chain = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] %d flops", chain, input_index, output_index, count) == 4) begin
        if (chain < 0 || chain >= CHAINS || input_index != chain || output_index != chain || count < 1 || count + MARGIN > MAX_LENGTH) begin
          $fatal(1, "scan shift: FAIL, bad chain header: %s", line);
        end
        lengths[chain] = count;
      end else if (chain >= 0 && line.len() > 1) begin
        kind = "";
        void'($sscanf(line, "%s %s %s", name, clock, kind));
        if (kind == "lockup") begin
          lockups[chain]++;
        end else begin
          elements[chain]++;
        end
      end
    end
    $fclose(file);

    // lockup latches open on the low phase, so only flops count
    foreach (lengths[n]) begin
      if (lengths[n] < 0) begin
        $fatal(1, "scan shift: FAIL, chain %0d missing from %s", n, path);
      end
      if (elements[n] != lengths[n]) begin
        $fatal(1, "scan shift: FAIL, chain %0d lists %0d flops under a header of %0d", n, elements[n], lengths[n]);
      end
      $display("chain %0d: %0d flops, %0d lockup latches", n, lengths[n], lockups[n]);
    end
  endtask

  // every domain reset stays released while it is watched
  always @(domain_resets_n or watch_resets) begin
    if (watch_resets && domain_resets_n !== 8'hff) begin
      $error("scan shift: domain reset asserted at %t: %b", $time, domain_resets_n);
      errors++;
    end
  end

  // one shift cycle: drive after the edge, strobe before the next
  task automatic shift(input bit [3:0] bits, output logic [3:0] seen);
    #(DRIVE);
    scan_in = bits;
    #(STROBE - DRIVE);
    seen = scan_out;
    @(posedge tester_clk);
  endtask

  task automatic shift_pattern(int cycles, int fill);
    logic [3:0] seen;
    bit [3:0] bits;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int n = 0; n < CHAINS; n++) begin
        bits[n] = fill < 0 ? $urandom_range(1) : fill;
        sent[n][cycle] = bits[n];
      end
      shift(bits, seen);
      for (int n = 0; n < CHAINS; n++) begin
        if (cycle >= lengths[n] && seen[n] !== sent[n][cycle - lengths[n]]) begin
          if (errors < 20) begin
            $error("scan shift: chain %0d cycle %0d: scan_out %b, sent %b at cycle %0d",
              n, cycle, seen[n], sent[n][cycle - lengths[n]], cycle - lengths[n]);
          end
          errors++;
        end
      end
    end
  endtask

  // capture with scan_en low for exactly one rising edge
  task automatic capture;
    #(DRIVE);
    scan_en = 1'b0;
    #(STROBE - DRIVE);
    if (scan_out !== 4'b0000) begin
      $error("scan shift: scan_out is %b with scan_en low", scan_out);
      errors++;
    end
    @(posedge tester_clk);
    #(DRIVE);
    scan_en = 1'b1;
    @(posedge tester_clk);
  endtask

  initial begin
    string path;
    int longest;

    $timeformat(-9, 0, " ns", 12);
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: FAIL, no +chains=FILE");
    end
    read_chains(path);
    longest = 0;
    foreach (lengths[n]) begin
      longest = lengths[n] > longest ? lengths[n] : longest;
    end

    // random pattern through all chains at once, from an unknown start
    @(posedge tester_clk);
    watch_resets = 1'b1;
    shift_pattern(longest + MARGIN, -1);

    // capture after loads of ones, zeros and a random pattern
    shift_pattern(longest + MARGIN, 1);
    capture();
    shift_pattern(longest + MARGIN, 0);
    capture();
    shift_pattern(longest + MARGIN, -1);
    capture();
    shift_pattern(MARGIN, -1);
    watch_resets = 1'b0;

    if (errors == 0) begin
      $display("scan shift: PASS, chains of %0d, %0d, %0d and %0d flops, three captures without a domain reset",
        lengths[0], lengths[1], lengths[2], lengths[3]);
    end else begin
      $error("scan shift: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

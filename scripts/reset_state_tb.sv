`timescale 1ns/1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP gilmer_fhb
`endif

module reset_state_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real ETH_PERIOD = 16.0;
  localparam real CPRI_PERIOD = 16.276;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 400;
  localparam int WATCH_CYCLES = 9000;

  logic core_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic cpri_clk = 1'b0;
  logic rst_n = 1'b0;
  wire [15:0] cpri_tx_data;
  wire [1:0] cpri_tx_k;
  wire [7:0] ret_data;
  wire ret_valid;
  wire ret_last;
  wire [3:0] scan_out;
  wire [1:0] status;

  `DESIGN_TOP dut (
    .eth_rx_data(16'h0000),
    .eth_rx_valid(1'b0),
    .eth_rx_last(1'b0),
    .eth_rx_error(1'b0),
    .eth_rx_clk(eth_rx_clk),
    .cpri_clk(cpri_clk),
    .cpri_tx_k(cpri_tx_k),
    .cpri_tx_data(cpri_tx_data),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_last(ret_last),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .frame_sync(1'b0),
    .status(status)
  );

  // the three clocks start at unrelated phases
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #2.9;
    forever #(ETH_PERIOD / 2) eth_rx_clk = ~eth_rx_clk;
  end

  initial begin
    #5.1;
    forever #(CPRI_PERIOD / 2) cpri_clk = ~cpri_clk;
  end

  string names [7] = '{"cpri_tx_data", "ret_data", "cpri_tx_k", "status", "scan_out", "ret_valid", "ret_last"};
  int widths [7] = '{16, 8, 2, 2, 4, 1, 1};
  int first_bad [7];
  int bad [7];
  bit watching = 1'b0;
  int cycle = 0;
  int frame_starts = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // sample every output
  always @(negedge core_clk) begin
    if (watching) begin
      logic [15:0] values [7];
      string text;
      values = '{cpri_tx_data, 16'(ret_data), 16'(cpri_tx_k), 16'(status), 16'(scan_out), 16'(ret_valid), 16'(ret_last)};
      for (int group = 0; group < 7; group++) begin
        if ($isunknown(values[group])) begin
          if (bad[group] == 0) begin
            first_bad[group] = cycle;
            text = $sformatf("%b", values[group]);
            $error("reset state: %s is %s at %t", names[group], text.substr(16 - widths[group], 15), $realtime);
          end
          bad[group]++;
        end
      end
    end
  end

  // K28.5 in byte 0 opens every hyperframe, so the window must show one
  always @(posedge cpri_clk) begin
    if (watching && cpri_tx_k === 2'b01 && cpri_tx_data === 16'h50bc) begin
      frame_starts++;
    end
  end

  initial begin
    int failed;

    $timeformat(-9, 1, " ns", 12);
    foreach (bad[group]) begin
      bad[group] = 0;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    cycle = 0;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    failed = 0;
    for (int group = 0; group < 7; group++) begin
      if (bad[group] != 0) begin
        $display("%s unknown in %0d of %0d samples, first at core cycle %0d", names[group], bad[group], WATCH_CYCLES, first_bad[group]);
        failed++;
      end
    end
    if (frame_starts == 0) begin
      $display("no K28.5 at the CPRI output, so the link never ran");
      failed++;
    end
    if (failed == 0) begin
      $display("reset state: PASS, every output known from core cycle %0d to %0d after rst_n rises, %0d hyperframe starts",
        SETTLE_CYCLES, SETTLE_CYCLES + WATCH_CYCLES, frame_starts);
    end else begin
      $error("reset state: FAIL, %0d faults", failed);
    end
    $finish;
  end

endmodule

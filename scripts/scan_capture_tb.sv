`timescale 1ns/10ps

`ifndef DESIGN_TOP
`define DESIGN_TOP gilmer_fhb
`endif

module scan_capture_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 10.0;
  localparam real STROBE = 30.0;

  logic tester_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  logic [15:0] eth_rx_data = '0;
  logic eth_rx_valid = 1'b0;
  logic eth_rx_last = 1'b0;
  logic eth_rx_error = 1'b0;
  logic frame_sync = 1'b0;
  wire [3:0] scan_out;
  wire [15:0] cpri_tx_data;
  wire [1:0] cpri_tx_k;
  wire [7:0] ret_data;
  wire ret_valid;
  wire ret_last;
  wire [1:0] status;

  // the tester drives all three clock pins from one source, and bist_start stays low
  `DESIGN_TOP dut (
    .eth_rx_data(eth_rx_data),
    .eth_rx_valid(eth_rx_valid),
    .eth_rx_last(eth_rx_last),
    .eth_rx_error(eth_rx_error),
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
    .frame_sync(frame_sync),
    .status(status)
  );

  // generated for the netlist (shift in and out) or for the RTL (write and read the registers)
  scan_capture_probe probe ();

  always #(PERIOD / 2) tester_clk = ~tester_clk;

  int file;
  logic [3:0] unloaded [CHAINS][probe.LONGEST];

  // load one pattern while the previous capture shifts out; each cycle starts DRIVE after an edge
  task automatic shift(int pattern);
    for (int cycle = 0; cycle < probe.LONGEST; cycle++) begin
      scan_en = 1'b1;
      scan_in = probe.load_bits(pattern, cycle);
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][cycle] = scan_out[chain];
      end
      @(posedge tester_clk);
      #(DRIVE);
    end
    if (pattern > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        string bits = "";
        for (int cycle = probe.LONGEST - 1; cycle >= 0; cycle--) begin
          bits = {bits, unloaded[chain][cycle] === 1'b1 ? "1" : unloaded[chain][cycle] === 1'b0 ? "0" : "x"};
        end
        // written with cycle 0 last, the way the comparison indexes it
        $fdisplay(file, "unload %0d %0d %s", pattern - 1, chain, bits);
      end
    end
  endtask

  // scan_en low for one rising edge, with the pattern's data inputs and macro read data
  task automatic capture(int pattern);
    logic [19:0] values;
    scan_en = 1'b0;
    values = probe.inputs(pattern);
    {eth_rx_data, eth_rx_valid, eth_rx_last, eth_rx_error, frame_sync} = values;
    probe.force_macros(pattern);
    #(STROBE - DRIVE);
    $fdisplay(file, "gates %0d %b", pattern, probe.gates());
    $fdisplay(file, "resets %0d %b", pattern, probe.resets());
    $fdisplay(file, "off_before %0d %b", pattern, probe.off_chain());
    $fdisplay(file, "outputs %0d %b", pattern, {cpri_tx_k, cpri_tx_data, ret_data, ret_valid, ret_last, status, scan_out});
    probe.loaded(pattern, file);
    @(posedge tester_clk);
    #1;
    $fdisplay(file, "off_after %0d %b", pattern, probe.off_chain());
    probe.unload(pattern, file);
    #(DRIVE - 1);
    probe.release_macros();
    {eth_rx_data, eth_rx_valid, eth_rx_last, eth_rx_error, frame_sync} = '0;
    scan_en = 1'b1;
  endtask

  initial begin
    string path;

    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "scan capture: FAIL, no +out=FILE");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "scan capture: FAIL, cannot write %s", path);
    end
    $assertoff(0, dut);

    // the RTL's registers are written just after an edge, where the last shift edge would be
    repeat (4) @(posedge tester_clk);
    #(DRIVE);
    for (int pattern = 0; pattern < probe.PATTERNS; pattern++) begin
      if (probe.SHIFT) begin
        shift(pattern);
      end else begin
        @(posedge tester_clk);
        #1;
        probe.load(pattern);
        $fdisplay(file, "unflopped %0d %0d %0d", pattern, probe.unflopped, probe.misplaced);
        #(DRIVE - 1);
      end
      capture(pattern);
    end
    if (probe.SHIFT) begin
      shift(probe.PATTERNS);
    end
    $fclose(file);
    $display("scan capture: %0d captures written to %s", probe.PATTERNS, path);
    $finish;
  end

endmodule

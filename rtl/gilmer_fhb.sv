module gilmer_fhb (
  input wire [15:0] eth_rx_data,
  input wire eth_rx_valid,
  input wire eth_rx_last,
  input wire eth_rx_error,
  input wire eth_rx_clk,
  input wire cpri_clk,
  output wire [1:0] cpri_tx_k,
  output wire [15:0] cpri_tx_data,
  output wire [7:0] ret_data,
  output wire ret_valid,
  output wire ret_last,
  input wire test_mode,
  input wire scan_en,
  input wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input wire bist_start,
  input wire core_clk,
  input wire rst_n,
  input wire frame_sync,
  output wire [1:0] status
);

  // core side of the pads
  wire [15:0] pad_eth_rx_data;
  wire pad_eth_rx_valid;
  wire pad_eth_rx_last;
  wire pad_eth_rx_error;
  wire pad_eth_rx_clk;
  wire pad_cpri_clk;
  wire [1:0] pad_cpri_tx_k;
  wire [15:0] pad_cpri_tx_data;
  wire [7:0] pad_ret_data;
  wire pad_ret_valid;
  wire pad_ret_last;
  wire pad_test_mode;
  wire pad_scan_en;
  wire [3:0] pad_scan_in;
  wire [3:0] pad_scan_out;
  wire pad_bist_start;
  wire pad_core_clk;
  wire pad_rst_n;
  wire pad_frame_sync;
  wire [1:0] pad_status;

  // south row, west to east
  sg13g2_IOPadIn u_pad_eth_rx_data_0 (.pad(eth_rx_data[0]), .p2c(pad_eth_rx_data[0]));
  sg13g2_IOPadIn u_pad_eth_rx_data_1 (.pad(eth_rx_data[1]), .p2c(pad_eth_rx_data[1]));
  sg13g2_IOPadIn u_pad_eth_rx_data_2 (.pad(eth_rx_data[2]), .p2c(pad_eth_rx_data[2]));
  sg13g2_IOPadIn u_pad_eth_rx_data_3 (.pad(eth_rx_data[3]), .p2c(pad_eth_rx_data[3]));
  sg13g2_IOPadIn u_pad_eth_rx_data_4 (.pad(eth_rx_data[4]), .p2c(pad_eth_rx_data[4]));
  sg13g2_IOPadIn u_pad_eth_rx_data_5 (.pad(eth_rx_data[5]), .p2c(pad_eth_rx_data[5]));
  sg13g2_IOPadIn u_pad_eth_rx_data_6 (.pad(eth_rx_data[6]), .p2c(pad_eth_rx_data[6]));
  sg13g2_IOPadIn u_pad_eth_rx_data_7 (.pad(eth_rx_data[7]), .p2c(pad_eth_rx_data[7]));
  sg13g2_IOPadIn u_pad_eth_rx_data_8 (.pad(eth_rx_data[8]), .p2c(pad_eth_rx_data[8]));
  sg13g2_IOPadIn u_pad_eth_rx_data_9 (.pad(eth_rx_data[9]), .p2c(pad_eth_rx_data[9]));
  sg13g2_IOPadIn u_pad_eth_rx_data_10 (.pad(eth_rx_data[10]), .p2c(pad_eth_rx_data[10]));
  sg13g2_IOPadIn u_pad_eth_rx_data_11 (.pad(eth_rx_data[11]), .p2c(pad_eth_rx_data[11]));
  sg13g2_IOPadIn u_pad_eth_rx_data_12 (.pad(eth_rx_data[12]), .p2c(pad_eth_rx_data[12]));
  sg13g2_IOPadIn u_pad_eth_rx_data_13 (.pad(eth_rx_data[13]), .p2c(pad_eth_rx_data[13]));
  sg13g2_IOPadIn u_pad_eth_rx_data_14 (.pad(eth_rx_data[14]), .p2c(pad_eth_rx_data[14]));
  sg13g2_IOPadIn u_pad_eth_rx_data_15 (.pad(eth_rx_data[15]), .p2c(pad_eth_rx_data[15]));
  sg13g2_IOPadIn u_pad_eth_rx_valid (.pad(eth_rx_valid), .p2c(pad_eth_rx_valid));
  sg13g2_IOPadIn u_pad_eth_rx_last (.pad(eth_rx_last), .p2c(pad_eth_rx_last));
  sg13g2_IOPadIn u_pad_eth_rx_error (.pad(eth_rx_error), .p2c(pad_eth_rx_error));
  sg13g2_IOPadIn u_pad_eth_rx_clk (.pad(eth_rx_clk), .p2c(pad_eth_rx_clk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  sg13g2_IOPadIn u_pad_cpri_clk (.pad(cpri_clk), .p2c(pad_cpri_clk));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_k_1 (.pad(cpri_tx_k[1]), .c2p(pad_cpri_tx_k[1]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_k_0 (.pad(cpri_tx_k[0]), .c2p(pad_cpri_tx_k[0]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_15 (.pad(cpri_tx_data[15]), .c2p(pad_cpri_tx_data[15]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_14 (.pad(cpri_tx_data[14]), .c2p(pad_cpri_tx_data[14]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_13 (.pad(cpri_tx_data[13]), .c2p(pad_cpri_tx_data[13]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_12 (.pad(cpri_tx_data[12]), .c2p(pad_cpri_tx_data[12]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_11 (.pad(cpri_tx_data[11]), .c2p(pad_cpri_tx_data[11]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_10 (.pad(cpri_tx_data[10]), .c2p(pad_cpri_tx_data[10]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_9 (.pad(cpri_tx_data[9]), .c2p(pad_cpri_tx_data[9]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_8 (.pad(cpri_tx_data[8]), .c2p(pad_cpri_tx_data[8]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_7 (.pad(cpri_tx_data[7]), .c2p(pad_cpri_tx_data[7]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_6 (.pad(cpri_tx_data[6]), .c2p(pad_cpri_tx_data[6]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_5 (.pad(cpri_tx_data[5]), .c2p(pad_cpri_tx_data[5]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_4 (.pad(cpri_tx_data[4]), .c2p(pad_cpri_tx_data[4]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_3 (.pad(cpri_tx_data[3]), .c2p(pad_cpri_tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_2 (.pad(cpri_tx_data[2]), .c2p(pad_cpri_tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_1 (.pad(cpri_tx_data[1]), .c2p(pad_cpri_tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_data_0 (.pad(cpri_tx_data[0]), .c2p(pad_cpri_tx_data[0]));

  // north row, west to east
  sg13g2_IOPadOut16mA u_pad_ret_data_0 (.pad(ret_data[0]), .c2p(pad_ret_data[0]));
  sg13g2_IOPadOut16mA u_pad_ret_data_1 (.pad(ret_data[1]), .c2p(pad_ret_data[1]));
  sg13g2_IOPadOut16mA u_pad_ret_data_2 (.pad(ret_data[2]), .c2p(pad_ret_data[2]));
  sg13g2_IOPadOut16mA u_pad_ret_data_3 (.pad(ret_data[3]), .c2p(pad_ret_data[3]));
  sg13g2_IOPadOut16mA u_pad_ret_data_4 (.pad(ret_data[4]), .c2p(pad_ret_data[4]));
  sg13g2_IOPadOut16mA u_pad_ret_data_5 (.pad(ret_data[5]), .c2p(pad_ret_data[5]));
  sg13g2_IOPadOut16mA u_pad_ret_data_6 (.pad(ret_data[6]), .c2p(pad_ret_data[6]));
  sg13g2_IOPadOut16mA u_pad_ret_data_7 (.pad(ret_data[7]), .c2p(pad_ret_data[7]));
  sg13g2_IOPadOut16mA u_pad_ret_valid (.pad(ret_valid), .c2p(pad_ret_valid));
  sg13g2_IOPadOut16mA u_pad_ret_last (.pad(ret_last), .c2p(pad_ret_last));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(pad_scan_in[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(pad_scan_in[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(pad_scan_in[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(pad_scan_in[3]));
  sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(pad_bist_start));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(pad_core_clk));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
  sg13g2_IOPadIn u_pad_frame_sync (.pad(frame_sync), .p2c(pad_frame_sync));
  sg13g2_IOPadOut16mA u_pad_status_0 (.pad(status[0]), .c2p(pad_status[0]));
  sg13g2_IOPadOut16mA u_pad_status_1 (.pad(status[1]), .c2p(pad_status[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(pad_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(pad_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(pad_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(pad_scan_out[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();

  // east and west rows
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  fhb_core u_core (
    .eth_rx_data(pad_eth_rx_data),
    .eth_rx_valid(pad_eth_rx_valid),
    .eth_rx_last(pad_eth_rx_last),
    .eth_rx_error(pad_eth_rx_error),
    .eth_rx_clk(pad_eth_rx_clk),
    .cpri_clk(pad_cpri_clk),
    .cpri_tx_k(pad_cpri_tx_k),
    .cpri_tx_data(pad_cpri_tx_data),
    .ret_data(pad_ret_data),
    .ret_valid(pad_ret_valid),
    .ret_last(pad_ret_last),
    .test_mode(pad_test_mode),
    .scan_en(pad_scan_en),
    .scan_in(pad_scan_in),
    .scan_out(pad_scan_out),
    .bist_start(pad_bist_start),
    .core_clk(pad_core_clk),
    .rst_n(pad_rst_n),
    .frame_sync(pad_frame_sync),
    .status(pad_status)
  );

endmodule

// Stuck-at bits on the read data of both descriptor SRAMs, for the fault cases of the descriptors run.
// It forces a net inside the chip, so it is built only into the fault runs, never into the bench that
// the sign-off and the netlist simulations run.
module fhb_desc_faults;
  logic [31:0] stuck_one [2] = '{32'h0, 32'h0};
  logic [31:0] stuck_zero [2] = '{32'h0, 32'h0};

  initial gilmer_fhb_tb.pins.desc_faults_built = 1'b1;

  // the class writes the masks through the virtual interface, so they are copied here on an edge
  always @(negedge gilmer_fhb_tb.pins.core_clk) begin
    stuck_one <= gilmer_fhb_tb.pins.desc_stuck_one;
    stuck_zero <= gilmer_fhb_tb.pins.desc_stuck_zero;
  end

  initial begin
    force gilmer_fhb_tb.dut.u_core.u_reorder.u_desc_0.read_data =
      (gilmer_fhb_tb.dut.u_core.u_reorder.u_desc_0.dout_q & ~stuck_zero[0]) | stuck_one[0];
    force gilmer_fhb_tb.dut.u_core.u_reorder.u_desc_1.read_data =
      (gilmer_fhb_tb.dut.u_core.u_reorder.u_desc_1.dout_q & ~stuck_zero[1]) | stuck_one[1];
  end
endmodule

bind gilmer_fhb_tb fhb_desc_faults u_desc_faults ();

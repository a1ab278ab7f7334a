`timescale 1ns/1ps

// dumps the chip's nets over one span of a testbench run, from +dump_from_ns to +dump_to_ns
module power_dump;
  string dump_file;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("dump: FAIL, needs +dump_file, +dump_from_ns and a later +dump_to_ns");
      $fatal(1);
    end
    $dumpfile(dump_file);
    #(from_ns);
    $dumpvars(0, gilmer_fhb_tb.dut);
    #(to_ns - from_ns);
    $dumpoff;
    $display("dump: %0.3f to %0.3f ns written to %s", from_ns, to_ns, dump_file);
  end
endmodule

bind gilmer_fhb_tb power_dump power_dump();

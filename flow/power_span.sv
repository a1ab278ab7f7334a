`timescale 1ns/1ps

// The peak span is the run of whole basic frames in which every flow plays data from the pool while IQ
// data still arrive. A flow plays from its first pool read to its last, and ingress lasts until the
// parser's last pool write, so the RMA reads at the end of the run do not stretch the span.
module power_span;
  localparam int FLOWS = 8;

  wire core_clk = gilmer_fhb_tb.dut.u_core.core_clk;
  wire bf_match = gilmer_fhb_tb.dut.u_core.bf_match;
  wire pool_read = gilmer_fhb_tb.dut.u_core.u_reorder.pool_read;
  wire pool_write = gilmer_fhb_tb.dut.u_core.bank_write_valid;
  wire [2:0] chunk_flow = gilmer_fhb_tb.dut.u_core.chunk_flow;
  wire eth_rx_clk = gilmer_fhb_tb.dut.eth_rx_clk;
  wire eth_rx_valid = gilmer_fhb_tb.dut.eth_rx_valid;

  realtime frame_start[$];
  int first_frame[FLOWS];
  int last_frame[FLOWS];
  realtime write_time[$];
  realtime edge_time[$];
  realtime beat_time[$];

  initial begin
    foreach (first_frame[f]) begin
      first_frame[f] = -1;
      last_frame[f] = -1;
    end
  end

  always @(posedge core_clk) begin
    if (bf_match === 1'b1) frame_start.push_back($realtime);
    if (pool_read === 1'b1 && frame_start.size() > 0) begin
      if (first_frame[chunk_flow] < 0) first_frame[chunk_flow] = frame_start.size() - 1;
      last_frame[chunk_flow] = frame_start.size() - 1;
    end
    if (pool_write === 1'b1) write_time.push_back($realtime);
  end

  always @(posedge eth_rx_clk) begin
    edge_time.push_back($realtime);
    if (eth_rx_valid === 1'b1) beat_time.push_back($realtime);
  end

  function automatic int count_within(realtime times[$], realtime from_ns, realtime to_ns);
    int count = 0;
    foreach (times[i]) count += times[i] > from_ns && times[i] <= to_ns;
    return count;
  endfunction

  final begin
    int start_frame;
    int end_frame;
    int write_frame;
    realtime from_ns;
    realtime to_ns;

    if (write_time.size() == 0) $fatal(1, "span: FAIL, no pool write in the run");
    start_frame = 0;
    end_frame = frame_start.size() - 1;
    foreach (first_frame[f]) begin
      if (first_frame[f] < 0) $fatal(1, "span: FAIL, flow %0d never played data", f);
      start_frame = first_frame[f] > start_frame ? first_frame[f] : start_frame;
      end_frame = last_frame[f] < end_frame ? last_frame[f] : end_frame;
    end

    // the frame of the last pool write ends the span, unless a flow stops first
    write_frame = frame_start.size() - 1;
    foreach (frame_start[i]) begin
      if (frame_start[i] > write_time[$]) begin
        write_frame = i - 1;
        break;
      end
    end
    end_frame = write_frame < end_frame ? write_frame : end_frame;
    if (end_frame <= start_frame) $fatal(1, "span: FAIL, no basic frame with every flow playing and ingress running");

    from_ns = frame_start[start_frame];
    to_ns = frame_start[end_frame];
    foreach (first_frame[f])
      $display("span: flow %0d plays data in basic frames %0d to %0d", f, first_frame[f], last_frame[f]);
    $display("span: last pool write at %0.3f ns, in basic frame %0d", write_time[$], write_frame);
    $display("span: basic frames %0d to %0d of the run, %0d in all", start_frame, end_frame - 1, end_frame - start_frame);
    $display("span: ingress valid on %0.1f%% of eth_rx_clk cycles, %0d pool writes",
             100.0 * count_within(beat_time, from_ns, to_ns) / count_within(edge_time, from_ns, to_ns),
             count_within(write_time, from_ns, to_ns));
    $display("span_ns %0.3f %0.3f", from_ns, to_ns);
  end
endmodule

bind gilmer_fhb_tb power_span power_span();

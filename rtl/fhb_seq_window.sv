module fhb_seq_window #(
  parameter int REORDER_SLOTS = 32
) (
  input  wire                        clk,
  input  wire                        rst_n,

  // flow table
  input  wire [7:0]                  flow_enable,
  input  wire [55:0]                 flow_ring_extents,
  input  wire [71:0]                 flow_length,
  input  wire [63:0]                 flow_start_seq,

  // {BFN, HFN, BF} from the framer, for the arrival time
  input  wire [27:0]                 frame_time,

  // header check from the parser
  input  wire                        hdr_valid,
  input  wire [2:0]                  hdr_flow,
  input  wire [7:0]                  hdr_seq,
  output wire                        hdr_done,
  output wire                        hdr_accept,
  output wire [6:0]                  hdr_extent,

  // end of the accepted packet from the parser
  input  wire                        end_valid,
  input  wire                        end_ok,
  input  wire [11:0]                 end_start,

  // from the reorder store
  input  wire                        release_valid,
  input  wire [2:0]                  release_flow,
  input  wire [7:0]                  flow_playing,
  input  wire [63:0]                 ahead_seq,

  // to the reorder store
  output wire                        commit_valid,
  output wire [2:0]                  commit_flow,
  output wire [7:0]                  commit_seq,
  output wire [63:0]                 commit_desc,
  output wire [8*REORDER_SLOTS-1:0]  slot_bitmap,

  // base sequence per flow, for FLOW_STATE
  output wire [63:0]                 flow_base,

  // events
  output wire                        ev_late,
  output wire                        ev_duplicate,
  output wire                        ev_commit
);

  localparam int SLOT_BITS = $clog2(REORDER_SLOTS);

  if (REORDER_SLOTS != 16 && REORDER_SLOTS != 32 && REORDER_SLOTS != 64) begin : g_slots_check
    $error("fhb_seq_window: REORDER_SLOTS must be 16, 32 or 64");
  end

  // s is after a when (s - a) mod 256 lies in 1 to 127
  function automatic logic seq_after(input logic [7:0] s, input logic [7:0] a);
    logic [7:0] diff;
    diff = s - a;
    return (diff != 8'd0) && !diff[7];
  endfunction

  logic [7:0]               base_q [8];
  logic [6:0]               extent_q [8];
  logic [REORDER_SLOTS-1:0] bitmap_q [8];

  // header check: window, read-ahead point and bitmap, seen after this cycle's release
  logic [7:0]  hdr_base;
  logic [7:0]  hdr_base_next;
  logic [6:0]  hdr_k;
  logic [6:0]  hdr_ext;
  logic [6:0]  hdr_ext_next;
  logic [REORDER_SLOTS-1:0] hdr_bitmap;
  logic        hdr_release;
  logic [7:0]  hdr_distance;
  logic [7:0]  hdr_distance_next;
  logic        hdr_late;
  logic        hdr_duplicate;
  logic [SLOT_BITS-1:0] hdr_slot;
  logic [SLOT_BITS-1:0] hdr_release_slot;

  always_comb begin
    hdr_base = '0;
    hdr_ext = '0;
    hdr_k = '0;
    hdr_bitmap = '0;
    for (int f = 0; f < 8; f++) begin
      if (hdr_flow == 3'(f)) begin
        hdr_base = base_q[f];
        hdr_ext = extent_q[f];
        hdr_k = flow_ring_extents[7*f +: 7];
        hdr_bitmap = bitmap_q[f];
      end
    end
  end

  assign hdr_release = release_valid && (release_flow == hdr_flow);
  assign hdr_base_next = hdr_base + 8'd1;
  assign hdr_ext_next = (hdr_ext + 7'd1 == hdr_k) ? 7'd0 : hdr_ext + 7'd1;
  assign hdr_distance = hdr_seq - hdr_base;
  assign hdr_distance_next = hdr_seq - hdr_base_next;
  assign hdr_slot = hdr_seq[SLOT_BITS-1:0];
  assign hdr_release_slot = hdr_base[SLOT_BITS-1:0];

  always_comb begin
    if (hdr_release) begin
      hdr_late = ({1'b0, hdr_distance_next} >= {2'b00, hdr_k});
    end else begin
      hdr_late = ({1'b0, hdr_distance} >= {2'b00, hdr_k});
    end
    if (!seq_after(hdr_seq, ahead_seq[8*hdr_flow +: 8])) begin
      hdr_late = 1'b1;
    end
    hdr_duplicate = hdr_bitmap[hdr_slot] && !(hdr_release && hdr_slot == hdr_release_slot);
  end

  // second step of the header check: extent of the accepted packet
  logic        check_q;
  logic        check_accept_q;
  logic [6:0]  check_distance_q;
  logic [6:0]  check_ext_q;
  logic [6:0]  check_k_q;
  logic        done_q;
  logic        accept_q;
  logic [6:0]  done_extent_q;
  logic        ev_late_q;
  logic        ev_duplicate_q;
  logic [7:0]  sum_extent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      check_accept_q <= 1'b0;
      done_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      check_q <= hdr_valid;
      check_accept_q <= hdr_valid && flow_enable[hdr_flow] && !hdr_late && !hdr_duplicate;
      done_q <= check_q;
      accept_q <= check_accept_q;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      check_distance_q <= hdr_release ? hdr_distance_next[6:0] : hdr_distance[6:0];
      check_ext_q <= hdr_release ? hdr_ext_next : hdr_ext;
      check_k_q <= hdr_k;
    end
    if (check_q) begin
      done_extent_q <= (sum_extent >= {1'b0, check_k_q}) ? 7'(sum_extent - {1'b0, check_k_q}) : sum_extent[6:0];
    end
  end

  assign sum_extent = {1'b0, check_ext_q} + {1'b0, check_distance_q};

  assign hdr_done = done_q;
  assign hdr_accept = accept_q;
  assign hdr_extent = done_extent_q;

  // open packet, from its header to its last word
  logic [2:0]  open_flow_q;
  logic [7:0]  open_seq_q;
  logic [31:0] open_time;

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      open_flow_q <= hdr_flow;
      open_seq_q <= hdr_seq;
    end
  end

  // arrival time {HFN, BF, cycle} for the upper half of a 64-bit descriptor
  if (REORDER_SLOTS < 64) begin : g_arrival
    logic [7:0]  last_bf_q;
    logic [5:0]  cycle_q;
    logic [21:0] open_time_q;

    // BF holds for two basic frames at most (a sync restart at BF 0), so the cycle count stays below 64
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_bf_q <= '0;
        cycle_q <= '0;
      end else begin
        last_bf_q <= frame_time[7:0];
        if (frame_time[7:0] != last_bf_q) begin
          cycle_q <= '0;
        end else if (cycle_q != 6'h3F) begin
          cycle_q <= cycle_q + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hdr_valid) begin
        open_time_q <= {frame_time[15:8], frame_time[7:0], cycle_q};
      end
    end

    assign open_time = {open_time_q[21:6], 10'd0, open_time_q[5:0]};
  end else begin : g_no_arrival
    assign open_time = '0;
  end

  // commit: in time against the read-ahead point of the previous cycle, and not read in this one
  logic        pending_q;
  logic        pending_in_time_q;
  logic [11:0] pending_start_q;
  logic        commit;
  logic        commit_late;
  logic [7:0]  ahead_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_in_time_q <= 1'b0;
    end else begin
      pending_q <= end_valid && end_ok;
      pending_in_time_q <= seq_after(open_seq_q, ahead_seq[8*open_flow_q +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      pending_start_q <= end_start;
    end
  end

  assign ahead_now = ahead_seq[8*open_flow_q +: 8];
  assign commit = pending_q && pending_in_time_q && (ahead_now != open_seq_q) && flow_enable[open_flow_q];
  assign commit_late = pending_q && !commit;

  assign commit_valid = commit;
  assign commit_flow = open_flow_q;
  assign commit_seq = open_seq_q;
  // the flow table holds still while a flow is enabled, and only an enabled flow commits
  assign commit_desc = {open_time, 1'b1, 2'b00, open_seq_q, flow_length[9*open_flow_q +: 9], pending_start_q};

  // window state: release, commit and disable close in this one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 8; f++) begin
        base_q[f] <= '0;
        extent_q[f] <= '0;
        bitmap_q[f] <= '0;
      end
    end else begin
      for (int f = 0; f < 8; f++) begin
        if (!flow_enable[f]) begin
          base_q[f] <= flow_start_seq[8*f +: 8];
          extent_q[f] <= '0;
          bitmap_q[f] <= '0;
        end else begin
          logic [REORDER_SLOTS-1:0] next_bitmap;
          next_bitmap = bitmap_q[f];
          if (release_valid && release_flow == 3'(f)) begin
            next_bitmap[base_q[f][SLOT_BITS-1:0]] = 1'b0;
            base_q[f] <= base_q[f] + 8'd1;
            extent_q[f] <= (extent_q[f] + 7'd1 == flow_ring_extents[7*f +: 7]) ? 7'd0 : extent_q[f] + 7'd1;
          end
          if (commit && open_flow_q == 3'(f)) begin
            next_bitmap[open_seq_q[SLOT_BITS-1:0]] = 1'b1;
          end
          bitmap_q[f] <= next_bitmap;
        end
      end
    end
  end

  // events
  logic ev_commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_late_q <= 1'b0;
      ev_duplicate_q <= 1'b0;
      ev_commit_q <= 1'b0;
    end else begin
      ev_late_q <= (hdr_valid && flow_enable[hdr_flow] && hdr_late) || commit_late;
      ev_duplicate_q <= hdr_valid && flow_enable[hdr_flow] && !hdr_late && hdr_duplicate;
      ev_commit_q <= commit;
    end
  end

  assign ev_late = ev_late_q;
  assign ev_duplicate = ev_duplicate_q;
  assign ev_commit = ev_commit_q;

  // outputs
  genvar g;
  generate
    for (g = 0; g < 8; g++) begin : g_flow
      assign slot_bitmap[g*REORDER_SLOTS +: REORDER_SLOTS] = bitmap_q[g];
      assign flow_base[8*g +: 8] = base_q[g];
    end
  endgenerate

  // checks
  commit_sets_clear_bit: assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> !bitmap_q[open_flow_q][open_seq_q[SLOT_BITS-1:0]])
    else $error("fhb_seq_window: commit of a slot whose bit is set");
  commit_after_end: assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> $past(end_valid && end_ok))
    else $error("fhb_seq_window: commit without an accepted last word");

endmodule

module fhb_rma #(
  parameter int REORDER_SLOTS = 32
) (
  input  wire         clk,
  input  wire         rst_n,

  // requests from the parser
  input  wire         rma_start,
  input  wire [47:0]  rma_dst_mac,
  input  wire [47:0]  rma_src_mac,
  input  wire         rma_vlan,
  input  wire [15:0]  rma_vlan_tci,
  input  wire         rma_word_valid,
  input  wire [31:0]  rma_word,
  input  wire [4:0]   rma_word_index,
  input  wire         rma_end,
  input  wire         rma_error,
  input  wire         rma_abort,

  // return FIFO write side: 33 two bytes only (31:16), 32 last, 31:0 bytes, first in 31:24
  output wire         ret_write,
  output wire [33:0]  ret_write_data,
  input  wire [5:0]   ret_level,

  // framer memories
  output wire         mem_req,
  output wire         mem_write,
  output wire         mem_sel,
  output wire [7:0]   mem_addr,
  output wire [63:0]  mem_wdata,
  input  wire         mem_grant,
  input  wire         mem_rvalid,
  input  wire [63:0]  mem_rdata,

  // registers to the datapath
  output wire [7:0]   flow_enable,
  output wire [7:0]   flow_kind,
  output wire [127:0] flow_key,
  output wire [95:0]  flow_ring_base,
  output wire [55:0]  flow_ring_extents,
  output wire [71:0]  flow_length,
  output wire [63:0]  flow_start_seq,
  output wire [127:0] flow_start_time,
  output wire [7:0]   roe_subtype,
  output wire         map_valid,
  output wire         cw_valid,
  output wire         alarm,

  // status
  input  wire [27:0]  frame_time,
  input  wire         frame_lock,
  input  wire         cpri_running,
  input  wire [7:0]   flow_playing,
  input  wire [63:0]  ahead_seq,
  input  wire [63:0]  flow_base,

  // domain resets
  output wire         core_reset_req,
  output wire         cpri_reset_req,
  output wire         eth_reset_req,
  input  wire         core_reset_done,
  input  wire         cpri_reset_done,
  input  wire         eth_reset_done,

  // events
  input  wire         ev_slip,
  input  wire         ev_map_overrun,
  input  wire         ev_sync_moved,
  input  wire         ev_ingress_overflow,
  input  wire         ev_rx_frame,
  input  wire         ev_drop_format,
  input  wire         ev_drop_error,
  input  wire         ev_late,
  input  wire         ev_duplicate,
  input  wire         ev_commit
);

  localparam logic [31:0] CHIP_ID = 32'h4648_0001;
  localparam int FIFO_WORDS = 32;

  typedef enum logic [1:0] {
    REGION_NONE = 2'd0,
    REGION_REG = 2'd1,
    REGION_CW = 2'd2,
    REGION_MAP = 2'd3
  } region_t;

  typedef enum logic [3:0] {
    ENGINE_IDLE = 4'd0,
    ENGINE_CHECK = 4'd1,
    ENGINE_SUM = 4'd2,
    ENGINE_VERDICT = 4'd3,
    ENGINE_HEADER = 4'd4,
    ENGINE_ACCESS = 4'd5,
    ENGINE_REG_READ = 4'd6,
    ENGINE_MEM = 4'd7,
    ENGINE_MEM_WAIT = 4'd8,
    ENGINE_EMIT = 4'd9,
    ENGINE_TAIL = 4'd10
  } engine_t;

  // request reception
  logic        rx_open_q;
  logic        rx_dropped_q;
  logic        rx_busy_q;
  logic [47:0] req_dst_q;
  logic [47:0] req_src_q;
  logic        req_vlan_q;
  logic [15:0] req_tci_q;
  logic [7:0]  req_id_q;
  logic        req_write_q;
  logic [15:0] req_element_q;
  logic [31:0] req_addr_high_q;
  logic [15:0] req_addr_q;
  logic [15:0] req_length_q;
  logic [4:0]  req_words_seen_q;
  logic [5:0]  words_seen_now;
  logic        length_ok_now_q;
  logic [31:0] data_q [8];
  logic        ready_q;
  logic        short_drop_q;
  logic        room_drop_q;
  logic        engine_busy;
  logic        engine_header;
  logic        engine_start;
  logic [3:0]  data_words_now;
  logic [5:0]  response_words_now;
  logic [5:0]  free_words;
  logic        length_ok_now;
  logic        room_fail_now;
  logic        ctrl_eth_q;

  // response size: the header with the length field, 30 bytes or 34 with a tag, then the read data
  assign length_ok_now = (rma_word[15:0] >= 16'd4) && (rma_word[15:0] <= 16'd32) && (rma_word[1:0] == 2'd0);
  assign data_words_now = (!req_write_q && length_ok_now) ? rma_word[5:2] : 4'd0;
  assign response_words_now = 6'd8 + {5'd0, req_vlan_q} + {2'd0, data_words_now};
  assign free_words = 6'(FIFO_WORDS) - ret_level;
  assign words_seen_now = rma_start ? 6'd1 : {1'b0, req_words_seen_q} + {5'd0, rma_word_valid && rx_open_q};

  // a read request ends on the word that is checked, so the end below must see this cycle's verdict
  assign room_fail_now = rma_word_valid && !rma_start && rx_open_q && rma_word_index == 5'd3 && !rx_dropped_q
                         && (rx_busy_q || engine_busy || ctrl_eth_q || free_words < response_words_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open_q <= 1'b0;
      rx_dropped_q <= 1'b0;
      rx_busy_q <= 1'b0;
      ready_q <= 1'b0;
      short_drop_q <= 1'b0;
      room_drop_q <= 1'b0;
      req_words_seen_q <= '0;
    end else begin
      short_drop_q <= 1'b0;
      room_drop_q <= 1'b0;
      if (engine_start) begin
        ready_q <= 1'b0;
      end

      if (rma_abort) begin
        rx_open_q <= 1'b0;
      end else if (rma_word_valid) begin
        if (rma_start) begin
          rx_open_q <= 1'b1;
          rx_dropped_q <= 1'b0;
          rx_busy_q <= engine_header;
          req_words_seen_q <= 5'd1;
        end else if (rx_open_q) begin
          if (req_words_seen_q != 5'd31) begin
            req_words_seen_q <= req_words_seen_q + 5'd1;
          end
          // room for the whole response and an idle engine, checked before any data
          if (room_fail_now) begin
            rx_dropped_q <= 1'b1;
            room_drop_q <= 1'b1;
          end
        end
      end

      if (rma_end && (rx_open_q || (rma_word_valid && rma_start))) begin
        rx_open_q <= 1'b0;
        if (!rma_error && !rx_dropped_q && !room_fail_now && !rma_abort) begin
          if (words_seen_now < 6'd4 || (req_write_q && length_ok_now_q && words_seen_now < 6'd4 + {2'd0, req_length_q[5:2]})) begin
            short_drop_q <= 1'b1;
          end else begin
            ready_q <= 1'b1;
          end
        end
      end
    end
  end

  // the answer in progress reads these until its header is out, so a request that starts before then is
  // dropped without touching them
  always_ff @(posedge clk) begin
    if (rma_word_valid) begin
      if (rma_start && !engine_header) begin
        req_dst_q <= rma_dst_mac;
        req_src_q <= rma_src_mac;
        req_vlan_q <= rma_vlan;
        req_tci_q <= rma_vlan_tci;
      end
      if (rx_open_q && !rx_dropped_q && !rx_busy_q) begin
        case (rma_word_index)
          5'd1: begin
            req_id_q <= rma_word[31:24];
            req_write_q <= rma_word[20];
            req_element_q <= rma_word[15:0];
          end
          5'd2: req_addr_high_q <= rma_word;
          5'd3: begin
            req_addr_q <= rma_word[31:16];
            req_length_q <= rma_word[15:0];
            length_ok_now_q <= length_ok_now;
          end
          default: begin
            if (rma_word_index >= 5'd4 && rma_word_index <= 5'd11) begin
              data_q[3'(rma_word_index - 5'd4)] <= rma_word;
            end
          end
        endcase
      end
    end
  end

  // registers
  logic [2:0]  ctrl_reset_q;
  logic        map_valid_q;
  logic        cw_valid_q;
  logic [3:0]  alarm_q;
  logic [3:0]  alarm_enable_q;
  logic [7:0]  roe_subtype_q;
  logic [15:0] counter_q [8];
  logic        flow_enable_q [8];
  logic        flow_kind_q [8];
  logic [15:0] flow_key_q [8];
  logic [11:0] ring_base_q [8];
  logic [6:0]  ring_extents_q [8];
  logic [8:0]  length_q [8];
  logic [7:0]  start_seq_q [8];
  logic [15:0] start_time_q [8];
  logic        alarm_out_q;

  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        eth_request_q;
  logic        core_request_q;
  logic        cpri_request_q;
  logic        eth_request_armed_q;

  assign ctrl_eth_q = ctrl_reset_q[2];

  // counter increments
  logic [7:0] counter_event;
  logic [7:0] counter_event_extra;

  assign counter_event = {ev_commit, ev_slip, room_drop_q, ev_duplicate, ev_late, ev_drop_error, ev_drop_format, ev_rx_frame};
  assign counter_event_extra = {5'd0, 1'b0, short_drop_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_reset_q <= '0;
      map_valid_q <= 1'b0;
      cw_valid_q <= 1'b0;
      alarm_q <= '0;
      alarm_enable_q <= 4'hF;
      roe_subtype_q <= '0;
      alarm_out_q <= 1'b0;
      core_request_q <= 1'b0;
      cpri_request_q <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        counter_q[i] <= '0;
        flow_enable_q[i] <= 1'b0;
        flow_kind_q[i] <= 1'b0;
        flow_key_q[i] <= '0;
        ring_base_q[i] <= '0;
        ring_extents_q[i] <= '0;
        length_q[i] <= '0;
        start_seq_q[i] <= '0;
        start_time_q[i] <= '0;
      end
    end else begin
      core_request_q <= 1'b0;
      cpri_request_q <= 1'b0;

      // self-clearing domain resets
      if (core_reset_done) begin
        ctrl_reset_q[0] <= 1'b0;
      end
      if (cpri_reset_done) begin
        ctrl_reset_q[1] <= 1'b0;
      end
      if (eth_reset_done) begin
        ctrl_reset_q[2] <= 1'b0;
      end

      // counters: a clearing write wins over an increment
      for (int i = 0; i < 8; i++) begin
        if (reg_write && reg_addr == 16'h0020 + 16'(4 * i)) begin
          counter_q[i] <= '0;
        end else if (counter_event[i] && counter_event_extra[i]) begin
          counter_q[i] <= (counter_q[i] >= 16'hFFFE) ? 16'hFFFF : counter_q[i] + 16'd2;
        end else if ((counter_event[i] || counter_event_extra[i]) && counter_q[i] != 16'hFFFF) begin
          counter_q[i] <= counter_q[i] + 16'd1;
        end
      end

      // alarms: an event in the cycle of a clearing write stays set
      if (reg_write && reg_addr == 16'h000C) begin
        alarm_q <= alarm_q & ~reg_wdata[3:0];
      end
      if (ev_slip) alarm_q[0] <= 1'b1;
      if (ev_map_overrun) alarm_q[1] <= 1'b1;
      if (ev_sync_moved) alarm_q[2] <= 1'b1;
      if (ev_ingress_overflow) alarm_q[3] <= 1'b1;
      alarm_out_q <= |(alarm_q & alarm_enable_q);

      if (reg_write) begin
        case (reg_addr)
          16'h0004: begin
            map_valid_q <= reg_wdata[4];
            cw_valid_q <= reg_wdata[5];
            if (reg_wdata[0] && !ctrl_reset_q[0]) begin
              ctrl_reset_q[0] <= 1'b1;
              core_request_q <= 1'b1;
            end
            if (reg_wdata[1] && !ctrl_reset_q[1]) begin
              ctrl_reset_q[1] <= 1'b1;
              cpri_request_q <= 1'b1;
            end
            if (reg_wdata[2] && !ctrl_reset_q[2]) begin
              ctrl_reset_q[2] <= 1'b1;
            end
          end
          16'h0010: alarm_enable_q <= reg_wdata[3:0];
          16'h0014: roe_subtype_q <= reg_wdata[7:0];
          default: ;
        endcase
        for (int f = 0; f < 8; f++) begin
          if (reg_addr == 16'h0100 + 16'(32 * f)) begin
            flow_enable_q[f] <= reg_wdata[31];
            flow_kind_q[f] <= reg_wdata[16];
            flow_key_q[f] <= reg_wdata[15:0];
          end
          if (reg_addr == 16'h0104 + 16'(32 * f)) begin
            ring_base_q[f] <= reg_wdata[11:0];
            ring_extents_q[f] <= reg_wdata[22:16];
          end
          if (reg_addr == 16'h0108 + 16'(32 * f)) begin
            length_q[f] <= reg_wdata[8:0];
          end
          if (reg_addr == 16'h010C + 16'(32 * f)) begin
            start_seq_q[f] <= reg_wdata[7:0];
            start_time_q[f] <= reg_wdata[23:8];
          end
        end
      end
    end
  end

  // register read
  function automatic logic [31:0] read_register(input logic [15:0] addr);
    logic [31:0] value;
    value = '0;
    case (addr)
      16'h0000: value = CHIP_ID;
      16'h0004: value = {26'd0, cw_valid_q, map_valid_q, 1'b0, ctrl_reset_q};
      16'h0008: value = {29'd0, |ctrl_reset_q, cpri_running, frame_lock};
      16'h000C: value = {28'd0, alarm_q};
      16'h0010: value = {28'd0, alarm_enable_q};
      16'h0014: value = {24'd0, roe_subtype_q};
      16'h0018: value = {4'd0, frame_time};
      default: begin
        for (int i = 0; i < 8; i++) begin
          if (addr == 16'h0020 + 16'(4 * i)) begin
            value = {16'd0, counter_q[i]};
          end
        end
        for (int f = 0; f < 8; f++) begin
          if (addr == 16'h0100 + 16'(32 * f)) begin
            value = {flow_enable_q[f], 14'd0, flow_kind_q[f], flow_key_q[f]};
          end
          if (addr == 16'h0104 + 16'(32 * f)) begin
            value = {9'd0, ring_extents_q[f], 4'd0, ring_base_q[f]};
          end
          if (addr == 16'h0108 + 16'(32 * f)) begin
            value = {23'd0, length_q[f]};
          end
          if (addr == 16'h010C + 16'(32 * f)) begin
            value = {8'd0, start_time_q[f], start_seq_q[f]};
          end
          if (addr == 16'h0110 + 16'(32 * f)) begin
            value = {flow_playing[f], 15'd0, ahead_seq[8*f +: 8], flow_base[8*f +: 8]};
          end
        end
      end
    endcase
    return value;
  endfunction

  // address map: region and whether a write is allowed
  function automatic region_t region_of(input logic [15:0] addr);
    region_t region;
    region = REGION_NONE;
    if (addr[15:6] == 10'd0 && addr != 16'h001C) begin
      region = REGION_REG;
    end else if (addr[15:8] == 8'h01 && addr[4:0] <= 5'h10) begin
      region = REGION_REG;
    end else if (addr[15:10] == 6'b000100) begin
      region = REGION_CW;
    end else if (addr[15:11] == 5'b00100) begin
      region = REGION_MAP;
    end
    return region;
  endfunction

  function automatic logic writable(input logic [15:0] addr, input logic [31:0] value);
    logic allowed;
    allowed = 1'b1;
    if (addr == 16'h0000 || addr == 16'h0008 || addr == 16'h0018) begin
      allowed = 1'b0;
    end
    if (addr[15:8] == 8'h01) begin
      if (addr[4:0] == 5'h10) begin
        allowed = 1'b0;
      end
      // ring, length and start only while the flow is disabled
      if (addr[4:0] != 5'h00 && flow_enable_q[addr[7:5]]) begin
        allowed = 1'b0;
      end
      // FLOW_LENGTH takes 8 to 511 words
      if (addr[4:0] == 5'h08 && value[8:0] < 9'd8) begin
        allowed = 1'b0;
      end
      // FLOW_RING takes 1 to REORDER_SLOTS extents
      if (addr[4:0] == 5'h04 && (value[22:16] == 7'd0 || value[22:16] > 7'(REORDER_SLOTS))) begin
        allowed = 1'b0;
      end
    end
    return allowed;
  endfunction

  // a container is 0 or 8 to 240 bits wide
  function automatic logic width_refused(input logic [31:0] widths);
    logic refused;
    refused = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (widths[8*i +: 8] != 8'd0 && widths[8*i +: 8] < 8'd8) begin
        refused = 1'b1;
      end
    end
    return refused;
  endfunction

  // request engine
  engine_t     engine_q;
  logic [3:0]  word_q;
  logic [3:0]  words_q;
  logic [15:0] addr_q;
  logic        fail_q;
  logic [10:0] sum_q;
  logic [9:0]  byte_sum_q;
  logic [3:0]  header_q;
  logic [15:0] carry_q;
  logic [31:0] read_word_q;
  logic        ret_write_q;
  logic [33:0] ret_data_q;
  logic        mem_req_q;
  logic        engine_write_q;
  logic        mem_sel_q;
  logic [7:0]  mem_addr_q;
  logic        reg_write_q;
  logic [15:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        good;
  logic [31:0] data_word;
  region_t     region;
  logic [3:0]  last_header;
  logic [31:0] header_word;
  logic [15:0] payload_size;

  assign engine_start = ready_q && engine_q == ENGINE_IDLE;
  assign engine_busy = engine_q != ENGINE_IDLE || ready_q;
  assign engine_header = ready_q || engine_q inside {ENGINE_CHECK, ENGINE_SUM, ENGINE_VERDICT, ENGINE_HEADER};
  assign data_word = data_q[word_q[2:0]];
  assign region = region_of(addr_q);
  assign good = !fail_q;
  assign last_header = req_vlan_q ? 4'd7 : 4'd6;
  assign payload_size = (good && !req_write_q) ? 16'd12 + req_length_q : 16'd12;

  // header words of the response, the same tag if any
  always_comb begin
    logic [3:0] index;
    index = header_q;
    header_word = '0;
    if (req_vlan_q && header_q == 4'd3) begin
      header_word = {16'h8100, req_tci_q};
    end else begin
      if (req_vlan_q && header_q > 4'd3) begin
        index = header_q - 4'd1;
      end
      case (index)
        4'd0: header_word = req_src_q[47:16];
        4'd1: header_word = {req_src_q[15:0], req_dst_q[47:32]};
        4'd2: header_word = req_dst_q[31:0];
        4'd3: header_word = {16'hAEFE, 8'h10, 8'h04};
        4'd4: header_word = {payload_size, req_id_q, 3'd0, req_write_q, good ? 4'd1 : 4'd2};
        4'd5: header_word = {req_element_q, req_addr_high_q[31:16]};
        default: header_word = {req_addr_high_q[15:0], req_addr_q};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_q <= ENGINE_IDLE;
      ret_write_q <= 1'b0;
      mem_req_q <= 1'b0;
      reg_write_q <= 1'b0;
      eth_request_q <= 1'b0;
      eth_request_armed_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      ret_write_q <= 1'b0;
      reg_write_q <= 1'b0;
      eth_request_q <= 1'b0;

      // the Ethernet reset is requested only once its own response is in the FIFO
      if (reg_write && reg_addr == 16'h0004 && reg_wdata[2] && !ctrl_reset_q[2]) begin
        eth_request_armed_q <= 1'b1;
      end

      case (engine_q)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_q <= ENGINE_CHECK;
            word_q <= '0;
            words_q <= req_length_q[5:2];
            addr_q <= req_addr_q;
            engine_write_q <= req_write_q;
            sum_q <= '0;
            byte_sum_q <= '0;
            header_q <= '0;
            carry_q <= req_length_q;
            fail_q <= !length_ok_now_q || req_addr_q[1:0] != 2'd0 || req_addr_high_q != 32'd0;
          end
        end

        // every word mapped and, for a write, writable; a map write is exactly one entry
        ENGINE_CHECK: begin
          if (region == REGION_NONE) begin
            fail_q <= 1'b1;
          end
          if (req_write_q && region == REGION_REG && !writable(addr_q, data_word)) begin
            fail_q <= 1'b1;
          end
          if (req_write_q && region == REGION_MAP && (req_length_q != 16'd8 || req_addr_q[2] != 1'b0)) begin
            fail_q <= 1'b1;
          end
          if (req_write_q && region == REGION_MAP && width_refused(data_word)) begin
            fail_q <= 1'b1;
          end
          sum_q <= sum_q + 11'(byte_sum_q);
          byte_sum_q <= {2'd0, data_word[31:24]} + {2'd0, data_word[23:16]} +
                        {2'd0, data_word[15:8]} + {2'd0, data_word[7:0]};
          addr_q <= addr_q + 16'd4;
          word_q <= word_q + 4'd1;
          if (fail_q || word_q + 4'd1 == words_q) begin
            engine_q <= ENGINE_SUM;
          end
        end

        ENGINE_SUM: begin
          sum_q <= sum_q + 11'(byte_sum_q);
          engine_q <= ENGINE_VERDICT;
        end

        ENGINE_VERDICT: begin
          if (req_write_q && region_of(req_addr_q) == REGION_MAP && sum_q > 11'd240) begin
            fail_q <= 1'b1;
          end
          engine_q <= ENGINE_HEADER;
          header_q <= '0;
        end

        ENGINE_HEADER: begin
          ret_write_q <= 1'b1;
          ret_data_q <= {2'b00, header_word};
          header_q <= header_q + 4'd1;
          if (header_q == last_header) begin
            engine_q <= fail_q ? ENGINE_TAIL : ENGINE_ACCESS;
            word_q <= '0;
            addr_q <= req_addr_q;
          end
        end

        // one word at a time: registers in a cycle, framer memories through the handshake
        ENGINE_ACCESS: begin
          if (word_q == words_q) begin
            engine_q <= ENGINE_TAIL;
          end else if (region == REGION_REG) begin
            if (engine_write_q) begin
              reg_write_q <= 1'b1;
              reg_addr_q <= addr_q;
              reg_wdata_q <= data_word;
              word_q <= word_q + 4'd1;
              addr_q <= addr_q + 16'd4;
            end else begin
              read_word_q <= read_register(addr_q);
              engine_q <= ENGINE_EMIT;
            end
          end else begin
            mem_req_q <= 1'b1;
            mem_sel_q <= region == REGION_MAP;
            mem_addr_q <= (region == REGION_MAP) ? addr_q[10:3] : addr_q[9:2];
            engine_q <= ENGINE_MEM;
          end
        end

        ENGINE_MEM: begin
          if (mem_grant) begin
            mem_req_q <= 1'b0;
            if (engine_write_q) begin
              // a map write takes both words of the entry
              word_q <= word_q + (mem_sel_q ? 4'd2 : 4'd1);
              addr_q <= addr_q + (mem_sel_q ? 16'd8 : 16'd4);
              engine_q <= ENGINE_ACCESS;
            end else begin
              engine_q <= ENGINE_MEM_WAIT;
            end
          end
        end

        ENGINE_MEM_WAIT: begin
          if (mem_rvalid) begin
            if (mem_sel_q) begin
              read_word_q <= addr_q[2] ? mem_rdata[63:32] : mem_rdata[31:0];
            end else begin
              read_word_q <= {16'd0, mem_rdata[15:0]};
            end
            engine_q <= ENGINE_EMIT;
          end
        end

        // read data start two bytes into a word, after the length field
        ENGINE_EMIT: begin
          ret_write_q <= 1'b1;
          ret_data_q <= {2'b00, carry_q, read_word_q[31:16]};
          carry_q <= read_word_q[15:0];
          word_q <= word_q + 4'd1;
          addr_q <= addr_q + 16'd4;
          engine_q <= ENGINE_ACCESS;
        end

        default: begin
          ret_write_q <= 1'b1;
          ret_data_q <= {2'b11, carry_q, 16'd0};
          engine_q <= ENGINE_IDLE;
          if (eth_request_armed_q) begin
            eth_request_q <= 1'b1;
            eth_request_armed_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

  assign ret_write = ret_write_q;
  assign ret_write_data = ret_data_q;
  assign mem_req = mem_req_q;
  assign mem_write = engine_write_q;
  assign mem_sel = mem_sel_q;
  assign mem_addr = mem_addr_q;
  // the request data are held until the answer ends, so memory writes take them without a copy
  assign mem_wdata = {data_q[word_q[2:0] + 3'd1], data_word};

  assign core_reset_req = core_request_q;
  assign cpri_reset_req = cpri_request_q;
  assign eth_reset_req = eth_request_q;

  genvar g;
  generate
    for (g = 0; g < 8; g++) begin : g_flow
      assign flow_enable[g] = flow_enable_q[g];
      assign flow_kind[g] = flow_kind_q[g];
      assign flow_key[16*g +: 16] = flow_key_q[g];
      assign flow_ring_base[12*g +: 12] = ring_base_q[g];
      assign flow_ring_extents[7*g +: 7] = ring_extents_q[g];
      assign flow_length[9*g +: 9] = length_q[g];
      assign flow_start_seq[8*g +: 8] = start_seq_q[g];
      assign flow_start_time[16*g +: 16] = start_time_q[g];
    end
  endgenerate

  assign roe_subtype = roe_subtype_q;
  assign map_valid = map_valid_q;
  assign cw_valid = cw_valid_q;
  assign alarm = alarm_out_q;

endmodule

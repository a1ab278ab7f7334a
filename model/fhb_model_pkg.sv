package fhb_model_pkg;

  // chip constants
  localparam int REORDER_SLOTS = 32;
  localparam int POOL_WORDS = 4096;
  localparam int FLOWS = 8;
  localparam int IQ_BITS = 240;
  localparam int WORDS_PER_BF = 16;
  localparam int BF_PER_HF = 256;
  localparam int HF_PER_RF = 150;
  localparam int BF_CYCLES = 32;
  localparam int HF_CYCLES = BF_CYCLES * BF_PER_HF;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int RET_FIFO_WORDS = 32;
  localparam int RMA_MAX_BYTES = 32;
  localparam int MIN_FLOW_LENGTH = 8;
  localparam int MIN_WIDTH = 8;

  localparam bit [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam bit [15:0] ETHERTYPE_ROE = 16'hFC3D;
  localparam bit [15:0] TPID_VLAN = 16'h8100;

  localparam bit [31:0] CHIP_ID = 32'h4648_0001;

  // register map
  localparam int REG_ID = 'h0000;
  localparam int REG_CONTROL = 'h0004;
  localparam int REG_STATUS = 'h0008;
  localparam int REG_ALARM = 'h000C;
  localparam int REG_ALARM_ENABLE = 'h0010;
  localparam int REG_ROE_SUBTYPE = 'h0014;
  localparam int REG_TIME = 'h0018;
  localparam int REG_RX_FRAMES = 'h0020;
  localparam int REG_RX_DROPPED = 'h0024;
  localparam int REG_RX_ERRORED = 'h0028;
  localparam int REG_LATE = 'h002C;
  localparam int REG_DUPLICATE = 'h0030;
  localparam int REG_RMA_DROPPED = 'h0034;
  localparam int REG_CPRI_SLIPS = 'h0038;
  localparam int REG_COMMITTED = 'h003C;
  localparam int REG_DESC_ERRORS = 'h0040;
  localparam int REG_FLOW_BASE = 'h0100;
  localparam int REG_FLOW_STRIDE = 'h20;
  localparam int REG_CW_BASE = 'h1000;
  localparam int REG_MAP_BASE = 'h2000;

  localparam int FLOW_KEY = 0;
  localparam int FLOW_RING = 4;
  localparam int FLOW_LENGTH = 8;
  localparam int FLOW_START = 12;
  localparam int FLOW_STATE = 16;
  localparam int FLOW_MARGIN = 20;

  // FLOW_MARGIN: reset value, the measured flag, and the modulus of the arrival time (four radio frames)
  localparam bit [31:0] MARGIN_RESET = 32'h007F_FFFF;
  localparam int MARGIN_MEASURED = 31;
  localparam longint MARGIN_MODULUS = 4 * HF_PER_RF * HF_CYCLES;

  localparam bit [31:0] CONTROL_CORE_RESET = 32'h01;
  localparam bit [31:0] CONTROL_CPRI_RESET = 32'h02;
  localparam bit [31:0] CONTROL_ETH_RESET = 32'h04;
  localparam bit [31:0] CONTROL_MAP_VALID = 32'h10;
  localparam bit [31:0] CONTROL_CW_VALID = 32'h20;

  localparam int ALARM_SLIP = 0;
  localparam int ALARM_MAP_OVERRUN = 1;
  localparam int ALARM_SYNC_MOVED = 2;
  localparam int ALARM_INGRESS_OVERFLOW = 3;
  localparam int ALARM_DESCRIPTOR = 4;
  localparam bit [31:0] ALARMS_ALL = 32'h1F;

  // counters in register order from RX_FRAMES; DESC_ERRORS lies past the 32 bytes that one request reaches
  localparam int COUNT_RX_FRAMES = 0;
  localparam int COUNT_RX_DROPPED = 1;
  localparam int COUNT_RX_ERRORED = 2;
  localparam int COUNT_LATE = 3;
  localparam int COUNT_DUPLICATE = 4;
  localparam int COUNT_RMA_DROPPED = 5;
  localparam int COUNT_CPRI_SLIPS = 6;
  localparam int COUNT_COMMITTED = 7;
  localparam int COUNTERS = 8;

  // timing windows assumed between pins and core, in core cycles
  localparam int INGRESS_LATENCY_MIN = 2;
  localparam int INGRESS_LATENCY_MAX = 64;
  localparam int FRAMER_READ_LEAD = 64;
  localparam int RELEASE_LAG = 64;

  // the first read-ahead of a basic frame, in core cycles after its playout match
  localparam int READ_AHEAD_CYCLE = 20;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef byte unsigned byte_queue_t[$];

  // payload content, a hash of flow, packet, variant and byte index
  function automatic byte unsigned payload_byte(int flow, int packet, int variant, int index);
    bit [31:0] x;
    x = (32'h9E37_79B9 * (flow + 1)) ^ (32'h85EB_CA6B * (packet + 7)) ^ (32'hC2B2_AE35 * (variant + 3)) ^ index;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  function automatic bit payload_bit(int flow, int packet, int variant, int bit_index);
    byte unsigned b;
    b = payload_byte(flow, packet, variant, bit_index / 8);
    return b[bit_index % 8];
  endfunction

  // Ethernet addressing of one sender
  class fhb_ethernet;
    bit [47:0] dst = 48'h02_1B_2C_3D_4E_01;
    bit [47:0] src = 48'h02_AA_BB_CC_00_01;
    bit vlan;
    bit [15:0] tci;

    function int header_length();
      return vlan ? 18 : 14;
    endfunction

    function void put_header(ref byte unsigned b[$], input bit [15:0] ethertype);
      for (int i = 5; i >= 0; i--) b.push_back(dst[8*i +: 8]);
      for (int i = 5; i >= 0; i--) b.push_back(src[8*i +: 8]);
      if (vlan) begin
        b.push_back(TPID_VLAN[15:8]);
        b.push_back(TPID_VLAN[7:0]);
        b.push_back(tci[15:8]);
        b.push_back(tci[7:0]);
      end
      b.push_back(ethertype[15:8]);
      b.push_back(ethertype[7:0]);
    endfunction
  endclass

  // IQ frame, eCPRI type 0 or IEEE 1914.3
  class fhb_iq_frame;
    fhb_ethernet eth;
    bit roe;
    bit [15:0] key;
    bit [7:0] subtype;
    int flow;
    int packet;
    int variant;
    bit [31:0] sequence_number;
    int payload_bytes;
    int length_field;
    int sent_bytes = -1;
    int extra_bytes;
    bit [15:0] ethertype_override;
    bit [7:0] revision_byte = 8'h10;
    bit [7:0] message_type = 8'h00;

    function void build(ref byte unsigned b[$]);
      int h;
      int total;
      h = eth.header_length();
      eth.put_header(b, ethertype_override != 0 ? ethertype_override : (roe ? ETHERTYPE_ROE : ETHERTYPE_ECPRI));
      if (roe) begin
        b.push_back(subtype);
        b.push_back(key[7:0]);
        b.push_back(length_field[15:8]);
        b.push_back(length_field[7:0]);
        b.push_back(sequence_number[31:24]);
        b.push_back(sequence_number[23:16]);
        b.push_back(sequence_number[15:8]);
        b.push_back(sequence_number[7:0]);
      end else begin
        b.push_back(revision_byte);
        b.push_back(message_type);
        b.push_back(length_field[15:8]);
        b.push_back(length_field[7:0]);
        b.push_back(key[15:8]);
        b.push_back(key[7:0]);
        b.push_back(sequence_number[7:0]);
        b.push_back(8'h80);
      end
      for (int i = 0; i < payload_bytes + extra_bytes; i++)
        b.push_back(payload_byte(flow, packet, variant, i));
      total = h + 8 + payload_bytes + extra_bytes;
      if (sent_bytes >= 0 && sent_bytes < total)
        while (b.size() > sent_bytes) void'(b.pop_back());
    endfunction

    function int sequence_byte_index();
      return eth.header_length() + 7;
    endfunction
  endclass

  typedef class fhb_effect;
  typedef class fhb_timeline_entry;

  // RMA request and the response the chip owes it
  class fhb_rma_request;
    fhb_ethernet eth;
    byte unsigned id;
    bit write;
    bit [15:0] element;
    bit [47:0] address;
    int length;
    byte unsigned data[$];
    bit [7:0] revision_byte = 8'h10;
    bit [7:0] message_type = 8'h04;
    int padding;

    // filled by the bench
    bit may_drop;
    bit answered;
    bit dropped;
    bit paced = 1;
    longint t_last_beat;
    longint t_response;
    byte unsigned response[$];
    byte unsigned expected[$];
    byte unsigned expected_mask[$];
    bit expected_ok;
    fhb_effect effects[$];
    fhb_timeline_entry pending[$];
    int parsed_before;
    bit paced_on_start;

    function void build(ref byte unsigned b[$]);
      int size;
      size = 12 + (write ? data.size() : 0);
      eth.put_header(b, ETHERTYPE_ECPRI);
      b.push_back(revision_byte);
      b.push_back(message_type);
      b.push_back(size[15:8]);
      b.push_back(size[7:0]);
      b.push_back(id);
      b.push_back({3'b000, write, 4'h0});
      b.push_back(element[15:8]);
      b.push_back(element[7:0]);
      for (int i = 5; i >= 0; i--) b.push_back(address[8*i +: 8]);
      b.push_back(length[15:8]);
      b.push_back(length[7:0]);
      if (write)
        foreach (data[i]) b.push_back(data[i]);
      repeat (padding) b.push_back(8'h00);
    endfunction

    // response header; data and masks are appended by the register model
    function void response_header(ref byte unsigned b[$], input bit ok, input int data_bytes);
      int size;
      fhb_ethernet back;
      back = new;
      back.dst = eth.src;
      back.src = eth.dst;
      back.vlan = eth.vlan;
      back.tci = eth.tci;
      size = 12 + data_bytes;
      back.put_header(b, ETHERTYPE_ECPRI);
      b.push_back(8'h10);
      b.push_back(8'h04);
      b.push_back(size[15:8]);
      b.push_back(size[7:0]);
      b.push_back(id);
      b.push_back({3'b000, write, ok ? 4'h1 : 4'h2});
      b.push_back(element[15:8]);
      b.push_back(element[7:0]);
      for (int i = 5; i >= 0; i--) b.push_back(address[8*i +: 8]);
      b.push_back(length[15:8]);
      b.push_back(length[7:0]);
    endfunction
  endclass

  // beats of a frame: first byte in 15:8, an odd frame ends with a zero pad byte
  function automatic int beat_count(int bytes);
    return (bytes + 1) / 2;
  endfunction

  function automatic bit [15:0] beat_of(ref byte unsigned b[$], input int beat);
    bit [15:0] value;
    value[15:8] = b[2*beat];
    value[7:0] = (2*beat + 1 < b.size()) ? b[2*beat + 1] : 8'h00;
    return value;
  endfunction

  // effects of a successful write that the timing models need
  localparam int EFFECT_CW = 0;
  localparam int EFFECT_MAP = 1;
  localparam int EFFECT_CONTROL = 2;
  localparam int EFFECT_FLOW_KEY = 3;

  class fhb_effect;
    int kind;
    int index;
    bit [63:0] value;
  endclass

  // register file as software sees it through RMA
  class fhb_register_model;
    bit [31:0] control;
    bit [31:0] alarm_enable = ALARMS_ALL;
    bit [31:0] roe_subtype;
    bit [31:0] flow_key[FLOWS];
    bit [31:0] flow_ring[FLOWS];
    bit [31:0] flow_length[FLOWS];
    bit [31:0] flow_start[FLOWS];
    bit [15:0] cw[BF_PER_HF];
    bit cw_known[BF_PER_HF];
    bit [63:0] map[BF_PER_HF];
    bit map_known[BF_PER_HF];

    // after BIST every SRAM word is undefined again
    function void forget_memories();
      foreach (cw_known[i]) cw_known[i] = 0;
      foreach (map_known[i]) map_known[i] = 0;
    endfunction

    function void chip_reset();
      control = 0;
      alarm_enable = ALARMS_ALL;
      roe_subtype = 0;
      foreach (flow_key[f]) begin
        flow_key[f] = 0;
        flow_ring[f] = 0;
        flow_length[f] = 0;
        flow_start[f] = 0;
      end
    endfunction

    // kinds of word address
    localparam int KIND_NONE = 0;
    localparam int KIND_RO_FIXED = 1;
    localparam int KIND_RO_VOLATILE = 2;
    localparam int KIND_RW = 3;
    localparam int KIND_COUNTER = 4;
    localparam int KIND_ALARM = 5;
    localparam int KIND_CW = 6;
    localparam int KIND_MAP = 7;

    // kind of a word address, its defined bits and the bits that change by themselves
    function int decode(int address, output bit [31:0] defined, output bit [31:0] volatile_bits);
      int flow;
      int offset;
      defined = 0;
      volatile_bits = 0;
      if (address >= REG_MAP_BASE && address < REG_MAP_BASE + 8 * BF_PER_HF) begin
        defined = 32'hFFFF_FFFF;
        return KIND_MAP;
      end
      if (address >= REG_CW_BASE && address < REG_CW_BASE + 4 * BF_PER_HF) begin
        defined = 32'h0000_FFFF;
        return KIND_CW;
      end
      if (address >= REG_FLOW_BASE && address < REG_FLOW_BASE + REG_FLOW_STRIDE * FLOWS) begin
        flow = (address - REG_FLOW_BASE) / REG_FLOW_STRIDE;
        offset = (address - REG_FLOW_BASE) % REG_FLOW_STRIDE;
        case (offset)
          FLOW_KEY: begin defined = 32'h8001_FFFF; return KIND_RW; end
          FLOW_RING: begin defined = 32'h007F_0FFF; return KIND_RW; end
          FLOW_LENGTH: begin defined = 32'h0000_01FF; return KIND_RW; end
          FLOW_START: begin defined = 32'h00FF_FFFF; return KIND_RW; end
          FLOW_STATE: begin defined = 32'h8000_FFFF; volatile_bits = defined; return KIND_RO_VOLATILE; end
          FLOW_MARGIN: begin defined = 32'h807F_FFFF; volatile_bits = defined; return KIND_RO_VOLATILE; end
          default: return KIND_NONE;
        endcase
      end
      case (address)
        REG_ID: begin defined = 32'hFFFF_FFFF; return KIND_RO_FIXED; end
        REG_CONTROL: begin defined = 32'h0000_0037; volatile_bits = 32'h0000_0007; return KIND_RW; end
        REG_STATUS: begin defined = 32'h0000_0007; volatile_bits = defined; return KIND_RO_VOLATILE; end
        REG_ALARM: begin defined = ALARMS_ALL; volatile_bits = defined; return KIND_ALARM; end
        REG_ALARM_ENABLE: begin defined = ALARMS_ALL; return KIND_RW; end
        REG_ROE_SUBTYPE: begin defined = 32'h0000_00FF; return KIND_RW; end
        REG_TIME: begin defined = 32'h0FFF_FFFF; volatile_bits = defined; return KIND_RO_VOLATILE; end
        REG_RX_FRAMES, REG_RX_DROPPED, REG_RX_ERRORED, REG_LATE,
        REG_DUPLICATE, REG_RMA_DROPPED, REG_CPRI_SLIPS, REG_COMMITTED, REG_DESC_ERRORS: begin
          defined = 32'h0000_FFFF;
          volatile_bits = defined;
          return KIND_COUNTER;
        end
        default: return KIND_NONE;
      endcase
    endfunction

    function bit [31:0] stored(int address);
      int flow;
      int offset;
      if (address >= REG_CW_BASE && address < REG_CW_BASE + 4 * BF_PER_HF)
        return {16'h0, cw[(address - REG_CW_BASE) / 4]};
      if (address >= REG_MAP_BASE && address < REG_MAP_BASE + 8 * BF_PER_HF) begin
        if ((address - REG_MAP_BASE) % 8 == 0) return map[(address - REG_MAP_BASE) / 8][31:0];
        return map[(address - REG_MAP_BASE) / 8][63:32];
      end
      if (address >= REG_FLOW_BASE && address < REG_FLOW_BASE + REG_FLOW_STRIDE * FLOWS) begin
        flow = (address - REG_FLOW_BASE) / REG_FLOW_STRIDE;
        offset = (address - REG_FLOW_BASE) % REG_FLOW_STRIDE;
        case (offset)
          FLOW_KEY: return flow_key[flow];
          FLOW_RING: return flow_ring[flow];
          FLOW_LENGTH: return flow_length[flow];
          FLOW_START: return flow_start[flow];
          default: return 0;
        endcase
      end
      case (address)
        REG_ID: return CHIP_ID;
        REG_CONTROL: return control & 32'h30;
        REG_ALARM_ENABLE: return alarm_enable;
        REG_ROE_SUBTYPE: return roe_subtype;
        default: return 0;
      endcase
    endfunction

    function bit known(int address);
      if (address >= REG_CW_BASE && address < REG_CW_BASE + 4 * BF_PER_HF)
        return cw_known[(address - REG_CW_BASE) / 4];
      if (address >= REG_MAP_BASE && address < REG_MAP_BASE + 8 * BF_PER_HF)
        return map_known[(address - REG_MAP_BASE) / 8];
      return 1;
    endfunction

    static function bit map_fits(bit [63:0] entry);
      int sum;
      sum = 0;
      for (int f = 0; f < FLOWS; f++) begin
        if (entry[8*f +: 8] != 0 && entry[8*f +: 8] < MIN_WIDTH) return 0;
        sum += entry[8*f +: 8];
      end
      return sum <= IQ_BITS;
    endfunction

    // outcome of a request against the current state; a successful write is applied
    function void access(fhb_rma_request request, ref fhb_effect effects[$]);
      bit ok;
      int words;
      int address;
      bit [31:0] defined;
      bit [31:0] volatile_bits;
      bit [31:0] value;
      bit [63:0] entry;
      int kind;
      int flow;
      fhb_effect effect;

      ok = 1;
      words = request.length / 4;
      if (request.length < 4 || request.length > RMA_MAX_BYTES || request.length % 4 != 0) ok = 0;
      if (request.address[47:16] != 0 || request.address[1:0] != 0) ok = 0;
      if (request.write && request.data.size() != request.length) ok = 0;

      // every word must be mapped, writable and allowed now
      for (int w = 0; ok && w < words; w++) begin
        address = request.address[15:0] + 4 * w;
        kind = decode(address, defined, volatile_bits);
        if (kind == KIND_NONE) ok = 0;
        if (request.write && (kind == KIND_RO_FIXED || kind == KIND_RO_VOLATILE)) ok = 0;
        if (request.write && address >= REG_FLOW_BASE && address < REG_FLOW_BASE + REG_FLOW_STRIDE * FLOWS) begin
          flow = (address - REG_FLOW_BASE) / REG_FLOW_STRIDE;
          if ((address - REG_FLOW_BASE) % REG_FLOW_STRIDE != FLOW_KEY && flow_key[flow][31]) ok = 0;
          value = {request.data[4*w], request.data[4*w + 1], request.data[4*w + 2], request.data[4*w + 3]};
          if ((address - REG_FLOW_BASE) % REG_FLOW_STRIDE == FLOW_LENGTH && value[8:0] < MIN_FLOW_LENGTH) ok = 0;
          if ((address - REG_FLOW_BASE) % REG_FLOW_STRIDE == FLOW_RING &&
              (value[22:16] == 0 || value[22:16] > REORDER_SLOTS)) ok = 0;
        end
      end

      // a map write is exactly one whole entry of at most 240 bits
      if (ok && request.write) begin
        for (int w = 0; w < words; w++) begin
          address = request.address[15:0] + 4 * w;
          if (decode(address, defined, volatile_bits) == KIND_MAP) begin
            if (request.length != 8 || (request.address[15:0] - REG_MAP_BASE) % 8 != 0) ok = 0;
          end
        end
        if (ok && decode(request.address[15:0], defined, volatile_bits) == KIND_MAP) begin
          for (int i = 0; i < 8; i++) begin
            // the word at +0 holds flows 0 to 3, each word big-endian
            entry[8 * (3 - i % 4) + 32 * (i / 4) +: 8] = request.data[i];
          end
          if (!map_fits(entry)) ok = 0;
        end
      end

      request.expected = {};
      request.expected_mask = {};
      request.expected_ok = ok;
      request.response_header(request.expected, ok, (ok && !request.write) ? request.length : 0);
      foreach (request.expected[i]) request.expected_mask.push_back(8'hFF);

      if (!ok) return;

      if (!request.write) begin
        for (int w = 0; w < words; w++) begin
          address = request.address[15:0] + 4 * w;
          kind = decode(address, defined, volatile_bits);
          value = stored(address) & defined;
          defined = ~volatile_bits;
          if (!known(address)) defined = 0;
          for (int i = 3; i >= 0; i--) begin
            request.expected.push_back(value[8*i +: 8]);
            request.expected_mask.push_back(defined[8*i +: 8]);
          end
        end
        return;
      end

      // apply the write
      if (decode(request.address[15:0], defined, volatile_bits) == KIND_MAP) begin
        map[(request.address[15:0] - REG_MAP_BASE) / 8] = entry;
        map_known[(request.address[15:0] - REG_MAP_BASE) / 8] = 1;
        effect = new;
        effect.kind = EFFECT_MAP;
        effect.index = (request.address[15:0] - REG_MAP_BASE) / 8;
        effect.value = entry;
        effects.push_back(effect);
        return;
      end
      for (int w = 0; w < words; w++) begin
        address = request.address[15:0] + 4 * w;
        kind = decode(address, defined, volatile_bits);
        value = {request.data[4*w], request.data[4*w + 1], request.data[4*w + 2], request.data[4*w + 3]};
        if (kind == KIND_CW) begin
          cw[(address - REG_CW_BASE) / 4] = value[15:0];
          cw_known[(address - REG_CW_BASE) / 4] = 1;
          effect = new;
          effect.kind = EFFECT_CW;
          effect.index = (address - REG_CW_BASE) / 4;
          effect.value = value[15:0];
          effects.push_back(effect);
        end else if (address >= REG_FLOW_BASE && address < REG_FLOW_BASE + REG_FLOW_STRIDE * FLOWS) begin
          flow = (address - REG_FLOW_BASE) / REG_FLOW_STRIDE;
          case ((address - REG_FLOW_BASE) % REG_FLOW_STRIDE)
            FLOW_KEY: begin
              flow_key[flow] = value & defined;
              effect = new;
              effect.kind = EFFECT_FLOW_KEY;
              effect.index = flow;
              effect.value = flow_key[flow];
              effects.push_back(effect);
            end
            FLOW_RING: flow_ring[flow] = value & defined;
            FLOW_LENGTH: flow_length[flow] = value & defined;
            FLOW_START: flow_start[flow] = value & defined;
            default: ;
          endcase
        end else if (address == REG_CONTROL) begin
          control = value & defined;
          effect = new;
          effect.kind = EFFECT_CONTROL;
          effect.index = 0;
          effect.value = control;
          effects.push_back(effect);
        end else if (address == REG_ALARM_ENABLE) begin
          alarm_enable = value & defined;
        end else if (address == REG_ROE_SUBTYPE) begin
          roe_subtype = value & defined;
        end
      end
    endfunction
  endclass

  // when the framer matches basic frame q (q = 0 at BF 0 of HFN 0 after the anchoring sync)
  class fhb_timebase;
    bit anchored;
    longint anchor;
    int spread;

    function void set(longint match_of_zero, int uncertainty);
      anchored = 1;
      anchor = match_of_zero;
      spread = uncertainty;
    endfunction

    function longint match_lo(longint q);
      return anchor + BF_CYCLES * q;
    endfunction

    function longint match_hi(longint q);
      return anchor + BF_CYCLES * q + spread;
    endfunction

    // latest basic frame whose match has certainly happened by time t
    function longint q_at(longint t);
      longint d;
      d = t - anchor - spread;
      if (d < 0) return -1;
      return d / BF_CYCLES;
    endfunction

    // first basic frame whose match is certainly after time t
    function longint q_after(longint t);
      longint d;
      d = t - anchor;
      if (d < 0) return 0;
      return d / BF_CYCLES + 1;
    endfunction
  endclass

  // values written by RMA with the window in which each write took effect
  class fhb_timeline_entry;
    bit [63:0] value;
    longint t_lo;
    longint t_hi;
  endclass

  class fhb_timeline;
    fhb_timeline_entry entries[int][$];
    bit [63:0] initial_value[int];

    // 1: certain, 0: a write overlaps the read, -1: never written
    function int value_at(int index, longint read_lo, longint read_hi, output bit [63:0] value);
      int state;
      value = 0;
      state = -1;
      if (initial_value.exists(index)) begin
        value = initial_value[index];
        state = 1;
      end
      if (!entries.exists(index)) return state;
      foreach (entries[index][i]) begin
        // a withdrawn write stays in the list at NEVER, and must not hide the writes after it
        if (entries[index][i].t_lo == NEVER) continue;
        if (entries[index][i].t_hi < read_lo) begin
          value = entries[index][i].value;
          state = 1;
        end else if (entries[index][i].t_lo > read_hi) begin
          break;
        end else if (state != 1 || value != entries[index][i].value) begin
          state = 0;
        end
      end
      return state;
    endfunction

    function fhb_timeline_entry add(int index, bit [63:0] value, longint t_lo, longint t_hi);
      fhb_timeline_entry entry;
      entry = new;
      entry.value = value;
      entry.t_lo = t_lo;
      entry.t_hi = t_hi;
      entries[index].push_back(entry);
      return entry;
    endfunction

    // a chip reset or BIST puts every index back to its initial state
    function void forget(longint t);
      entries.delete();
    endfunction
  endclass

  // outcomes of a packet copy
  localparam int VERDICT_NONE = 0;
  localparam int VERDICT_ACCEPT = 1;
  localparam int VERDICT_LATE = 2;
  localparam int VERDICT_DUPLICATE = 3;
  localparam int VERDICT_AMBIGUOUS = 4;
  localparam int VERDICT_COMMIT = 5;
  localparam int VERDICT_EITHER = 6;

  localparam int OUTCOME_ZERO = 0;
  localparam int OUTCOME_PLAY = 1;
  localparam int OUTCOME_EITHER = 2;
  localparam int OUTCOME_UNKNOWN = 3;

  class fhb_arrival;
    int packet;
    int variant;
    bit error;
    bit truncated;
    bit cut;
    longint header_lo;
    longint header_hi;
    longint commit_lo;
    longint commit_hi;
    int header_verdict = VERDICT_NONE;
    int commit_verdict = VERDICT_NONE;
    int bits_seen;
    int data_mismatch;
    int zero_mismatch;
  endclass

  // what the read-ahead finds in the descriptor store
  localparam int DESC_GOOD = 0;
  localparam int DESC_FAILS_CHECK = 1;
  localparam int DESC_OTHER_START = 2;

  class fhb_packet;
    fhb_arrival arrivals[$];
    longint first_bf = -1;
    longint last_bf = -1;
    bit resolved;
    int outcome;
    fhb_arrival played;
    int descriptor = DESC_GOOD;
    int start_packet;
    int start_variant;
  endclass

  // one enabled period of a flow
  class fhb_session;
    int flow;
    int kind;
    int key;
    int s0;
    int length_words;
    int extents;
    int ring_base;
    longint q_start;
    longint stop_lo = NEVER;
    longint stop_hi = NEVER;
    fhb_packet packets[int];
    longint position[$];
    int width[$];

    function int sequence_of(int packet);
      return (s0 + packet) % 256;
    endfunction

    function longint packet_bits();
      return 32 * longint'(length_words);
    endfunction

    function fhb_packet packet_record(int n);
      if (!packets.exists(n)) packets[n] = new;
      return packets[n];
    endfunction
  endclass

  // expected playout: packet decisions, stream positions and the IQ field of every basic frame
  class fhb_playout_model;
    fhb_timebase timebase;
    fhb_timeline map_timeline;
    fhb_timeline control_timeline;
    fhb_timeline cw_timeline;
    fhb_session sessions[$];
    string problem;
    int problems;
    longint decided_until = -1;

    function new();
      timebase = new;
      map_timeline = new;
      control_timeline = new;
      cw_timeline = new;
      control_timeline.initial_value[0] = 0;
    endfunction

    function void report(string message);
      problems++;
      problem = message;
      $display("MODEL: %s", message);
    endfunction

    function void read_window(longint q, output longint lo, output longint hi);
      lo = timebase.match_lo(q) - FRAMER_READ_LEAD;
      hi = timebase.match_hi(q);
    endfunction

    // widths of every flow in basic frame q, and whether the map is marked valid
    function int frame_map(longint q, output bit [63:0] entry, output bit valid);
      longint lo;
      longint hi;
      bit [63:0] control;
      int state;
      read_window(q, lo, hi);
      state = control_timeline.value_at(0, lo, hi, control);
      valid = control[4];
      entry = 0;
      if (state != 1) return 0;
      if (!valid) return 1;
      return map_timeline.value_at(int'(q % BF_PER_HF), lo, hi, entry);
    endfunction

    // stream position of a session, known up to basic frame q
    function bit extend(fhb_session s, longint q);
      longint next_q;
      longint position;
      bit [63:0] entry;
      bit valid;
      int state;
      while (s.q_start + s.position.size() <= q) begin
        next_q = s.q_start + s.position.size();
        if (next_q >= s.stop_lo) return 0;
        position = 0;
        if (s.position.size() > 0) position = s.position[$] + s.width[$];
        state = frame_map(next_q, entry, valid);
        if (state != 1) begin
          report($sformatf("flow %0d plays in basic frame %0d, whose map is not settled", s.flow, next_q));
          return 0;
        end
        s.position.push_back(position);
        s.width.push_back(entry[8 * s.flow +: 8]);
      end
      return 1;
    endfunction

    // first basic frame whose container holds stream bit b, or -1 beyond q_limit
    function longint covering(fhb_session s, longint b, longint q_limit);
      int lo;
      int hi;
      int middle;
      longint last;
      last = s.q_start + s.position.size() - 1;
      while (s.position.size() == 0 || s.position[$] + s.width[$] <= b) begin
        if (last >= q_limit) return -1;
        if (!extend(s, last + 1)) return -1;
        last++;
      end
      lo = 0;
      hi = s.position.size() - 1;
      while (lo < hi) begin
        middle = (lo + hi) / 2;
        if (s.position[middle] + s.width[middle] > b) hi = middle;
        else lo = middle + 1;
      end
      return s.q_start + lo;
    endfunction

    function longint first_bf(fhb_session s, int n, longint q_limit);
      fhb_packet record;
      longint q;
      record = s.packet_record(n);
      if (record.first_bf >= 0) return record.first_bf;
      q = covering(s, s.packet_bits() * n, q_limit);
      record.first_bf = q;
      return q;
    endfunction

    function longint last_bf(fhb_session s, int n, longint q_limit);
      fhb_packet record;
      longint q;
      record = s.packet_record(n);
      if (record.last_bf >= 0) return record.last_bf;
      q = covering(s, s.packet_bits() * (n + 1) - 1, q_limit);
      record.last_bf = q;
      return q;
    endfunction

    // a write that reaches basic frames already laid out in the caches
    function void invalidate(longint t_lo, int index);
      longint q_from;
      q_from = timebase.q_at(t_lo + FRAMER_READ_LEAD);
      if (q_from < 0) q_from = 0;
      if (index >= 0) while (q_from % BF_PER_HF != index) q_from++;
      if (timebase.anchored && q_from <= decided_until)
        report($sformatf("a map or control write at %0d reaches basic frame %0d, already used in a packet decision", t_lo, q_from));
      foreach (sessions[i]) begin
        while (sessions[i].position.size() > 0 && sessions[i].q_start + sessions[i].position.size() > q_from) begin
          void'(sessions[i].position.pop_back());
          void'(sessions[i].width.pop_back());
        end
        foreach (sessions[i].packets[n]) begin
          if (!sessions[i].packets[n].resolved) begin
            sessions[i].packets[n].first_bf = -1;
            sessions[i].packets[n].last_bf = -1;
          end
        end
      end
    endfunction

    // a write takes effect between its last beat and its response; until the response it is open-ended
    function fhb_timeline_entry map_write(int index, bit [63:0] value, longint t_lo, longint t_hi);
      invalidate(t_lo, index);
      return map_timeline.add(index, value, t_lo, t_hi);
    endfunction

    function fhb_timeline_entry control_write(bit [31:0] value, longint t_lo, longint t_hi);
      invalidate(t_lo, -1);
      return control_timeline.add(0, value & (CONTROL_MAP_VALID | CONTROL_CW_VALID), t_lo, t_hi);
    endfunction

    function fhb_timeline_entry cw_write(int index, bit [15:0] value, longint t_lo, longint t_hi);
      return cw_timeline.add(index, value, t_lo, t_hi);
    endfunction

    // a write that failed or was dropped never takes effect
    function void withdraw(fhb_timeline_entry entry);
      entry.t_lo = NEVER;
      entry.t_hi = NEVER;
    endfunction

    // power-up and BIST leave both framer memories undefined
    function void forget_memories();
      map_timeline.forget(0);
      cw_timeline.forget(0);
    endfunction

    function void chip_reset();
      control_timeline.forget(0);
      sessions = {};
      decided_until = -1;
    endfunction

    function fhb_session open_session(int flow, int kind, int key, int s0, int length_words,
                                      int extents, int ring_base, longint q_start);
      fhb_session s;
      s = new;
      s.flow = flow;
      s.kind = kind;
      s.key = key;
      s.s0 = s0;
      s.length_words = length_words;
      s.extents = extents;
      s.ring_base = ring_base;
      s.q_start = q_start;
      sessions.push_back(s);
      return s;
    endfunction

    // the flow's enable bit was cleared between t_lo and t_hi
    function void stop_session(fhb_session s, longint t_lo, longint t_hi);
      s.stop_lo = timebase.q_at(t_lo) + 1;
      s.stop_hi = timebase.q_after(t_hi) + 1;
      if (s.stop_lo < s.q_start) s.stop_lo = s.q_start;
      if (s.stop_hi < s.stop_lo) s.stop_hi = s.stop_lo;
    endfunction

    function fhb_session session_at(int flow, longint q);
      fhb_session found;
      found = null;
      foreach (sessions[i])
        if (sessions[i].flow == flow && sessions[i].q_start <= q) found = sessions[i];
      return found;
    endfunction

    // payload identity of a session's packet, so that sessions never share data
    function int payload_packet(fhb_session s, int n);
      foreach (sessions[i]) if (sessions[i] == s) return 4096 * i + n;
      return n;
    endfunction

    function bit good_copy(fhb_arrival a);
      return !a.error && !a.truncated && !a.cut;
    endfunction

    function int header_outcome(fhb_session s, fhb_arrival a, int released, int read_ahead);
      fhb_packet record;
      int d;
      d = a.packet - released;
      if (d >= s.extents || d < 0) return VERDICT_LATE;
      if (a.packet < read_ahead) return VERDICT_LATE;
      record = s.packet_record(a.packet);
      foreach (record.arrivals[i]) begin
        if (record.arrivals[i] == a) break;
        if (record.arrivals[i].header_verdict == VERDICT_ACCEPT && good_copy(record.arrivals[i]))
          return VERDICT_DUPLICATE;
      end
      return VERDICT_ACCEPT;
    endfunction

    // the tracker's decision at the header, from the releases and read-aheads before it
    function int decide_header(fhb_session s, fhb_arrival a);
      longint q_limit;
      longint q;
      longint lo;
      longint hi;
      int released_min;
      int released_max;
      int read_min;
      int read_max;
      int v[4];

      q_limit = timebase.q_after(a.header_hi) + 1;
      if (q_limit > decided_until) decided_until = q_limit;

      released_min = 0;
      released_max = 0;
      for (int m = 0; ; m++) begin
        q = last_bf(s, m, q_limit);
        if (q < 0) break;
        lo = timebase.match_lo(q);
        hi = timebase.match_hi(q) + RELEASE_LAG;
        if (lo > a.header_hi) break;
        if (hi < a.header_lo) released_min++;
        released_max++;
      end

      read_min = 0;
      read_max = 0;
      for (int m = 0; ; m++) begin
        q = first_bf(s, m, q_limit);
        if (q < 0) break;
        lo = timebase.match_lo(q - 1);
        hi = timebase.match_hi(q - 1) + BF_CYCLES;
        if (lo > a.header_hi) break;
        if (hi < a.header_lo) read_min++;
        read_max++;
      end

      v[0] = header_outcome(s, a, released_min, read_min);
      v[1] = header_outcome(s, a, released_max, read_min);
      v[2] = header_outcome(s, a, released_min, read_max);
      v[3] = header_outcome(s, a, released_max, read_max);
      if (v[0] != v[1] || v[0] != v[2] || v[0] != v[3]) return VERDICT_AMBIGUOUS;
      return v[0];
    endfunction

    // record a copy of packet n as its last beat leaves the pins
    function fhb_arrival arrive(fhb_session s, int n, int variant, bit error, bit truncated, bit cut,
                                longint header_pin, longint last_pin);
      fhb_arrival a;
      fhb_packet record;
      a = new;
      a.packet = n;
      a.variant = variant;
      a.error = error;
      a.truncated = truncated;
      a.cut = cut;
      a.header_lo = header_pin + INGRESS_LATENCY_MIN;
      a.header_hi = header_pin + INGRESS_LATENCY_MAX;
      a.commit_lo = last_pin + INGRESS_LATENCY_MIN;
      a.commit_hi = last_pin + INGRESS_LATENCY_MAX;
      record = s.packet_record(n);
      record.arrivals.push_back(a);
      a.header_verdict = decide_header(s, a);
      return a;
    endfunction

    // at the last word: in time if committed before the read-ahead of its descriptor
    function int decide_commit(fhb_session s, fhb_arrival a);
      longint q;
      longint lo;
      longint hi;
      q = first_bf(s, a.packet, NEVER);
      if (q < 0) return VERDICT_NONE;
      lo = timebase.match_lo(q - 1);
      hi = timebase.match_hi(q - 1) + BF_CYCLES;
      if (a.commit_hi < lo) return VERDICT_COMMIT;
      if (a.commit_lo > hi) return VERDICT_LATE;
      return VERDICT_EITHER;
    endfunction

    function fhb_packet resolve(fhb_session s, int n);
      fhb_packet record;
      record = s.packet_record(n);
      if (record.resolved) return record;
      record.resolved = 1;
      record.outcome = OUTCOME_ZERO;
      record.played = null;
      foreach (record.arrivals[i]) begin
        if (record.arrivals[i].header_verdict == VERDICT_AMBIGUOUS) begin
          record.outcome = OUTCOME_UNKNOWN;
          break;
        end
        if (record.arrivals[i].header_verdict != VERDICT_ACCEPT || !good_copy(record.arrivals[i])) continue;
        record.arrivals[i].commit_verdict = decide_commit(s, record.arrivals[i]);
        record.played = record.arrivals[i];
        if (record.arrivals[i].commit_verdict == VERDICT_COMMIT)
          record.outcome = (record.descriptor == DESC_FAILS_CHECK) ? OUTCOME_ZERO : OUTCOME_PLAY;
        else if (record.arrivals[i].commit_verdict == VERDICT_EITHER) record.outcome = OUTCOME_EITHER;
        else record.played = null;
        break;
      end
      return record;
    endfunction

    // one container: value and care of w bits from stream position p
    function void container(fhb_session s, longint q, int w, ref bit [IQ_BITS-1:0] value,
                            ref bit [IQ_BITS-1:0] care, ref bit [IQ_BITS-1:0] observed,
                            input int offset, ref int mismatches, ref string message);
      longint p;
      int n;
      int b;
      bit expected;
      fhb_packet record;
      if (!extend(s, q)) begin
        for (int i = 0; i < w; i++) care[offset + i] = 0;
        return;
      end
      p = s.position[q - s.q_start];
      record = null;
      n = -1;
      for (int i = 0; i < w; i++) begin
        if (n != (p + i) / s.packet_bits()) begin
          n = (p + i) / s.packet_bits();
          record = resolve(s, n);
        end
        b = (p + i) % s.packet_bits();
        case (record.outcome)
          OUTCOME_PLAY: begin
            if (record.descriptor == DESC_OTHER_START)
              value[offset + i] = payload_bit(s.flow, payload_packet(s, record.start_packet), record.start_variant, b);
            else
              value[offset + i] = payload_bit(s.flow, payload_packet(s, n), record.played.variant, b);
            care[offset + i] = 1;
          end
          OUTCOME_ZERO: begin
            value[offset + i] = 0;
            care[offset + i] = 1;
          end
          OUTCOME_EITHER: begin
            expected = payload_bit(s.flow, payload_packet(s, n), record.played.variant, b);
            record.played.bits_seen++;
            if (observed[offset + i] != expected) record.played.data_mismatch++;
            if (observed[offset + i] != 0) record.played.zero_mismatch++;
            care[offset + i] = 0;
          end
          default: care[offset + i] = 0;
        endcase
      end
    endfunction

    // compare the IQ field of basic frame q; returns the number of wrong bits
    function int check_iq(longint q, bit [IQ_BITS-1:0] observed, output string message,
                          output bit [IQ_BITS-1:0] expected_value, output bit [IQ_BITS-1:0] expected_care);
      bit [63:0] entry;
      bit valid;
      int state;
      int offset;
      int w;
      int mismatches;
      int wrong;
      fhb_session s;
      bit [IQ_BITS-1:0] value;
      bit [IQ_BITS-1:0] care;

      message = "";
      mismatches = 0;
      value = 0;
      care = {IQ_BITS{1'b1}};
      state = frame_map(q, entry, valid);
      if (state != 1) care = 0;
      if (state == 1 && valid) begin
        offset = 0;
        for (int f = 0; f < FLOWS; f++) begin
          w = entry[8*f +: 8];
          if (offset + w > IQ_BITS) begin
            for (int i = offset; i < IQ_BITS; i++) care[i] = 0;
            offset = IQ_BITS;
            break;
          end
          s = session_at(f, q);
          if (s != null && q >= s.stop_hi) s = null;
          if (s != null && q >= s.stop_lo) begin
            for (int i = 0; i < w; i++) care[offset + i] = 0;
          end else if (s != null) begin
            container(s, q, w, value, care, observed, offset, mismatches, message);
          end
          offset += w;
        end
      end
      expected_value = value;
      expected_care = care;
      wrong = 0;
      for (int i = 0; i < IQ_BITS; i++)
        if (care[i] && observed[i] != value[i]) wrong++;
      if (wrong != 0 && message == "")
        message = $sformatf("%0d IQ bits differ", wrong);
      return wrong + mismatches;
    endfunction

    // control word of basic frame X; the byte that the framer makes itself is always checked
    function void control_word(longint read_lo, longint read_hi, int x, int hfn, int bfn,
                               output bit [15:0] value, output bit [15:0] care, output bit [1:0] k);
      bit [63:0] control;
      bit [63:0] word;
      int valid_state;
      int word_state;
      k = 2'b00;
      care = 16'hFFFF;
      value = 0;
      if (x == 0) begin
        value = 16'h50BC;
        k = 2'b01;
        return;
      end
      valid_state = control_timeline.value_at(0, read_lo, read_hi, control);
      word_state = cw_timeline.value_at(x, read_lo, read_hi, word);
      if (valid_state != 1) care = 16'h0000;
      else if (control[5]) begin
        if (word_state == 1) value = word[15:0];
        else care = 16'h0000;
      end
      case (x)
        64: begin value[7:0] = hfn[7:0]; care[7:0] = 8'hFF; end
        128: begin value[7:0] = bfn[7:0]; care[7:0] = 8'hFF; end
        192: begin value[7:0] = {4'h0, bfn[11:8]}; care[7:0] = 8'hFF; end
        default: ;
      endcase
    endfunction

    // counters that the packets so far must have moved; EITHER copies count as observed
    function void counts(output int late, output int duplicate, output int errored, output int dropped,
                         output int committed, output int desc_errors, output int undecided, output string message);
      fhb_packet record;
      fhb_arrival a;
      late = 0;
      duplicate = 0;
      errored = 0;
      dropped = 0;
      committed = 0;
      desc_errors = 0;
      undecided = 0;
      message = "";
      foreach (sessions[i]) begin
        foreach (sessions[i].packets[n]) begin
          record = resolve(sessions[i], n);
          foreach (record.arrivals[j]) begin
            a = record.arrivals[j];
            case (a.header_verdict)
              VERDICT_LATE: late++;
              VERDICT_DUPLICATE: duplicate++;
              VERDICT_AMBIGUOUS: begin
                undecided++;
                message = $sformatf("flow %0d packet %0d has an undecided header", sessions[i].flow, n);
              end
              VERDICT_ACCEPT: begin
                if (a.cut) ;
                else if (a.error) errored++;
                else if (a.truncated) dropped++;
                else begin
                  if (a.commit_verdict == VERDICT_NONE) a.commit_verdict = decide_commit(sessions[i], a);
                  case (a.commit_verdict)
                    VERDICT_COMMIT: begin
                      committed++;
                      if (record.descriptor == DESC_FAILS_CHECK) desc_errors++;
                    end
                    VERDICT_LATE: late++;
                    VERDICT_EITHER: begin
                      if (a.bits_seen == 0 || (a.data_mismatch != 0 && a.zero_mismatch != 0)) begin
                        undecided++;
                        message = $sformatf("flow %0d packet %0d played neither its data nor zeros", sessions[i].flow, n);
                      end else if (a.data_mismatch == 0) committed++;
                      else late++;
                    end
                    default: begin
                      undecided++;
                      message = $sformatf("flow %0d packet %0d never reached its playout", sessions[i].flow, n);
                    end
                  endcase
                end
              end
              default: ;
            endcase
          end
        end
      end
    endfunction

    // earliest pin time for the header of packet n: the packet K earlier has been released
    function longint window_open(fhb_session s, int n);
      longint q;
      if (n < s.extents) return 0;
      q = last_bf(s, n - s.extents, NEVER);
      if (q < 0) return NEVER;
      return timebase.match_hi(q) + RELEASE_LAG - INGRESS_LATENCY_MIN + 1;
    endfunction

    // latest pin time for the last beat of packet n that still commits before its read-ahead
    function longint window_close(fhb_session s, int n);
      longint q;
      q = first_bf(s, n, NEVER);
      if (q < 0) return NEVER;
      return timebase.match_lo(q - 1) - INGRESS_LATENCY_MAX - 1;
    endfunction

    // flows below f that read a descriptor ahead in basic frame q, because a packet of theirs starts in q + 1
    function int lower_reads(int f, longint q);
      fhb_session other;
      longint p;
      longint k;
      int w;
      int count;
      count = 0;
      for (int g = 0; g < f; g++) begin
        other = session_at(g, q + 1);
        if (other == null || q + 1 >= other.stop_lo || !extend(other, q + 1)) continue;
        p = other.position[q + 1 - other.q_start];
        w = other.width[q + 1 - other.q_start];
        k = (p + other.packet_bits() - 1) / other.packet_bits();
        if (w > 0 && k * other.packet_bits() < p + w) count++;
      end
      return count;
    endfunction

    // the core cycle of the read-ahead of packet n
    function longint read_time(fhb_session s, int n);
      longint q;
      q = read_ahead_bf(s, n);
      return timebase.match_lo(q) + READ_AHEAD_CYCLE + lower_reads(s.flow, q);
    endfunction

    // arrival margin of a copy that commits in time: from its commit window to its read
    function void margin_window(fhb_session s, fhb_arrival a, output longint lo, output longint hi);
      lo = read_time(s, a.packet) - a.commit_hi;
      hi = read_time(s, a.packet) - a.commit_lo;
    endfunction

    // the read-ahead basic frame of packet n
    function longint read_ahead_bf(fhb_session s, int n);
      longint q;
      q = first_bf(s, n, NEVER);
      if (q < 0) return -1;
      return q - 1;
    endfunction

    // packets of a session whose last bit has played by basic frame q
    function int released_by(fhb_session s, longint q);
      int count;
      longint e;
      count = 0;
      for (int m = 0; ; m++) begin
        e = last_bf(s, m, q);
        if (e < 0 || e > q) break;
        count++;
      end
      return count;
    endfunction
  endclass

endpackage

`timescale 1ns/1ps

interface fhb_bench_pins;
  logic [15:0] eth_rx_data;
  logic eth_rx_valid;
  logic eth_rx_last;
  logic eth_rx_error;
  logic eth_rx_clk;
  logic cpri_clk;
  logic [1:0] cpri_tx_k;
  logic [15:0] cpri_tx_data;
  logic [7:0] ret_data;
  logic ret_valid;
  logic ret_last;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic bist_start;
  logic core_clk;
  logic rst_n;
  logic frame_sync;
  logic [1:0] status;

  // clock control and the core cycle count
  longint cycle;
  real core_period = 8.138;
  real eth_period = 16.0;
  int cpri_skip;
  int cpri_extra;

  // stuck-at masks on the read data of descriptor SRAMs 0 and 1, applied only where the fault harness is built in
  bit desc_faults_built;
  logic [31:0] desc_stuck_one [2];
  logic [31:0] desc_stuck_zero [2];
endinterface

package fhb_tb_pkg;
  import fhb_model_pkg::*;

  // one frame for the Ethernet input
  class fhb_ingress_item;
    byte unsigned bytes[$];
    longint not_before;
    int gap_beats = 12;
    int error_beat = -1;
    int hold_beat = -1;
    bit hold_for_release;
    longint hold_until;
    int header_beat;
    real eth_period_ns;
    bit parsed = 1;
    bit format_drop;

    fhb_rma_request request;

    fhb_session session;
    int packet;
    int variant;
    bit error;
    bit truncated;
    bit cut;
    bit must_commit;
    fhb_arrival arrival;

    longint t_first;
    longint t_header;
    longint t_last;
    real ns_first;
    real ns_last;
    bit sent;
  endclass
endpackage

import fhb_model_pkg::*;
import fhb_tb_pkg::*;

class fhb_bench;
    virtual fhb_bench_pins pins;

    // a word written into the centred CPRI FIFO has 8 words ahead of it and then passes the output
    // register, each one cpri_clk cycle of two core cycles
    localparam int CPRI_CROSSING_TO_PIN_CYCLES = 18;

    localparam real ETH_PERIOD_NS = 16.0;

    string test_name = "workload";
    int errors;
    longint watchdog_cycles = 400000;
    int seed = 1;

    fhb_register_model registers = new;
    fhb_playout_model model = new;
    fhb_ethernet host = new;
    fhb_ethernet flow_eth[FLOWS];

    // reporting
    function void fail(string message);
      errors++;
      $display("ERROR at cycle %0d: %s", pins.cycle, message);
      if (errors >= 40) begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", pins.cycle, message);
    endfunction

    // counted from the start of each test, so that one run can hold several
    function void watchdog(longint cycles);
      watchdog_cycles = pins.cycle + cycles;
    endfunction

    task finish_test();
      sram_report();
      if (model.problems != 0) fail($sformatf("the reference model reported %0d problems", model.problems));
      note($sformatf("checked %0d basic frames, %0d IQ fields against the model, %0d zero IQ fields, %0d control words and %0d responses",
                     frames_checked, iq_frames_checked, zero_iq_checked, cw_frames_checked, responses));
      if (errors == 0) begin
        $display("test %s done at cycle %0d", test_name, pins.cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask


    // a long wait sleeps between edges and counts only its last few, because every edge that a
    // class process waits for costs Verilator far more than a delay
    task wait_cycles(longint n);
      longint start;
      if (n <= 16) begin
        repeat (n) @(posedge pins.core_clk);
        return;
      end
      @(posedge pins.core_clk);
      #(pins.core_period / 4.0);
      start = pins.cycle;
      while (pins.cycle - start < n - 9) #((n - 9 - (pins.cycle - start)) * pins.core_period);
      repeat (n - 1 - (pins.cycle - start)) @(posedge pins.core_clk);
    endtask

    task wait_until(longint t);
      while (pins.cycle < t) @(posedge pins.core_clk);
    endtask

    // Ethernet input
    fhb_ingress_item ingress_queue[$];
    fhb_ingress_item rma_queue[$];
    bit ingress_release;
    bit ingress_busy;
    int rma_outstanding;
    int parsed_frames;
    int format_drops;
    int errored_extra;
    fhb_rma_request outstanding[$];

    task drive_idle();
      pins.eth_rx_valid = 0;
      pins.eth_rx_last = 0;
      pins.eth_rx_error = 0;
      pins.eth_rx_data = 16'h0000;
    endtask

    function longint frame_cycles(fhb_ingress_item item);
      return longint'((beat_count(item.bytes.size()) + item.gap_beats + 4) * pins.eth_period / pins.core_period);
    endfunction

    task drive_item(fhb_ingress_item item);
      int beats;
      beats = beat_count(item.bytes.size());
      if (item.eth_period_ns != 0.0) pins.eth_period = item.eth_period_ns;
      for (int i = 0; i < beats; i++) begin
        if (i == item.hold_beat) begin
          while ((item.hold_for_release && !ingress_release) || pins.cycle < item.hold_until) begin
            @(negedge pins.eth_rx_clk);
            drive_idle();
          end
        end
        @(negedge pins.eth_rx_clk);
        pins.eth_rx_valid = 1;
        pins.eth_rx_data = beat_of(item.bytes, i);
        pins.eth_rx_last = (i == beats - 1);
        pins.eth_rx_error = (i == item.error_beat);
        if (i == 0) begin
          item.t_first = pins.cycle;
          item.ns_first = $realtime;
        end
        if (i == item.header_beat) item.t_header = pins.cycle;
        if (i == beats - 1) begin
          item.t_last = pins.cycle;
          item.ns_last = $realtime;
        end
      end
      repeat (item.gap_beats) begin
        @(negedge pins.eth_rx_clk);
        drive_idle();
      end
    endtask

    // an RMA request may go when its predecessor has been answered and no IQ frame is due
    bit ret_in_progress;

    function bit pacing_allows(fhb_rma_request request);
      if (request.paced_on_start) return rma_outstanding == 0 || (rma_outstanding == 1 && ret_in_progress);
      if (request.paced) return rma_outstanding == 0;
      return 1;
    endfunction

    function bit rma_may_go();
      if (rma_queue.size() == 0) return 0;
      if (!pacing_allows(rma_queue[0].request)) return 0;
      if (ingress_queue.size() == 0) return 1;
      return ingress_queue[0].not_before > pins.cycle + frame_cycles(rma_queue[0]);
    endfunction

    task before_send(fhb_ingress_item item);
      fhb_effect effects[$];
      if (item.request != null) begin
        registers.access(item.request, effects);
        item.request.effects = effects;
        item.request.parsed_before = parsed_frames;
        outstanding.push_back(item.request);
        rma_outstanding++;
      end
    endtask

    task after_send(fhb_ingress_item item);
      item.sent = 1;
      if (item.parsed) parsed_frames++;
      if (item.format_drop) format_drops++;
      if (item.request != null) begin
        item.request.t_last_beat = item.t_last;
        open_effects(item.request);
      end
      if (item.session != null) begin
        item.arrival = model.arrive(item.session, item.packet, item.variant, item.error, item.truncated, item.cut,
                                    item.t_header, item.t_last);
        if (item.arrival.header_verdict == VERDICT_AMBIGUOUS)
          fail($sformatf("flow %0d packet %0d arrived inside a decision window of the tracker",
                         item.session.flow, item.packet));
        if (item.must_commit && item.t_last > model.window_close(item.session, item.packet))
          fail($sformatf("flow %0d packet %0d could not be delivered before its read-ahead",
                         item.session.flow, item.packet));
      end
    endtask

    // set only while nothing is queued for a long stretch, so the driver sleeps instead of polling every beat
    bit parked;

    task ingress_driver();
      fhb_ingress_item item;
      drive_idle();
      forever begin
        if (parked) begin
          #(64 * pins.eth_period);
          continue;
        end
        item = null;
        if (ingress_queue.size() > 0 && ingress_queue[0].not_before <= pins.cycle &&
            (ingress_queue[0].request == null || pacing_allows(ingress_queue[0].request)))
          item = ingress_queue.pop_front();
        else if (rma_may_go())
          item = rma_queue.pop_front();
        if (item == null) begin
          ingress_busy = 0;
          @(negedge pins.eth_rx_clk);
          drive_idle();
          continue;
        end
        ingress_busy = 1;
        before_send(item);
        sram_expect_item(item);
        drive_item(item);
        after_send(item);
      end
    endtask

    task wait_ingress_idle();
      while (ingress_queue.size() != 0 || rma_queue.size() != 0 || ingress_busy) @(posedge pins.core_clk);
    endtask

    // return stream
    longint responses;

    function string bytes_text(ref byte unsigned b[$], input int from, input int count);
      string text;
      text = "";
      for (int i = from; i < from + count && i < b.size(); i++) text = {text, $sformatf("%02x", b[i])};
      return text;
    endfunction

    // effects are entered when the request leaves, open-ended, and closed or withdrawn at its response
    task open_effects(fhb_rma_request request);
      fhb_timeline_entry entry;
      request.pending = {};
      if (!request.expected_ok) return;
      foreach (request.effects[i]) begin
        entry = null;
        case (request.effects[i].kind)
          EFFECT_CW: entry = model.cw_write(request.effects[i].index, request.effects[i].value[15:0], request.t_last_beat, NEVER);
          EFFECT_MAP: entry = model.map_write(request.effects[i].index, request.effects[i].value, request.t_last_beat, NEVER);
          EFFECT_CONTROL: entry = model.control_write(request.effects[i].value[31:0], request.t_last_beat, NEVER);
          default: ;
        endcase
        if (entry != null) request.pending.push_back(entry);
      end
    endtask

    task close_effects(fhb_rma_request request, bit done);
      foreach (request.pending[i]) begin
        if (done) request.pending[i].t_hi = request.t_response;
        else model.withdraw(request.pending[i]);
      end
    endtask

    task take_response(ref byte unsigned frame[$], input longint t_first);
      int h;
      int index;
      int expected_size;
      fhb_rma_request request;

      responses++;
      if (frame.size() < MIN_FRAME_BYTES) fail($sformatf("response of %0d bytes, under 60", frame.size()));
      h = ({frame[12], frame[13]} == TPID_VLAN) ? 18 : 14;
      index = -1;
      foreach (outstanding[i]) begin
        if (outstanding[i].id == frame[h + 4]) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("response with RMA ID %0d matches no request: %s", frame[h + 4], bytes_text(frame, 0, 40)));
        return;
      end

      // older requests that got no answer were dropped
      for (int i = 0; i < index; i++) begin
        request = outstanding.pop_front();
        request.dropped = 1;
        rma_dropped++;
        close_effects(request, 0);
        rma_outstanding--;
        if (!request.may_drop) fail($sformatf("RMA request %0d to 0x%04x got no response", request.id, request.address[15:0]));
      end
      request = outstanding.pop_front();
      rma_outstanding--;
      request.answered = 1;
      request.t_response = t_first;
      request.response = frame;

      expected_size = request.expected.size();
      if (expected_size < MIN_FRAME_BYTES) expected_size = MIN_FRAME_BYTES;
      if (frame.size() != expected_size)
        fail($sformatf("response to request %0d (0x%04x) has %0d bytes, expected %0d",
                       request.id, request.address[15:0], frame.size(), expected_size));
      for (int i = 0; i < frame.size() && i < expected_size; i++) begin
        if (i < request.expected.size()) begin
          if (((frame[i] ^ request.expected[i]) & request.expected_mask[i]) != 0) begin
            fail($sformatf("response to request %0d (0x%04x): byte %0d is %02x, expected %02x; got %s",
                           request.id, request.address[15:0], i, frame[i], request.expected[i],
                           bytes_text(frame, 0, 48)));
            break;
          end
        end else if (frame[i] != 0) begin
          fail($sformatf("response to request %0d: pad byte %0d is %02x", request.id, i, frame[i]));
          break;
        end
      end
      close_effects(request, frame.size() > h + 5 && frame[h + 5][3:0] == 4'h1);
    endtask

    byte unsigned ret_frame[$];
    longint ret_first;

    task return_sample();
      if (!pins.rst_n) begin
        ret_frame = {};
        ret_in_progress = 0;
        return;
      end
      if (pins.ret_valid) begin
        if (ret_frame.size() == 0) ret_first = pins.cycle;
        ret_in_progress = 1;
        ret_frame.push_back(pins.ret_data);
        if (pins.ret_last) begin
          take_response(ret_frame, ret_first);
          ret_frame = {};
          ret_in_progress = 0;
        end
      end else begin
        if (ret_frame.size() != 0) begin
          fail($sformatf("ret_valid fell after %0d bytes of a response", ret_frame.size()));
          ret_frame = {};
          ret_in_progress = 0;
        end
        if (pins.ret_last) fail("ret_last without ret_valid");
      end
    endtask

    // RMA access
    byte unsigned rma_id_next = 8'h11;

    function fhb_rma_request new_request(bit write, int address, int length);
      fhb_rma_request request;
      request = new;
      request.eth = host;
      request.id = rma_id_next;
      rma_id_next++;
      request.write = write;
      request.element = 16'h0A00 + request.id;
      request.address = address;
      request.length = length;
      return request;
    endfunction

    function fhb_ingress_item rma_item(fhb_rma_request request);
      fhb_ingress_item item;
      item = new;
      item.request = request;
      request.build(item.bytes);
      item.header_beat = 0;
      return item;
    endfunction

    task rma_post(fhb_rma_request request);
      rma_queue.push_back(rma_item(request));
    endtask

    task rma_wait(fhb_rma_request request, longint timeout = 40000);
      longint limit;
      limit = pins.cycle + timeout;
      while (!request.answered && !request.dropped && pins.cycle < limit) @(posedge pins.core_clk);
      if (!request.answered && !request.dropped) begin
        foreach (outstanding[i]) begin
          if (outstanding[i] == request) begin
            outstanding.delete(i);
            rma_outstanding--;
            break;
          end
        end
        request.dropped = 1;
        rma_dropped++;
        close_effects(request, 0);
        if (!request.may_drop)
          fail($sformatf("RMA request %0d to 0x%04x got no response", request.id, request.address[15:0]));
      end
    endtask

    // one paced access; the register model decides the expected outcome and expect_ok confirms the intent
    task rma_access(fhb_rma_request request, bit expect_ok = 1);
      rma_post(request);
      rma_wait(request);
      if (request.answered && request.expected_ok != expect_ok)
        fail($sformatf("request to 0x%04x: the register model expects %s, the test %s",
                       request.address[15:0], request.expected_ok ? "success" : "failure",
                       expect_ok ? "success" : "failure"));
    endtask

    task rma_write(int address, byte unsigned data[$], bit expect_ok = 1);
      fhb_rma_request request;
      request = new_request(1, address, data.size());
      request.data = data;
      rma_access(request, expect_ok);
    endtask

    task rma_write32(int address, bit [31:0] value, bit expect_ok = 1);
      byte unsigned data[$];
      for (int i = 3; i >= 0; i--) data.push_back(value[8*i +: 8]);
      rma_write(address, data, expect_ok);
    endtask

    task rma_read(int address, int length, output byte unsigned data[$], input bit expect_ok = 1);
      fhb_rma_request request;
      int h;
      request = new_request(0, address, length);
      rma_access(request, expect_ok);
      data = {};
      if (!request.answered) return;
      h = request.eth.header_length();
      for (int i = h + 16; i < h + 16 + length && i < request.response.size(); i++) data.push_back(request.response[i]);
    endtask

    task rma_read32(int address, output bit [31:0] value);
      byte unsigned data[$];
      rma_read(address, 4, data);
      value = 0;
      if (data.size() == 4) value = {data[0], data[1], data[2], data[3]};
    endtask

    function void response_data(fhb_rma_request request, ref byte unsigned data[$]);
      int h;
      h = request.eth.header_length();
      data = {};
      for (int i = h + 16; i < h + 16 + request.length && i < request.response.size(); i++) data.push_back(request.response[i]);
    endfunction

    function bit [31:0] word_at(ref byte unsigned data[$], input int index);
      if (data.size() < 4 * index + 4) return 32'hDEAD_BEEF;
      return {data[4*index], data[4*index + 1], data[4*index + 2], data[4*index + 3]};
    endfunction

    // CPRI output
    localparam int BREAK_NONE = 0;
    localparam int BREAK_RESUME = 1;
    localparam int BREAK_REALIGN = 2;
    localparam int BREAK_FREE = 3;
    localparam int BREAK_LEARN = 4;
    localparam int BREAK_RESUME_K28 = 5;

    int cpri_break;
    bit cpri_locked;
    int cpri_index;
    int cpri_x;
    bit cpri_labelled;
    int cpri_hfn;
    int cpri_radio_frames;
    bit cpri_bfn_known;
    int cpri_bfn;
    int cpri_bfn_low;
    int cpri_expect_bfn = -1;
    bit cpri_check_iq;
    bit [15:0] cpri_words[WORDS_PER_BF];
    longint cpri_word0_time;

    bit [15:0] pending_words[$];
    int pending_x[$];
    longint pending_time[$];

    longint k28_count;
    longint k28_time;
    int k28_hfn;
    longint hyperframe_interval;
    longint hyperframes_timed;
    longint realign_count;
    longint realign_time;
    longint resume_count;
    longint resume_time;
    bit [15:0] resume_word;
    int idle_run;
    int idle_run_before;
    longint pin_latency = -1;
    longint frames_checked;
    longint iq_frames_checked;
    longint cw_frames_checked;
    longint last_checked_q = -1;
    longint zero_iq_checked;

    function void cpri_unlock();
      cpri_locked = 0;
      cpri_labelled = 0;
      pending_words = {};
      pending_x = {};
      pending_time = {};
    endfunction

    function longint q_of(int hfn, int x);
      return longint'(hfn) * BF_PER_HF + x;
    endfunction

    // the IQ field of a basic frame, IQ bit 0 in bit 0 of word 1
    function bit [IQ_BITS-1:0] iq_field(bit [15:0] words[WORDS_PER_BF]);
      bit [IQ_BITS-1:0] iq;
      for (int w = 1; w < WORDS_PER_BF; w++) iq[16*(w-1) +: 16] = words[w];
      return iq;
    endfunction

    function int first_difference(bit [IQ_BITS-1:0] a, bit [IQ_BITS-1:0] b, bit [IQ_BITS-1:0] care);
      for (int i = 0; i < IQ_BITS; i++) if (care[i] && a[i] != b[i]) return i;
      return -1;
    endfunction

    task check_frame(int x, int hfn, int bfn, bit [15:0] words[WORDS_PER_BF], longint t);
      longint q;
      longint lo;
      longint hi;
      bit [15:0] value;
      bit [15:0] care;
      bit [1:0] k;
      bit [IQ_BITS-1:0] observed;
      bit [IQ_BITS-1:0] expected;
      bit [IQ_BITS-1:0] expected_care;
      bit [63:0] control;
      string message;
      int wrong;
      int bit_index;

      frames_checked++;
      q = q_of(hfn, x) + longint'(cpri_radio_frames) * HF_PER_RF * BF_PER_HF;
      if (model.timebase.anchored) model.read_window(q, lo, hi);
      else begin
        lo = t - 240 - FRAMER_READ_LEAD;
        hi = t - 8;
      end

      // control word
      if (!cpri_bfn_known && (x == 128 || x == 192)) begin
        if (x == 128) cpri_bfn_low = words[0][7:0];
        else begin
          cpri_bfn = {words[0][3:0], cpri_bfn_low[7:0]};
          cpri_bfn_known = 1;
          if (words[0][7:4] != 0) fail($sformatf("BFN byte at Z.192 is %02x, its upper bits must be 0", words[0][7:0]));
        end
      end else begin
        model.control_word(lo, hi, x, hfn, bfn, value, care, k);
        cw_frames_checked++;
        if (((words[0] ^ value) & care) != 0)
          fail($sformatf("control word Z.%0d.0 of HFN %0d is %04x, expected %04x (mask %04x)",
                         x, hfn, words[0], value, care));
      end

      // IQ field
      observed = iq_field(words);
      if (cpri_check_iq && model.timebase.anchored) begin
        wrong = model.check_iq(q, observed, message, expected, expected_care);
        iq_frames_checked++;
        last_checked_q = q;
        if (wrong != 0) begin
          bit_index = first_difference(observed, expected, expected_care);
          fail($sformatf("basic frame %0d (HFN %0d, BF %0d): %s; first at IQ bit %0d; got %060x expected %060x",
                         q, hfn, x, message, bit_index, observed, expected));
        end
      end else if (model.control_timeline.value_at(0, lo, hi, control) == 1 && !control[4]) begin
        zero_iq_checked++;
        if (observed != 0) fail($sformatf("IQ field of BF %0d is not zero while MAP_VALID is clear", x));
      end
    endtask

    task process_frame();
      if (!cpri_labelled) begin
        for (int w = 0; w < WORDS_PER_BF; w++) pending_words.push_back(cpri_words[w]);
        pending_x.push_back(cpri_x);
        pending_time.push_back(cpri_word0_time);
        if (cpri_x == 64) begin
          bit [15:0] words[WORDS_PER_BF];
          cpri_hfn = cpri_words[0][7:0];
          cpri_labelled = 1;
          k28_hfn = cpri_hfn;
          if (cpri_hfn >= HF_PER_RF) fail($sformatf("HFN %0d at Z.64 is out of range", cpri_hfn));
          foreach (pending_x[i]) begin
            for (int w = 0; w < WORDS_PER_BF; w++) words[w] = pending_words[WORDS_PER_BF * i + w];
            check_frame(pending_x[i], cpri_hfn, cpri_bfn, words, pending_time[i]);
          end
          pending_words = {};
          pending_x = {};
          pending_time = {};
        end
        return;
      end
      check_frame(cpri_x, cpri_hfn, cpri_bfn, cpri_words, cpri_word0_time);
    endtask

    // labels of a frame that restarts after a break, counted on from the last K28.5 by time
    task relock_by_time(bit is_k);
      longint words;
      longint frames;
      longint elapsed;
      elapsed = pins.cycle - (k28_time - k28_shift);
      cpri_phase_shift = 0;
      if (elapsed % 2 != 0 || (elapsed / 2) % WORDS_PER_BF != 0) begin
        fail($sformatf("CPRI output restarted %0d core cycles after the last K28.5, off a basic-frame boundary", elapsed));
        cpri_unlock();
        cpri_break = BREAK_LEARN;
        return;
      end
      words = elapsed / 2;
      frames = words / WORDS_PER_BF;
      cpri_locked = 1;
      cpri_index = 0;
      cpri_x = frames % BF_PER_HF;
      cpri_radio_frames += (k28_hfn + frames / BF_PER_HF) / HF_PER_RF;
      cpri_hfn = (k28_hfn + frames / BF_PER_HF) % HF_PER_RF;
      cpri_labelled = 1;
      if (is_k != (cpri_x == 0))
        fail($sformatf("after the restart the K28.5 is %s but the time gives BF %0d", is_k ? "present" : "absent", cpri_x));
    endtask

    int cpri_phase_shift;
    int k28_shift;
    int hyperframe_untimed;

    task note_k28(bit continuous);
      if (continuous && hyperframe_untimed > 0) begin
        hyperframe_untimed--;
      end else if (continuous) begin
        hyperframe_interval = pins.cycle - k28_time;
        hyperframes_timed++;
        if (hyperframe_interval != HF_CYCLES)
          fail($sformatf("hyperframe took %0d core cycles, not %0d", hyperframe_interval, HF_CYCLES));
      end
      k28_time = pins.cycle;
      k28_shift = cpri_phase_shift;
      k28_count++;
    endtask

    task cpri_word(bit [15:0] data, bit [1:0] k);
      bit is_k;
      bit idle;
      bit fresh;
      is_k = (k == 2'b01) && (data == 16'h50BC);
      idle = (data == 0) && (k == 0);
      if (is_k && first_k28_time < 0) first_k28_time = pins.cycle;
      if (k[1]) fail($sformatf("K flag on byte 1 (data %04x)", data));
      if (k[0] && !is_k) fail($sformatf("K flag on byte 0 of word %04x, which is not K28.5 with 0x50", data));
      idle_run_before = idle_run;
      if (idle) idle_run++;
      else idle_run = 0;
      fresh = 0;

      case (cpri_break)
        BREAK_FREE: begin
          cpri_unlock();
          return;
        end
        BREAK_LEARN: begin
          if (!is_k) return;
          cpri_unlock();
          cpri_break = BREAK_NONE;
          cpri_locked = 1;
          cpri_index = 0;
          cpri_x = 0;
          cpri_bfn_known = 0;
          fresh = 1;
          note_k28(0);
        end
        BREAK_RESUME, BREAK_RESUME_K28: begin
          cpri_locked = 0;
          if (idle || idle_run_before < WORDS_PER_BF) return;
          if (cpri_break == BREAK_RESUME_K28 && !is_k) return;
          resume_count++;
          resume_time = pins.cycle;
          resume_word = data;
          cpri_break = BREAK_NONE;
          relock_by_time(is_k);
          if (!cpri_locked) return;
          fresh = 1;
          if (is_k) note_k28(0);
        end
        default: ;
      endcase

      if (!cpri_locked) begin
        if (!is_k) return;
        cpri_locked = 1;
        cpri_index = 0;
        cpri_x = 0;
        cpri_labelled = 0;
        note_k28(0);
      end else if (fresh) begin
      end else if (cpri_index == 0) begin
        if (is_k && cpri_x != 0) begin
          if (cpri_break == BREAK_REALIGN) begin
            cpri_break = BREAK_NONE;
            realign_count++;
            realign_time = pins.cycle;
            cpri_x = 0;
            cpri_hfn = 0;
            cpri_radio_frames = 0;
            cpri_labelled = 1;
            pending_words = {};
            pending_x = {};
            pending_time = {};
            if (cpri_expect_bfn >= 0) begin
              cpri_bfn = cpri_expect_bfn;
              cpri_bfn_known = 1;
            end else begin
              cpri_bfn_known = 0;
            end
            if (pin_latency >= 0) model.timebase.set(pins.cycle - pin_latency, 0);
            note_k28(0);
          end else begin
            fail($sformatf("K28.5 where BF %0d should start", cpri_x));
            cpri_x = 0;
            cpri_labelled = 0;
            note_k28(0);
          end
        end else if (is_k) begin
          if (cpri_labelled) begin
            cpri_hfn = (cpri_hfn + 1) % HF_PER_RF;
            if (cpri_hfn == 0) begin
              cpri_bfn = (cpri_bfn + 1) % 4096;
              cpri_radio_frames++;
            end
          end
          note_k28(1);
        end else if (cpri_x == 0) begin
          fail($sformatf("no K28.5 where BF 0 should start (word %04x)", data));
          cpri_unlock();
          return;
        end
      end else if (is_k && cpri_index != 0) begin
        fail($sformatf("K28.5 in word %0d of BF %0d", cpri_index, cpri_x));
        cpri_unlock();
        cpri_locked = 1;
        cpri_index = 0;
        cpri_x = 0;
        note_k28(0);
      end

      if (cpri_index == 0) begin
        cpri_word0_time = pins.cycle;
        if (cpri_x == 0) k28_hfn = cpri_labelled ? cpri_hfn : 0;
      end
      cpri_words[cpri_index] = data;
      cpri_index++;
      if (cpri_index == WORDS_PER_BF) begin
        process_frame();
        cpri_index = 0;
        cpri_x = (cpri_x + 1) % BF_PER_HF;
      end
    endtask

    task cpri_sample();
      if (!pins.rst_n) begin
        cpri_unlock();
        cpri_break = BREAK_NONE;
        idle_run = 0;
      end else if (pins.test_mode) begin
        cpri_unlock();
      end else begin
        cpri_word(pins.cpri_tx_data, pins.cpri_tx_k);
      end
    endtask

    // pins that must hold their value
    bit scan_out_reported;

    function void pin_sample();
      if (pins.rst_n && !pins.test_mode && pins.scan_out != 4'b0000 && !scan_out_reported) begin
        scan_out_reported = 1;
        fail($sformatf("scan_out is %b in functional mode", pins.scan_out));
      end
      if (pins.cycle >= watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d core cycles in test %s", pins.cycle, test_name);
        $finish;
      end
    endfunction

    // chip reset and bring-up
    int rx_frames_self;
    int mark_parsed;
    int mark_format;
    int mark_errored;
    int rma_dropped;
    int mark_rma_dropped;

    // the first K28.5 at the pin after the last release of rst_n
    longint release_cycle;
    longint first_k28_time = -1;

    task chip_reset(bit mbist_mode);
      pins.test_mode = mbist_mode;
      pins.scan_en = 0;
      pins.scan_in = 0;
      pins.bist_start = 0;
      pins.frame_sync = 0;
      pins.rst_n = 0;
      ingress_queue = {};
      rma_queue = {};
      outstanding = {};
      rma_outstanding = 0;
      pins.cpri_skip = 0;
      pins.cpri_extra = 0;
      cpri_phase_shift = 0;
      hyperframe_untimed = 0;
      wait_cycles(24);
      if (pins.cpri_tx_data != 0 || pins.cpri_tx_k != 0) fail("CPRI output is not idle in reset");
      if (pins.ret_valid) fail("ret_valid is high in reset");
      registers.chip_reset();
      model.chip_reset();
      model.timebase.anchored = 0;
      cpri_radio_frames = 0;
      pin_latency = -1;
      @(negedge pins.core_clk);
      pins.rst_n = 1;
      release_cycle = pins.cycle;
      first_k28_time = -1;
      wait_cycles(40);
    endtask

    // the Ethernet edge drops the first frame after its reset
    task send_filler();
      fhb_ingress_item item;
      item = new;
      host.put_header(item.bytes, 16'h88B5);
      for (int i = 0; i < 50; i++) item.bytes.push_back(i);
      item.parsed = 0;
      ingress_queue.push_back(item);
      wait_ingress_idle();
    endtask

    task clear_counters();
      byte unsigned zeros[$];
      for (int i = 0; i < 4 * COUNTERS; i++) zeros.push_back(0);
      rma_write32(REG_DESC_ERRORS, 0);
      rma_write(REG_RX_FRAMES, zeros);
      mark_parsed = parsed_frames;
      mark_format = format_drops;
      mark_errored = errored_extra;
      mark_rma_dropped = rma_dropped;
    endtask

    // whether RX_FRAMES read by a request already holds that request's own frame
    task calibrate_rx_frames();
      bit [31:0] value;
      clear_counters();
      rma_read32(REG_RX_FRAMES, value);
      if (value > 1) fail($sformatf("RX_FRAMES reads %0d right after it was cleared", value));
      rx_frames_self = value;
      clear_counters();
    endtask

    task bring_up(bit mbist_mode = 0);
      bit [31:0] value;
      chip_reset(mbist_mode);
      send_filler();
      rma_read32(REG_ID, value);
      calibrate_rx_frames();
    endtask

    // counters against the model and the frames the bench sent
    task check_counters(int slips = 0, bit check_drops = 1);
      byte unsigned data[$];
      fhb_rma_request request;
      int late;
      int duplicate;
      int errored;
      int dropped;
      int committed;
      int desc_errors;
      int undecided;
      int expected[COUNTERS];
      bit [31:0] value;
      string message;
      string names[COUNTERS];

      names = '{"RX_FRAMES", "RX_DROPPED", "RX_ERRORED", "LATE", "DUPLICATE", "RMA_DROPPED", "CPRI_SLIPS", "COMMITTED"};
      request = new_request(0, REG_RX_FRAMES, 4 * COUNTERS);
      rma_access(request);
      if (!request.answered) return;
      model.counts(late, duplicate, errored, dropped, committed, desc_errors, undecided, message);
      if (undecided != 0) fail($sformatf("%0d packet copies left undecided: %s", undecided, message));
      expected[COUNT_RX_FRAMES] = request.parsed_before - mark_parsed + rx_frames_self;
      expected[COUNT_RX_DROPPED] = format_drops - mark_format + dropped;
      expected[COUNT_RX_ERRORED] = errored + errored_extra - mark_errored;
      expected[COUNT_LATE] = late;
      expected[COUNT_DUPLICATE] = duplicate;
      expected[COUNT_RMA_DROPPED] = rma_dropped - mark_rma_dropped;
      expected[COUNT_CPRI_SLIPS] = slips;
      expected[COUNT_COMMITTED] = committed;
      response_data(request, data);
      for (int c = 0; c < COUNTERS; c++) begin
        value = word_at(data, c);
        if (!check_drops && (c == COUNT_RX_FRAMES || c == COUNT_RX_DROPPED || c == COUNT_RX_ERRORED)) continue;
        if (value != expected[c]) fail($sformatf("%s is %0d, expected %0d", names[c], value, expected[c]));
      end
      note($sformatf("counters: frames %0d dropped %0d errored %0d late %0d duplicate %0d rma_dropped %0d slips %0d committed %0d",
                     word_at(data, 0), word_at(data, 1), word_at(data, 2), word_at(data, 3),
                     word_at(data, 4), word_at(data, 5), word_at(data, 6), word_at(data, 7)));
      rma_read32(REG_DESC_ERRORS, value);
      if (value != desc_errors) fail($sformatf("DESC_ERRORS is %0d, expected %0d", value, desc_errors));
    endtask

    // frame_sync: one edge, and the pin time of the K28.5 that it starts
    task pulse_frame_sync(output longint edge_cycle);
      @(negedge pins.core_clk);
      pins.frame_sync = 1;
      edge_cycle = pins.cycle;
      repeat (4) @(negedge pins.core_clk);
      pins.frame_sync = 0;
    endtask

    task sync_probe(longint at, output longint delay);
      longint count_before;
      longint edge_cycle;
      wait_until(at);
      count_before = k28_count;
      cpri_break = BREAK_REALIGN;
      pulse_frame_sync(edge_cycle);
      while (!(k28_count > count_before && k28_time > edge_cycle) && pins.cycle < edge_cycle + 600) @(posedge pins.core_clk);
      if (k28_count == count_before) fail("no K28.5 followed a frame_sync edge");
      delay = k28_time - edge_cycle;
      if (cpri_break == BREAK_REALIGN) cpri_break = BREAK_NONE;
    endtask

    // The match of a realigned BF 0 lies 32 to 63 cycles after the edge, so over 32 edge phases the
    // shortest edge-to-pin delay is the pin latency plus 32.  A binary search finds that phase.
    task sync_sweep();
      longint edge_cycle;
      longint base;
      longint delay;
      longint first;
      int lo;
      int hi;
      int middle;
      int jump;

      cpri_break = BREAK_REALIGN;
      cpri_expect_bfn = -1;
      pulse_frame_sync(edge_cycle);
      wait_cycles(600);
      cpri_break = BREAK_NONE;

      base = ((pins.cycle + 64) / BF_CYCLES + 1) * BF_CYCLES;
      sync_probe(base, first);
      base += 10 * BF_CYCLES;
      lo = 1;
      hi = BF_CYCLES - 1;
      jump = BF_CYCLES;
      while (lo <= hi) begin
        middle = (lo + hi) / 2;
        sync_probe(base + middle, delay);
        base += 10 * BF_CYCLES;
        if (delay + middle - first == BF_CYCLES) begin
          jump = middle;
          hi = middle - 1;
        end else if (delay + middle - first == 0) begin
          lo = middle + 1;
        end else begin
          fail($sformatf("frame_sync at phase %0d gave a K28.5 %0d cycles later, against %0d at phase 0", middle, delay, first));
          lo = hi + 1;
        end
      end
      pin_latency = first - (jump - 1) - 32;
      model.timebase.set(realign_time - pin_latency, 0);
      note($sformatf("frame_sync phase found: pin latency %0d core cycles from the match to the K28.5", pin_latency));
      rma_write32(REG_ALARM, ALARMS_ALL);
    endtask

    // framer memories and control
    function bit [63:0] map_entry(int widths[FLOWS]);
      bit [63:0] entry;
      for (int f = 0; f < FLOWS; f++) entry[8*f +: 8] = widths[f];
      return entry;
    endfunction

    function void map_bytes(bit [63:0] entry, ref byte unsigned data[$]);
      data = {};
      for (int i = 0; i < 8; i++) data.push_back(entry[8 * (3 - i % 4) + 32 * (i / 4) +: 8]);
    endfunction

    task write_map_entry(int x, bit [63:0] entry, bit expect_ok = 1);
      byte unsigned data[$];
      map_bytes(entry, data);
      rma_write(REG_MAP_BASE + 8 * x, data, expect_ok);
    endtask

    task write_map(bit [63:0] entries[BF_PER_HF]);
      for (int x = 0; x < BF_PER_HF; x++) write_map_entry(x, entries[x]);
    endtask

    int cw_block = 8;

    task write_cws(bit [15:0] words[BF_PER_HF]);
      byte unsigned data[$];
      for (int block = 0; block < BF_PER_HF / cw_block; block++) begin
        data = {};
        for (int i = 0; i < cw_block; i++) begin
          data.push_back(0);
          data.push_back(0);
          data.push_back(words[cw_block * block + i][15:8]);
          data.push_back(words[cw_block * block + i][7:0]);
        end
        rma_write(REG_CW_BASE + 4 * cw_block * block, data);
      end
    endtask

    function bit [15:0] random_cw();
      bit [15:0] word;
      word = $urandom;
      if (word[7:0] == 0) word[7:0] = 8'h5A;
      if (word[15:8] == 0) word[15:8] = 8'hA5;
      return word;
    endfunction

    task write_random_cws();
      bit [15:0] words[BF_PER_HF];
      foreach (words[x]) words[x] = random_cw();
      write_cws(words);
    endtask

    task set_control(bit [31:0] value);
      rma_write32(REG_CONTROL, value);
    endtask

    // flows
    fhb_session flow_session[FLOWS];

    function int flow_address(int f, int offset);
      return REG_FLOW_BASE + REG_FLOW_STRIDE * f + offset;
    endfunction

    task open_flow(int f, bit roe, int key, int ring_base, int extents, int length_words, int s0,
                             longint q_start, output fhb_session s);
      byte unsigned data[$];
      bit [31:0] words[4];
      fhb_rma_request request;
      int hfn;
      int bf;
      hfn = (q_start / BF_PER_HF) % HF_PER_RF;
      bf = q_start % BF_PER_HF;
      words[0] = {15'h0, roe, key[15:0]};
      words[1] = {9'h0, extents[6:0], 4'h0, ring_base[11:0]};
      words[2] = {23'h0, length_words[8:0]};
      words[3] = {8'h0, hfn[7:0], bf[7:0], s0[7:0]};
      foreach (words[i]) for (int b = 3; b >= 0; b--) data.push_back(words[i][8*b +: 8]);
      rma_write(flow_address(f, FLOW_KEY), data);
      request = new_request(1, flow_address(f, FLOW_KEY), 4);
      words[0][31] = 1;
      for (int b = 3; b >= 0; b--) request.data.push_back(words[0][8*b +: 8]);
      rma_access(request);
      if (model.timebase.match_lo(q_start) - FRAMER_READ_LEAD - BF_CYCLES <= request.t_response)
        fail($sformatf("flow %0d was enabled too close to its start", f));
      s = model.open_session(f, roe, key, s0, length_words, extents, ring_base, q_start);
      flow_session[f] = s;
      note($sformatf("flow %0d enabled, first sequence %0d, plays from basic frame %0d", f, s0, q_start));
    endtask

    task close_flow(fhb_session s);
      fhb_rma_request request;
      bit [31:0] key;
      key = {15'h0, s.kind[0], s.key[15:0]};
      request = new_request(1, flow_address(s.flow, FLOW_KEY), 4);
      for (int b = 3; b >= 0; b--) request.data.push_back(key[8*b +: 8]);
      s.stop_lo = model.timebase.q_at(pins.cycle) + 1;
      s.stop_hi = NEVER;
      rma_access(request);
      model.stop_session(s, request.t_last_beat, request.t_response);
      note($sformatf("flow %0d disabled, stops between basic frames %0d and %0d", s.flow, s.stop_lo, s.stop_hi));
    endtask

    // IQ frames of a session
    function fhb_iq_frame iq_frame(fhb_session s, int n, int variant);
      fhb_iq_frame frame;
      frame = new;
      frame.eth = flow_eth[s.flow];
      frame.roe = s.kind;
      frame.key = s.key;
      frame.subtype = registers.roe_subtype[7:0];
      frame.flow = s.flow;
      frame.packet = model.payload_packet(s, n);
      frame.variant = variant;
      frame.sequence_number = s.s0 + n;
      frame.payload_bytes = 4 * s.length_words;
      frame.length_field = s.kind ? 4 * s.length_words : 4 * s.length_words + 4;
      return frame;
    endfunction

    function fhb_ingress_item frame_item(fhb_iq_frame frame, fhb_session s, int n);
      fhb_ingress_item item;
      item = new;
      frame.build(item.bytes);
      item.header_beat = frame.sequence_byte_index() / 2;
      item.session = s;
      item.packet = n;
      item.variant = frame.variant;
      return item;
    endfunction

    function fhb_ingress_item iq_item(fhb_session s, int n, int variant);
      return frame_item(iq_frame(s, n, variant), s, n);
    endfunction

    task wait_sent(fhb_ingress_item item);
      while (!item.sent) @(posedge pins.core_clk);
    endtask

    bit feeders_stop;

    // send packet n of a session as soon as its extent is free
    task send_when_open(fhb_session s, int n, int variant, output fhb_ingress_item item);
      longint open;
      item = null;
      open = model.window_open(s, n);
      while (pins.cycle < open && !feeders_stop) @(posedge pins.core_clk);
      if (feeders_stop) return;
      item = iq_item(s, n, variant);
      item.must_commit = 1;
      ingress_queue.push_back(item);
      wait_sent(item);
    endtask

    task feed(fhb_session s, int order[$], int variant = 1);
      fhb_ingress_item item;
      foreach (order[i]) begin
        send_when_open(s, order[i], variant, item);
        if (item == null) return;
      end
    endtask

    function void in_order(int first, int count, ref int order[$]);
      order = {};
      for (int n = first; n < first + count; n++) order.push_back(n);
    endfunction

    // wait until the output has shown the last bit of packet n
    task wait_played(fhb_session s, int n);
      longint q;
      q = model.last_bf(s, n, NEVER);
      while (last_checked_q < q + 2) @(posedge pins.core_clk);
    endtask

    task wait_q(longint q);
      wait_until(model.timebase.match_hi(q));
    endtask

    // common configuration of the framer memories for IQ traffic
    task configure_framer(int widths[FLOWS]);
      bit [63:0] entries[BF_PER_HF];
      foreach (entries[x]) entries[x] = map_entry(widths);
      write_map(entries);
      write_random_cws();
      rma_write32(REG_ROE_SUBTYPE, 32'h02);
      set_control(CONTROL_MAP_VALID | CONTROL_CW_VALID);
      cpri_check_iq = 1;
    endtask

    function int flow_key_of(int f, bit roe);
      return roe ? 16'h0020 + f : 16'h0100 + 16'h11 * f;
    endfunction

    // eight flows at line rate, each 600-byte payload lasting 160 basic frames; packets 1 and 2 of every
    // flow arrive swapped, and the fifth group arrives as a burst at one word per three core cycles
    task test_workload();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      int s0[FLOWS];
      int packet;
      longint q0;
      longint g0;
      fhb_ingress_item item;
      fhb_ingress_item items[$];
      int words;
      real span;
      real interval;
      bit [31:0] alarm;

      watchdog(200000);
      s0 = '{37, 200, 9, 254, 120, 77, 250, 3};
      bring_up();
      sync_sweep();
      foreach (widths[f]) widths[f] = 30;
      configure_framer(widths);

      q0 = model.timebase.q_after(pins.cycle + 6000);
      g0 = model.timebase.match_hi(q0);
      for (int f = 0; f < FLOWS; f++)
        open_flow(f, f >= 6, flow_key_of(f, f >= 6), 512 * f, 3, 150, s0[f], q0 + 240 + 20 * f, s[f]);
      if (pins.cycle > g0 - 200) fail("flow set-up overran the first packet group");

      for (int g = 0; g < 6; g++) begin
        packet = (g == 1) ? 2 : (g == 2) ? 1 : g;
        for (int f = 0; f < FLOWS; f++) begin
          item = iq_item(s[f], packet, 1);
          item.must_commit = 1;
          if (f == 0) item.not_before = g0 + g * 160 * BF_CYCLES;
          if (g == 4) begin
            item.eth_period_ns = 1.5 * pins.core_period;
            item.gap_beats = 0;
          end
          if (g == 5 && f == 0) item.eth_period_ns = ETH_PERIOD_NS;
          ingress_queue.push_back(item);
          items.push_back(item);
        end
      end
      foreach (items[i]) wait_sent(items[i]);

      words = 0;
      for (int i = 32; i < 40; i++) words += (beat_count(items[i].bytes.size()) + 1) / 2;
      span = items[39].ns_last - items[32].ns_first + 1.5 * pins.core_period;
      interval = span / pins.core_period / words;

      for (int f = 0; f < FLOWS; f++) wait_played(s[f], 5);
      rma_read32(REG_ALARM, alarm);
      if (alarm != 0) fail($sformatf("ALARM is %h after the workload", alarm));
      check_counters();
      if (hyperframes_timed == 0) fail("no two K28.5 one hyperframe apart were seen");

      $display("FIGURE ingress_word_interval_cycles %0.2f", interval);
      $display("FIGURE basic_frame_interval_cycles %0d", hyperframe_interval / BF_PER_HF);
      $display("FIGURE playout_latency_cycles %0d", pin_latency + 2 - CPRI_CROSSING_TO_PIN_CYCLES);
    endtask

    // two flows of 1,492-byte payloads (L = 373), one eCPRI with K = 3 and a swap, one IEEE 1914.3 with K = 2
    task test_jumbo();
      fhb_session s[2];
      int widths[FLOWS];
      longint q0;
      int order0[$];
      int order1[$];

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{120, 120, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 4000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 3, 373, 100, q0 + 80, s[0]);
      open_flow(1, 1, flow_key_of(1, 1), 1200, 2, 373, 254, q0 + 130, s[1]);
      order0 = '{0, 2, 1, 3, 4, 5};
      in_order(0, 6, order1);
      fork
        feed(s[0], order0);
        feed(s[1], order1);
      join
      wait_played(s[0], 5);
      wait_played(s[1], 5);
      check_counters();
    endtask

    task send_at(fhb_ingress_item item, longint t);
      wait_until(t);
      ingress_queue.push_back(item);
      wait_sent(item);
    endtask

    // frames that the parser must drop for their format or key
    function fhb_ingress_item dropped_item(int kind, fhb_session s);
      fhb_iq_frame frame;
      fhb_ingress_item item;
      frame = iq_frame(s, 0, 3);
      case (kind)
        0: frame.ethertype_override = 16'h0800;
        1: frame.message_type = 8'h02;
        2: frame.revision_byte = 8'h20;
        3: frame.revision_byte = 8'h11;
        4: frame.key = 16'h7777;
        5: frame.key = flow_key_of(5, 0);
        6: frame.length_field = frame.length_field + 4;
        7: frame.sent_bytes = frame.eth.header_length() + 6;
        default: ;
      endcase
      item = new;
      frame.build(item.bytes);
      item.format_drop = 1;
      return item;
    endfunction

    function fhb_ingress_item roe_dropped_item(int kind, fhb_session s);
      fhb_iq_frame frame;
      fhb_ingress_item item;
      frame = iq_frame(s, 0, 3);
      if (kind == 0) frame.subtype = frame.subtype + 1;
      else frame.length_field = frame.length_field - 4;
      item = new;
      frame.build(item.bytes);
      item.format_drop = 1;
      return item;
    endfunction

    // a packet of another length than FLOW_LENGTH, dropped and counted
    function fhb_ingress_item resized_item(fhb_session s, int n, int words);
      fhb_iq_frame frame;
      fhb_ingress_item item;
      frame = iq_frame(s, n, 4);
      frame.payload_bytes = 4 * words;
      frame.length_field = s.kind ? 4 * words : 4 * words + 4;
      item = new;
      frame.build(item.bytes);
      item.format_drop = 1;
      return item;
    endfunction

    // flow 0: packets of another length that are never replaced, and a late packet
    task loss_flow_0(fhb_session s);
      fhb_ingress_item item;
      for (int n = 0; n < 10; n++) begin
        if (n == 3) begin
          wait_until(model.window_open(s, n));
          send_at(resized_item(s, n, s.length_words - 2), 0);
          continue;
        end
        if (n == 8) begin
          wait_until(model.window_open(s, n));
          send_at(resized_item(s, n, s.length_words + 3), 0);
          continue;
        end
        if (n == 6) begin
          item = iq_item(s, n, 1);
          send_at(item, model.timebase.match_hi(model.read_ahead_bf(s, n) + 1) + 64);
          continue;
        end
        send_when_open(s, n, 1, item);
      end
    endtask

    // flow 1: errored, over-long, truncated and padded copies, each followed by a good copy
    task loss_flow_1(fhb_session s);
      fhb_ingress_item item;
      fhb_iq_frame frame;
      for (int n = 0; n < 10; n++) begin
        wait_until(model.window_open(s, n));
        case (n)
          2: begin
            item = iq_item(s, n, 5);
            item.error = 1;
            item.error_beat = beat_count(item.bytes.size()) - 1;
            send_at(item, 0);
          end
          4: begin
            frame = iq_frame(s, n, 5);
            frame.length_field += 4;
            frame.extra_bytes = 4;
            item = new;
            frame.build(item.bytes);
            item.format_drop = 1;
            send_at(item, 0);
          end
          5: begin
            frame = iq_frame(s, n, 5);
            frame.sent_bytes = frame.eth.header_length() + 8 + frame.payload_bytes - 12;
            item = frame_item(frame, s, n);
            item.truncated = 1;
            send_at(item, 0);
          end
          7: begin
            frame = iq_frame(s, n, 1);
            frame.extra_bytes = 6;
            item = frame_item(frame, s, n);
            item.must_commit = 1;
            send_at(item, 0);
            continue;
          end
          8: begin
            item = iq_item(s, n, 6);
            item.error = 1;
            item.error_beat = 20;
            send_at(item, 0);
          end
          default: ;
        endcase
        send_when_open(s, n, 1, item);
      end
    endtask

    // flow 2: a duplicate, a packet beyond the window and a swap
    task loss_flow_2(fhb_session s);
      fhb_ingress_item item;
      int order[$];
      order = '{0, 1, 2, 3, 4, 5, 6, 8, 7, 9};
      foreach (order[i]) begin
        send_when_open(s, order[i], 1, item);
        if (order[i] == 1) begin
          send_at(iq_item(s, 1, 9), 0);
          send_at(iq_item(s, 5, 8), 0);
        end
      end

      // a copy of a committed packet after its read-ahead is late, not a duplicate
      send_at(iq_item(s, 9, 10), model.timebase.match_hi(model.read_ahead_bf(s, 9) + 1) + 64);
    endtask

    // flow 3: commits before, inside and after the read-ahead basic frame
    task loss_flow_3(fhb_session s);
      fhb_ingress_item item;
      longint read_lo;
      longint read_hi;
      longint duration;
      for (int n = 0; n < 10; n++) begin
        item = iq_item(s, n, 1);
        duration = frame_cycles(item);
        read_lo = model.timebase.match_lo(model.read_ahead_bf(s, n));
        read_hi = model.timebase.match_hi(model.read_ahead_bf(s, n)) + BF_CYCLES;
        case (n)
          2: begin
            item.must_commit = 1;
            item.hold_beat = beat_count(item.bytes.size()) - 1;
            item.hold_until = read_lo - INGRESS_LATENCY_MAX - 8;
            send_at(item, read_lo - 400);
          end
          4: begin
            item.hold_beat = beat_count(item.bytes.size()) - 1;
            item.hold_until = read_lo + 4;
            send_at(item, read_lo - 400);
          end
          6: begin
            item.hold_beat = beat_count(item.bytes.size()) - 1;
            item.hold_until = read_hi + 100;
            send_at(item, read_lo - 300);
          end
          default: send_when_open(s, n, 1, item);
        endcase
      end
    endtask

    task test_loss();
      fhb_session s[FLOWS];
      fhb_session again;
      fhb_ingress_item item;
      int widths[FLOWS];
      longint q0;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{16, 16, 16, 16, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 5000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 16, 10, q0 + 40, s[0]);
      open_flow(1, 0, flow_key_of(1, 0), 64, 4, 16, 250, q0 + 48, s[1]);
      open_flow(2, 1, flow_key_of(2, 1), 128, 4, 16, 128, q0 + 56, s[2]);
      open_flow(3, 0, flow_key_of(3, 0), 192, 4, 16, 0, q0 + 64, s[3]);

      // frames that never reach the tracker
      for (int kind = 0; kind < 8; kind++) send_at(dropped_item(kind, s[0]), 0);
      send_at(roe_dropped_item(0, s[2]), 0);
      send_at(roe_dropped_item(1, s[2]), 0);

      fork
        loss_flow_0(s[0]);
        loss_flow_1(s[1]);
        loss_flow_2(s[2]);
        loss_flow_3(s[3]);
      join

      check_flow_state(s[2]);

      // set-up registers of an enabled flow cannot be written; a disabled one restarts from its first sequence
      rma_write32(flow_address(1, FLOW_RING), 32'h0004_0100, 0);
      close_flow(s[0]);
      rma_write32(flow_address(0, FLOW_RING), {9'h0, 7'd4, 4'h0, 12'd0});
      q0 = model.timebase.q_after(pins.cycle + 3000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 16, 10, q0, again);
      for (int n = 0; n < 3; n++) send_when_open(again, n, 2, item);
      wait_played(again, 2);
      for (int f = 1; f < 4; f++) wait_played(s[f], 9);
      check_counters();
    endtask

    // frames one beat short of FLOW_LENGTH: the header announces FLOW_LENGTH words and the frame ends two
    // bytes early. Each must be dropped and counted in RX_DROPPED, leave its extent free for a later copy and
    // play no IQ bit; the short copies carry other data than the good ones, so a played bit shows. Flow 0
    // (eCPRI, no VLAN tag) sends short copies of packets 3 and 7, each with the good copy next, and of
    // packet 5 with none, which then plays zeros. Flow 1 (IEEE 1914.3, VLAN tag) does the same with packets
    // 4 and 6, and sends a frame of one beat ahead of packet 5, dropped for its format. Then an RMA write
    // one beat short.
    function fhb_ingress_item short_item(fhb_session s, int n, int short_bytes);
      fhb_iq_frame frame;
      fhb_ingress_item item;
      frame = iq_frame(s, n, 7);
      frame.sent_bytes = frame.eth.header_length() + 8 + frame.payload_bytes - short_bytes;
      item = frame_item(frame, s, n);
      item.truncated = 1;
      return item;
    endfunction

    task short_flow(fhb_session s, int resent[$], int lost[$]);
      fhb_ingress_item item;
      for (int n = 0; n < 10; n++) begin
        if (n inside {resent} || n inside {lost}) begin
          wait_until(model.window_open(s, n));
          send_at(short_item(s, n, 2), 0);
          if (n inside {lost}) continue;
        end
        if (s.kind && n == 5) begin
          item = new;
          item.bytes = iq_item(s, n, 8).bytes[0:1];
          item.format_drop = 1;
          send_at(item, 0);
        end
        send_when_open(s, n, 1, item);
      end
    endtask

    task test_short();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      longint q0;
      fhb_rma_request request;
      fhb_ingress_item item;
      byte unsigned cw_before[$];
      byte unsigned cw_after[$];

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{16, 16, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 5000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 16, 10, q0 + 40, s[0]);
      open_flow(1, 1, flow_key_of(1, 1), 64, 4, 16, 200, q0 + 48, s[1]);

      fork
        short_flow(s[0], '{3, 7}, '{5});
        short_flow(s[1], '{4}, '{6});
      join

      // an RMA write of 32 bytes whose frame (62 bytes, no MAC padding) ends one beat short is dropped
      // without an answer, counted in RX_DROPPED, and writes nothing
      rma_read(REG_CW_BASE, 32, cw_before);
      request = new_request(1, REG_CW_BASE, 32);
      foreach (cw_before[i]) request.data.push_back(~cw_before[i]);
      item = new;
      request.build(item.bytes);
      void'(item.bytes.pop_back());
      void'(item.bytes.pop_back());
      item.format_drop = 1;
      send_at(item, 0);
      rma_read(REG_CW_BASE, 32, cw_after);
      if (cw_after != cw_before) fail("an RMA write one beat short changed the control words");

      for (int f = 0; f < 2; f++) wait_played(s[f], 9);
      check_counters();
    endtask

    // Flows 1 and 2 are disabled half way through packet 2, with packets 3 to 5 committed behind it, and
    // enabled again on the same rings from the sequence number of packet 3. The new packets must be
    // accepted and play from their first word, since the disable cleared the bitmap and the playout state.
    task test_reopen();
      fhb_session s[FLOWS];
      fhb_session again[FLOWS];
      int widths[FLOWS];
      int order[$];
      longint q0;
      longint first;
      longint last;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{0, 16, 16, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 3000);
      open_flow(1, 0, flow_key_of(1, 0), 64, 4, 16, 250, q0 + 8, s[1]);
      open_flow(2, 1, flow_key_of(2, 1), 128, 4, 16, 128, q0 + 16, s[2]);
      in_order(0, 6, order);
      fork
        feed(s[1], order);
        feed(s[2], order);
      join

      // the disable must fall inside packet 2, away from both its ends
      for (int f = 1; f < 3; f++) begin
        first = model.first_bf(s[f], 2, NEVER);
        last = model.last_bf(s[f], 2, NEVER);
        wait_q(first + 4);
        close_flow(s[f]);
        if (s[f].stop_lo <= first + 2 || s[f].stop_hi >= last - 2)
          fail($sformatf("flow %0d stopped between basic frames %0d and %0d, not inside packet 2 (%0d to %0d)",
                         f, s[f].stop_lo, s[f].stop_hi, first, last));
      end

      q0 = model.timebase.q_after(pins.cycle + 3000);
      open_flow(1, 0, flow_key_of(1, 0), 64, 4, 16, s[1].sequence_of(3), q0, again[1]);
      open_flow(2, 1, flow_key_of(2, 1), 128, 4, 16, s[2].sequence_of(3), q0 + 8, again[2]);
      in_order(0, 3, order);
      fork
        feed(again[1], order, 2);
        feed(again[2], order, 2);
      join
      for (int f = 1; f < 3; f++) wait_played(again[f], 2);
      check_counters();
    endtask

    // bursts run eth_rx_clk at 0.25 ns. A written word passes two core_clk synchronizer stages before
    // it can be read, so the first 32 beats of a burst are written before the write side sees any read,
    // and the FIFO level at every word is known.
    localparam real BURST_PERIOD_NS = 0.25;

    task burst(fhb_ingress_item items[$], bit [31:0] alarm_expected, string what);
      bit [31:0] alarm;
      wait_ingress_idle();
      wait_cycles(64);
      foreach (items[i]) begin
        items[i].eth_period_ns = BURST_PERIOD_NS;
        items[i].gap_beats = 0;
        ingress_queue.push_back(items[i]);
      end
      foreach (items[i]) wait_sent(items[i]);
      pins.eth_period = ETH_PERIOD_NS;

      // the FIFO is still full here, and a request sent now would overflow it in turn
      wait_cycles(64);
      rma_read32(REG_ALARM, alarm);
      if (alarm != alarm_expected) fail($sformatf("ALARM is %h after %s, expected %h", alarm, what, alarm_expected));
      if (alarm != 0) rma_write32(REG_ALARM, alarm);
    endtask

    // flow 0 (L = 11): its short frame is 42 beats, exactly the 16 words of the FIFO
    // flow 1 (L = 16, VLAN tag): its short frame is 44 beats, and the FIFO is full at its 16th word
    task test_short_overflow();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      longint q0;
      fhb_ingress_item item;
      fhb_ingress_item filler;
      fhb_ingress_item lost;
      fhb_ingress_item cut;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{16, 16, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 5000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 11, 10, q0 + 40, s[0]);
      open_flow(1, 1, flow_key_of(1, 1), 64, 4, 16, 200, q0 + 48, s[1]);

      for (int n = 0; n < 10; n++) begin
        // a short frame that fills the FIFO exactly, with no overflow
        if (n == 2) begin
          wait_until(model.window_open(s[0], n));
          burst('{short_item(s[0], n, 2)}, 0, "a short frame that fills the ingress FIFO");
        end

        // a short frame that arrives while the FIFO is full: it is discarded to its last beat, and the
        // word written with the error flag when there is room reaches the parser as a frame of its own
        if (n == 4) begin
          wait_until(model.window_open(s[0], n));
          filler = short_item(s[0], n, 2);
          lost = short_item(s[0], n + 1, 2);
          lost.session = null;
          burst('{filler, lost}, 1 << ALARM_INGRESS_OVERFLOW, "a short frame at a full ingress FIFO");
          errored_extra++;
        end
        send_when_open(s[0], n, 1, item);

        // a short frame cut by overflow after its header: it ends with the error flag; packet 6 has
        // no other copy and plays zeros
        if (n == 3 || n == 6) begin
          wait_until(model.window_open(s[1], n));
          cut = short_item(s[1], n, 2);
          cut.error = 1;
          burst('{cut}, 1 << ALARM_INGRESS_OVERFLOW, "a short frame cut by overflow");
          if (n == 6) continue;
        end
        send_when_open(s[1], n, 1, item);
      end

      for (int f = 0; f < 2; f++) wait_played(s[f], 9);
      expect_alarm_clear();
      check_counters();
    endtask

    task expect_alarm_clear();
      bit [31:0] alarm;
      rma_read32(REG_ALARM, alarm);
      if (alarm != 0) fail($sformatf("ALARM is %h at the end", alarm));
    endtask

    // Ethernet reset while a short frame is held after its header
    task eth_reset_cut(fhb_ingress_item cut, int hold_beat, longint release_after, fhb_ingress_item next,
                       longint next_after);
      fhb_rma_request request;
      bit [31:0] value;
      longint t_answer;

      wait_ingress_idle();
      request = new_request(1, REG_CONTROL, 4);
      value = CONTROL_MAP_VALID | CONTROL_CW_VALID | CONTROL_ETH_RESET;
      for (int b = 3; b >= 0; b--) request.data.push_back(value[8*b +: 8]);
      cut.cut = 1;
      cut.parsed = 0;
      cut.hold_beat = hold_beat;
      cut.hold_for_release = 1;
      ingress_release = 0;
      ingress_queue.push_back(rma_item(request));
      ingress_queue.push_back(cut);
      rma_wait(request);
      t_answer = pins.cycle;
      wait_until(t_answer + release_after);
      ingress_release = 1;
      wait_sent(cut);
      ingress_release = 0;
      send_at(next, t_answer + next_after);

      rma_read32(REG_CONTROL, value);
      if (value != (CONTROL_MAP_VALID | CONTROL_CW_VALID))
        fail($sformatf("CONTROL reads %h after the Ethernet reset", value));
    endtask

    // the reset asserts about 2 cycles after the answer to its write and is released about 66 cycles
    // later. The rest of a cut frame sent 300 cycles after the answer is discarded by the Ethernet edge,
    // and the frame behind it is parsed; sent 24 cycles after, it falls inside the reset, and the next
    // frame is the one discarded.
    task test_short_reset();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      longint q0;
      fhb_ingress_item item;
      fhb_ingress_item next;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{16, 16, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 5000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 16, 10, q0 + 40, s[0]);
      open_flow(1, 1, flow_key_of(1, 1), 64, 4, 16, 200, q0 + 48, s[1]);

      for (int n = 0; n < 10; n++) begin
        if (n == 3) begin
          wait_until(model.window_open(s[0], n));
          wait_until(model.window_open(s[1], n));
          eth_reset_cut(short_item(s[0], n, 2), 20, 300, short_item(s[1], n, 2), 0);
        end
        if (n == 6) begin
          wait_until(model.window_open(s[0], n));
          wait_until(model.window_open(s[1], n));
          next = short_item(s[0], n, 2);
          next.session = null;
          next.parsed = 0;
          eth_reset_cut(short_item(s[1], n, 2), 40, 24, next, 200);
        end
        send_when_open(s[0], n, 1, item);
        send_when_open(s[1], n, 1, item);
      end

      for (int f = 0; f < 2; f++) wait_played(s[f], 9);
      expect_alarm_clear();
      check_counters();
    endtask

    // a core reset asserts about 26 cycles after the last beat of its write and is released about 18
    // cycles later at the Ethernet edge, so a frame sent right behind the write is cut by it. The parser
    // goes down with the core, and after the release the Ethernet edge discards up to the cut frame's last
    // beat, so the frame counts nowhere and the read behind it is answered
    task core_reset_cut(fhb_ingress_item cut, int hold_beat, longint release_after, string what);
      fhb_rma_request request;
      fhb_rma_request read_after;
      fhb_ingress_item write;
      bit [31:0] value;
      longint limit;

      wait_ingress_idle();
      request = new_request(1, REG_CONTROL, 4);
      value = CONTROL_MAP_VALID | CONTROL_CW_VALID | CONTROL_CORE_RESET;
      for (int b = 3; b >= 0; b--) request.data.push_back(value[8*b +: 8]);
      write = rma_item(request);
      write.gap_beats = 0;
      cut.session = null;
      cut.parsed = 0;
      cut.cut = 1;
      cut.hold_beat = hold_beat;
      cut.hold_for_release = 1;
      read_after = new_request(0, REG_ID, 4);
      cpri_break = BREAK_FREE;
      cpri_check_iq = 0;
      ingress_release = hold_beat < 0;
      ingress_queue.push_back(write);
      ingress_queue.push_back(cut);
      while (request.t_last_beat == 0) @(posedge pins.core_clk);
      wait_until(request.t_last_beat + release_after);
      ingress_release = 1;
      wait_sent(cut);
      ingress_release = 0;
      ingress_queue.push_back(rma_item(read_after));
      rma_wait(request);
      model.timebase.anchored = 0;
      rma_wait(read_after);
      if (!read_after.answered) fail($sformatf("no answer to the read right behind %s", what));

      limit = pins.cycle + 4000;
      do begin
        rma_read32(REG_CONTROL, value);
      end while (value[0] && pins.cycle < limit);
      if (value[0]) fail($sformatf("CONTROL core_reset did not clear after %s", what));
    endtask

    // flows 0 and 1 play packets 0 to 4, then two core resets cut short frames: packet 5 of flow 0 sent
    // whole right behind the write, and packet 5 of flow 1 held at beat 12, inside its header, until 300
    // cycles after the write. The counters must not move for either. The flows then restart after a new
    // sync, as software must after a core reset.
    task test_short_core_reset();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      longint q0;
      fhb_ingress_item item;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{16, 16, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 5000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 16, 10, q0 + 40, s[0]);
      open_flow(1, 1, flow_key_of(1, 1), 64, 4, 16, 200, q0 + 48, s[1]);
      for (int n = 0; n < 5; n++) begin
        send_when_open(s[0], n, 1, item);
        send_when_open(s[1], n, 1, item);
      end
      for (int f = 0; f < 2; f++) wait_played(s[f], 4);
      check_counters();

      core_reset_cut(short_item(s[0], 5, 2), -1, 0, "a short frame cut by a core reset");
      check_counters();
      core_reset_cut(short_item(s[1], 5, 2), 12, 300, "a short frame held through a core reset");
      check_counters();

      for (int f = 0; f < 2; f++) close_flow(s[f]);
      model.sessions = {};
      model.decided_until = -1;
      clear_counters();
      cpri_break = BREAK_LEARN;
      wait_cycles(HF_CYCLES + 64);
      sync_sweep();
      cpri_check_iq = 1;
      q0 = model.timebase.q_after(pins.cycle + 4000);
      open_flow(0, 0, flow_key_of(0, 0), 0, 4, 16, 20, q0 + 40, s[0]);
      open_flow(1, 1, flow_key_of(1, 1), 64, 4, 16, 210, q0 + 48, s[1]);
      for (int n = 0; n < 4; n++) begin
        send_when_open(s[0], n, 1, item);
        send_when_open(s[1], n, 1, item);
      end
      for (int f = 0; f < 2; f++) wait_played(s[f], 3);
      expect_alarm_clear();
      check_counters();
    endtask

    // FLOW_STATE of a playing flow: the base among the packets released around the read, the read-ahead beside it
    task check_flow_state(fhb_session s);
      fhb_rma_request request;
      byte unsigned data[$];
      bit [31:0] value;
      int released_lo;
      int released_hi;
      int base;
      int ahead;
      bit found;
      request = new_request(0, flow_address(s.flow, FLOW_STATE), 4);
      rma_access(request);
      response_data(request, data);
      value = word_at(data, 0);
      released_lo = model.released_by(s, model.timebase.q_at(request.t_last_beat) - 1);
      released_hi = model.released_by(s, model.timebase.q_after(request.t_response) + 1);
      base = value[7:0];
      ahead = value[15:8];
      found = 0;
      for (int r = released_lo; r <= released_hi; r++) if ((s.s0 + r) % 256 == base) found = 1;
      if (!value[31]) fail($sformatf("FLOW_STATE of flow %0d does not show it playing", s.flow));
      if (!found)
        fail($sformatf("FLOW_STATE base sequence of flow %0d is %0d, expected %0d plus %0d to %0d",
                       s.flow, base, s.s0, released_lo, released_hi));
      if (((ahead - base + 256) % 256) > 1 && ((ahead - base + 256) % 256) != 255)
        fail($sformatf("FLOW_STATE read-ahead sequence %0d of flow %0d is not beside the base %0d", ahead, s.flow, base));
      note($sformatf("FLOW_STATE of flow %0d: base %0d, read-ahead %0d", s.flow, base, ahead));
    endtask

    // FLOW_MARGIN of a flow whose packets have all been read ahead: the least of their windows
    task check_least_margin(fhb_session s);
      fhb_packet record;
      longint lo;
      longint hi;
      longint least_lo;
      longint least_hi;
      bit [31:0] value;
      least_lo = MARGIN_MODULUS;
      least_hi = MARGIN_MODULUS;
      foreach (s.packets[n]) begin
        record = model.resolve(s, n);
        foreach (record.arrivals[i]) begin
          if (record.arrivals[i].commit_verdict != VERDICT_COMMIT || record.descriptor == DESC_FAILS_CHECK) continue;
          model.margin_window(s, record.arrivals[i], lo, hi);
          if (lo < least_lo) least_lo = lo;
          if (hi < least_hi) least_hi = hi;
        end
      end
      rma_read32(flow_address(s.flow, FLOW_MARGIN), value);
      if (least_lo == MARGIN_MODULUS && value != MARGIN_RESET)
        fail($sformatf("FLOW_MARGIN of flow %0d is %h with no packet measured", s.flow, value));
      else if (least_lo < MARGIN_MODULUS && (!value[MARGIN_MEASURED] || value[22:0] < least_lo || value[22:0] > least_hi))
        fail($sformatf("FLOW_MARGIN of flow %0d is %h, expected a least margin of %0d to %0d", s.flow, value, least_lo, least_hi));
      else
        note($sformatf("FLOW_MARGIN of flow %0d: least margin %0d, window %0d to %0d", s.flow, value[22:0], least_lo, least_hi));
    endtask

    int feeders_running;
    int feed_sent[FLOWS];

    task feeder(int f, fhb_session s, longint t_stop, int first);
      feed_until(s, t_stop, first, feed_sent[f]);
      feeders_running--;
    endtask

    task start_feeder(int f, fhb_session s, longint t_stop, int first = 0);
      feeders_running++;
      fork
        feeder(f, s, t_stop, first);
      join_none
    endtask

    task wait_feeders(fhb_session s[FLOWS]);
      while (feeders_running != 0) @(posedge pins.core_clk);
      for (int f = 0; f < FLOWS; f++) if (s[f] != null && feed_sent[f] > 0) wait_played(s[f], feed_sent[f] - 1);
      note($sformatf("packets per flow: %0d %0d %0d %0d %0d %0d %0d %0d", feed_sent[0], feed_sent[1], feed_sent[2],
                     feed_sent[3], feed_sent[4], feed_sent[5], feed_sent[6], feed_sent[7]));
    endtask

    // packets of a session as their extents free up, until the window opens after t_stop
    task feed_until(fhb_session s, longint t_stop, int first, output int sent);
      fhb_ingress_item item;
      sent = first;
      for (int n = first; model.window_open(s, n) < t_stop; n++) begin
        send_when_open(s, n, 1, item);
        if (item == null) return;
        sent++;
      end
    endtask

    function bit [63:0] random_entry(int max_sum);
      int widths[FLOWS];
      int sum;
      sum = 0;
      for (int f = 0; f < FLOWS; f++) begin
        widths[f] = $urandom_range(0, 2 * max_sum / FLOWS);
        if (sum + widths[f] > max_sum) widths[f] = max_sum - sum;
        if (widths[f] < MIN_WIDTH) widths[f] = 0;
        sum += widths[f];
      end
      return map_entry(widths);
    endfunction

    // Containers must cross each of the seven lane boundaries of the 256-bit frame and start at every
    // bit offset within a lane.
    function bit map_coverage(bit [63:0] entries[BF_PER_HF], output string missing);
      bit crossed[8];
      bit started[32];
      int p;
      int w;
      missing = "";
      foreach (entries[x]) begin
        p = 16;
        for (int f = 0; f < FLOWS; f++) begin
          w = entries[x][8*f +: 8];
          if (w > 0) begin
            started[p % 32] = 1;
            for (int k = 1; k < 8; k++) if (p < 32 * k && p + w > 32 * k) crossed[k] = 1;
          end
          p += w;
        end
      end
      for (int k = 1; k < 8; k++) if (!crossed[k]) missing = {missing, $sformatf(" boundary %0d", 32 * k)};
      for (int o = 0; o < 32; o++) if (!started[o]) missing = {missing, $sformatf(" offset %0d", o)};
      return missing == "";
    endfunction

    task wait_status(int index, bit value, longint timeout, string what);
      longint limit;
      limit = pins.cycle + timeout;
      while (pins.status[index] != value && pins.cycle < limit) @(posedge pins.core_clk);
      if (pins.status[index] != value) fail($sformatf("status[%0d] did not become %0d: %s", index, value, what));
    endtask

    longint bist_cycles;

    task run_bist();
      longint start;
      pins.test_mode = 1;
      wait_cycles(20);
      @(negedge pins.core_clk);
      pins.bist_start = 1;
      start = pins.cycle;
      wait_cycles(8);
      pins.bist_start = 0;
      wait_status(0, 1, 400000, "memory BIST did not finish");
      bist_cycles = pins.cycle - start;
      if (pins.status[1]) fail("memory BIST reports a failure");
      note($sformatf("memory BIST done after %0d core cycles", bist_cycles));
      if (bist_cycles < 5000 || bist_cycles > 5250)
        fail($sformatf("memory BIST took %0d core cycles, where March C- over 512 addresses takes about 5,100", bist_cycles));
      wait_cycles(64);
      if (!pins.status[0] || pins.status[1]) fail("BIST status did not hold");
      registers.forget_memories();
      model.forget_memories();
    endtask

    // container maps over every lane boundary, a live update, refused writes, and the chip after BIST
    task test_map();
      fhb_session s[FLOWS];
      bit [63:0] entries[BF_PER_HF];
      bit [63:0] entry;
      int widths[FLOWS];
      string missing;
      longint q0;
      longint t_stop;
      int x;
      byte unsigned data[$];
      bit [31:0] alarm;

      watchdog(300000);
      bring_up();
      sync_sweep();

      for (x = 0; x < 32; x++) begin
        widths = '{8 + x, 33, 31, 9, 17, 0, 24, 40};
        entries[x] = map_entry(widths);
      end
      entries[32] = map_entry('{240, 0, 0, 0, 0, 0, 0, 0});
      entries[33] = map_entry('{0, 0, 0, 0, 0, 0, 0, 240});
      entries[34] = map_entry('{8, 8, 8, 8, 8, 8, 8, 184});
      entries[35] = map_entry('{30, 30, 30, 30, 30, 30, 30, 30});
      entries[36] = map_entry('{32, 32, 32, 32, 32, 32, 32, 16});
      entries[37] = 0;
      for (x = 38; x < BF_PER_HF; x++) entries[x] = random_entry(150);
      if (!map_coverage(entries, missing)) fail($sformatf("the container maps miss%s", missing));
      write_map(entries);
      write_random_cws();
      rma_write32(REG_ROE_SUBTYPE, 32'h02);
      set_control(CONTROL_MAP_VALID | CONTROL_CW_VALID);
      cpri_check_iq = 1;

      q0 = model.timebase.q_after(pins.cycle + 6000);
      for (int f = 0; f < FLOWS; f++)
        open_flow(f, f == 5, flow_key_of(f, f == 5), 192 * f, 6, 32, 16 * f, q0 + 4 * f, s[f]);
      t_stop = model.timebase.match_lo(q0 + 2 * BF_PER_HF);

      for (int f = 0; f < FLOWS; f++) start_feeder(f, s[f], t_stop);

      // live updates, each well ahead of the framer
      wait_q(q0 + 100);
      for (int i = 0; i < 8; i++) begin
        x = (model.timebase.q_at(pins.cycle) + 90 + 7 * i) % BF_PER_HF;
        write_map_entry(x, random_entry(150));
      end

      // refused writes leave the entry as it was
      x = (model.timebase.q_at(pins.cycle) + 60) % BF_PER_HF;
      map_bytes(random_entry(100), data);
      data = data[0:3];
      rma_write(REG_MAP_BASE + 8 * x, data, 0);
      rma_write(REG_MAP_BASE + 8 * x + 4, data, 0);
      map_bytes(random_entry(100), data);
      rma_write(REG_MAP_BASE + 8 * x + 4, data, 0);
      data = {data, data};
      rma_write(REG_MAP_BASE + 8 * x, data, 0);
      write_map_entry(x, map_entry('{40, 40, 40, 40, 40, 40, 40, 1}), 0);
      write_map_entry(x, map_entry('{241, 0, 0, 0, 0, 0, 0, 0}), 0);
      write_map_entry(x, map_entry('{8, 7, 0, 0, 0, 0, 0, 0}), 0);
      write_map_entry(x, map_entry('{0, 0, 0, 0, 0, 0, 0, 1}), 0);
      rma_read(REG_MAP_BASE + 8 * x, 8, data);

      wait_feeders(s);
      check_counters();
      for (int f = 0; f < FLOWS; f++) check_least_margin(s[f]);

      // after BIST the map and control words are undefined, and the framer must keep its frame
      for (int f = 0; f < FLOWS; f++) close_flow(s[f]);
      wait_cycles(4 * BF_CYCLES);
      cpri_break = BREAK_FREE;
      run_bist();
      pins.test_mode = 0;
      model.timebase.anchored = 0;
      wait_cycles(64);
      cpri_break = BREAK_LEARN;
      wait_cycles(2 * HF_CYCLES);
      rma_read32(REG_ALARM, alarm);
      note($sformatf("ALARM after BIST with MAP_VALID still set: %h", alarm));
      set_control(0);
      rma_write32(REG_ALARM, ALARMS_ALL);
      wait_cycles(HF_CYCLES + 4 * BF_CYCLES);
      if (frames_checked == 0) fail("no basic frame was checked");
    endtask

    // A packet committed while MAP_VALID is clear waits for its read-ahead over a BIST. March C- leaves every
    // descriptor word at a solid background, which fails the check both as zeros (valid bit) and as ones
    // (reserved bits), so one error must count. The map is written at one entry only: whatever the others
    // hold, packet 0 is the only one committed.
    task test_stale_descriptor();
      fhb_session s;
      fhb_ingress_item item;
      bit [31:0] value;
      bit [15:0] start_time;
      fhb_rma_request request;

      watchdog(100000);
      bring_up();
      s = new;
      s.flow = 0;
      s.kind = 0;
      s.key = flow_key_of(0, 0);
      s.s0 = 60;
      s.length_words = 16;
      s.extents = 4;
      rma_read32(REG_TIME, value);
      start_time = {value[15:8], value[7:0]} + 40;
      rma_write32(flow_address(0, FLOW_RING), {9'h0, 7'd4, 4'h0, 12'd0});
      rma_write32(flow_address(0, FLOW_LENGTH), 32'd16);
      rma_write32(flow_address(0, FLOW_START), {8'h0, start_time, 8'd60});
      rma_write32(flow_address(0, FLOW_KEY), {1'b1, 15'h0, 16'(s.key)});
      item = iq_item(s, 0, 1);
      item.session = null;
      send_at(item, 0);
      wait_cycles(48 * BF_CYCLES);
      rma_read32(flow_address(0, FLOW_STATE), value);
      if (!value[31]) fail("flow 0 is not playing after its start time");
      rma_read32(REG_COMMITTED, value);
      if (value != 1) fail($sformatf("COMMITTED is %0d before BIST, expected 1", value));

      cpri_break = BREAK_FREE;
      run_bist();
      pins.test_mode = 0;
      wait_cycles(64);
      cpri_break = BREAK_LEARN;

      write_map_entry(100, map_entry('{16, 0, 0, 0, 0, 0, 0, 0}));
      request = new_request(1, REG_CONTROL, 4);
      for (int b = 3; b >= 0; b--) request.data.push_back(CONTROL_MAP_VALID[8*b +: 8]);
      rma_access(request);
      wait_until(request.t_response + HF_CYCLES + 4 * BF_CYCLES);

      // the error is counted once and alarmed, and gives no margin
      wait_status(1, 1, 64, "the descriptor alarm does not reach status[1]");
      rma_read32(REG_ALARM, value);
      if (!value[ALARM_DESCRIPTOR]) fail($sformatf("ALARM is %h after a descriptor that BIST rewrote, without the descriptor alarm", value));
      rma_read32(REG_DESC_ERRORS, value);
      if (value != 1) fail($sformatf("DESC_ERRORS is %0d after a descriptor that BIST rewrote, expected 1", value));
      rma_read32(flow_address(0, FLOW_MARGIN), value);
      if (value != MARGIN_RESET) fail($sformatf("FLOW_MARGIN is %h, but a descriptor that fails the check gives no margin", value));
      rma_read32(REG_COMMITTED, value);
      if (value != 1) fail($sformatf("COMMITTED is %0d after the read-ahead, expected 1", value));

      // writes elsewhere leave the count, and a write to DESC_ERRORS clears it
      rma_write32(REG_ALARM, ALARMS_ALL);
      rma_read32(REG_ALARM, value);
      if (value[ALARM_DESCRIPTOR]) fail("the descriptor alarm stays set after it was cleared");
      rma_read32(REG_DESC_ERRORS, value);
      if (value != 1) fail($sformatf("DESC_ERRORS is %0d after a write to ALARM, expected 1", value));
      rma_write32(REG_DESC_ERRORS, 32'h0);
      rma_read32(REG_DESC_ERRORS, value);
      if (value != 0) fail($sformatf("DESC_ERRORS is %0d after it was written, expected 0", value));
    endtask

    // requests that were never answered once the return stream has gone quiet
    task settle_outstanding();
      longint quiet;
      quiet = 0;
      while (quiet < 3000) begin
        @(posedge pins.core_clk);
        if (ret_in_progress || ingress_busy) quiet = 0;
        else quiet++;
      end
      while (outstanding.size() != 0) begin
        fhb_rma_request request;
        request = outstanding.pop_front();
        request.dropped = 1;
        rma_dropped++;
        close_effects(request, 0);
        rma_outstanding--;
        if (!request.may_drop) fail($sformatf("RMA request %0d to 0x%04x got no response", request.id, request.address[15:0]));
      end
    endtask

    // 32-byte RMA reads as fast as the link allows while four flows play
    task test_rma_flood();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      longint q0;
      longint t_stop;
      int posted;
      int answered;
      fhb_rma_request request;
      fhb_rma_request flood[$];
      bit [31:0] alarm;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{30, 30, 30, 30, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 4000);
      for (int f = 0; f < 4; f++)
        open_flow(f, f == 3, flow_key_of(f, f == 3), 512 * f, 3, 150, 60 * f + 7, q0 + 40 + 40 * f, s[f]);
      t_stop = model.timebase.match_lo(q0 + 3 * 160);
      for (int f = 0; f < 4; f++) start_feeder(f, s[f], t_stop);

      posted = 0;
      while (pins.cycle < t_stop) begin
        if (rma_queue.size() < 2) begin
          request = new_request(0, REG_CW_BASE + 32 * (posted % 8), 32);
          request.paced = 0;
          request.may_drop = 1;
          rma_post(request);
          flood.push_back(request);
          posted++;
        end
        @(posedge pins.core_clk);
      end
      wait_feeders(s);
      settle_outstanding();
      answered = 0;
      foreach (flood[i]) if (flood[i].answered) answered++;
      note($sformatf("RMA flood: %0d reads posted, %0d answered, %0d dropped", posted, answered, posted - answered));
      if (answered == 0 || answered == posted) fail("the RMA flood neither filled the return FIFO nor got answers");

      rma_read32(REG_ALARM, alarm);
      if (alarm[ALARM_INGRESS_OVERFLOW]) fail("the ingress FIFO overflowed during the RMA flood");
      check_counters();
    endtask

    // CPRI slips: a stall within the margin, then a stall and a speed-up beyond it
    task cpri_slip(int skip, int extra, int slips);
      longint limit;
      longint count;
      longint q;
      longint latency;
      bit [31:0] value;
      count = resume_count;
      cpri_break = BREAK_RESUME_K28;
      cpri_phase_shift += 2 * skip - extra;
      pins.cpri_skip = 2 * skip;
      pins.cpri_extra = extra;
      limit = pins.cycle + 3 * HF_CYCLES;
      while (resume_count == count && pins.cycle < limit) @(posedge pins.core_clk);
      if (resume_count == count) begin
        fail("the CPRI output did not restart after a slip");
        return;
      end
      if (resume_word != 16'h50BC) fail($sformatf("after the slip the output restarted with %04x, not with K28.5", resume_word));
      q = q_of(k28_hfn, 0);
      latency = resume_time - model.timebase.match_lo(q);
      if (latency != pin_latency)
        fail($sformatf("after re-centring the pin latency is %0d core cycles, %0d before", latency, pin_latency));
      rma_read32(REG_ALARM, value);
      if (!value[ALARM_SLIP]) fail("the slip alarm is not set");
      wait_status(1, 1, 64, "the slip alarm does not reach status[1]");
      rma_read32(REG_STATUS, value);
      if (!value[1]) fail("STATUS does not show the CPRI FIFO running after re-centring");
      rma_write32(REG_ALARM, 32'h1 << ALARM_SLIP);
      wait_status(1, 0, 64, "status[1] stays set after the slip alarm was cleared");
    endtask

    task test_slip();
      bit [31:0] value;
      fhb_rma_request request;
      longint count;
      longint limit;
      watchdog(200000);
      bring_up();
      sync_sweep();
      write_random_cws();
      set_control(CONTROL_CW_VALID);
      wait_cycles(HF_CYCLES);

      // two words of stall stay inside the margin of four
      hyperframe_untimed = 1;
      cpri_phase_shift += 4;
      pins.cpri_skip = 4;
      wait_cycles(2 * HF_CYCLES);
      rma_read32(REG_ALARM, value);
      if (value[ALARM_SLIP]) fail("a stall of two words set the slip alarm");
      if (pins.status[1]) fail("status[1] is set after a stall inside the margin");

      cpri_slip(6, 0, 1);
      wait_cycles(HF_CYCLES);
      cpri_slip(0, 12, 2);
      wait_cycles(HF_CYCLES);
      check_counters(2);

      // cpri_clk stops while the CPRI reset is held, so the bit and STATUS show the reset until the clock runs
      request = new_request(1, REG_CONTROL, 4);
      value = CONTROL_CW_VALID | CONTROL_CPRI_RESET;
      for (int b = 3; b >= 0; b--) request.data.push_back(value[8*b +: 8]);
      cpri_break = BREAK_RESUME;
      count = resume_count;
      rma_post(request);
      while (request.t_last_beat == 0) @(posedge pins.core_clk);
      wait_until(request.t_last_beat + 32);
      pins.cpri_skip = 3000;
      rma_wait(request);
      rma_read32(REG_CONTROL, value);
      if (!value[1]) fail($sformatf("CONTROL is %h while the CPRI domain cannot be released", value));
      rma_read32(REG_STATUS, value);
      if (!value[2] || value[1]) fail($sformatf("STATUS is %h while the CPRI reset is held", value));
      while (pins.cpri_skip > 0) @(posedge pins.core_clk);
      limit = pins.cycle + 4000;
      do begin
        rma_read32(REG_CONTROL, value);
      end while (value[1] && pins.cycle < limit);
      if (value[1]) fail("CONTROL cpri_reset did not clear once cpri_clk ran");
      limit = pins.cycle + 2 * HF_CYCLES;
      while (resume_count == count && pins.cycle < limit) @(posedge pins.core_clk);
      if (resume_count == count) fail("the CPRI output did not restart after the CPRI reset");
      wait_cycles(HF_CYCLES);
      rma_read32(REG_ALARM, value);
      if (value[ALARM_SLIP]) fail("the CPRI reset with a stopped clock raised the slip alarm");
    endtask

    // sequence numbers across two 8-bit wraps, one flow with the whole window and shuffled blocks,
    // one IEEE 1914.3 flow whose five extents do not divide 256
    task wrap_feed(fhb_session s, int first, int count, bit shuffle);
      int order[$];
      int block[8];
      int j;
      int t;
      for (int n = first; n < count; n += 8) begin
        for (int i = 0; i < 8; i++) block[i] = n + i;
        if (shuffle) begin
          for (int i = 7; i > 0; i--) begin
            j = $urandom_range(0, i);
            t = block[i];
            block[i] = block[j];
            block[j] = t;
          end
        end else begin
          t = block[2];
          block[2] = block[3];
          block[3] = t;
        end
        for (int i = 0; i < 8; i++) if (block[i] < count) order.push_back(block[i]);
      end
      feed(s, order);
    endtask

    // Flow 0 gets its whole first window of 32 in reverse order before it starts, then the packet one
    // past that window, which is late, and then shuffled blocks.  Flow 1 starts 78 basic frames before
    // flow 0, so a window of flow 1 that moved on flow 0's releases would drop its packets as late.
    task test_wrap();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      int order[$];
      longint q0;
      bit [31:0] value;

      watchdog(300000);
      bring_up();
      sync_sweep();
      widths = '{16, 16, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 3000);
      open_flow(1, 1, flow_key_of(1, 1), 256, 5, 8, 255, q0 + 42, s[1]);
      open_flow(0, 0, flow_key_of(0, 0), 0, REORDER_SLOTS, 8, 250, q0 + 120, s[0]);
      for (int n = REORDER_SLOTS - 1; n >= 0; n--) order.push_back(n);
      fork
        begin
          feed(s[0], order);
          send_at(iq_item(s[0], REORDER_SLOTS, 2), 0);
          rma_read32(flow_address(0, FLOW_STATE), value);
          if (pins.cycle > model.timebase.match_lo(s[0].q_start) - 2 * BF_CYCLES)
            fail("the reversed window of flow 0 was not in before the flow started");
          if (value[31] || value[7:0] != s[0].s0)
            fail($sformatf("FLOW_STATE of flow 0 is %h before its start, expected base %0d and not playing", value, s[0].s0));
          wrap_feed(s[0], REORDER_SLOTS, 272, 1);
        end
        wrap_feed(s[1], 0, 264, 0);
      join
      wait_played(s[0], 271);
      wait_played(s[1], 263);
      check_flow_state(s[0]);
      check_flow_state(s[1]);
      check_counters();
    endtask

    // every reset of one domain alone in mid-traffic
    task stop_feeders();
      feeders_stop = 1;
      while (feeders_running != 0) @(posedge pins.core_clk);
      wait_ingress_idle();
      feeders_stop = 0;
    endtask

    function fhb_ingress_item junk_item(int bytes);
      fhb_ingress_item item;
      item = new;
      host.put_header(item.bytes, 16'h88B5);
      for (int i = 0; i < bytes; i++) item.bytes.push_back(8'hC3 ^ i);
      item.parsed = 0;
      return item;
    endfunction

    // the framer starts its basic frames when the core's reset synchronizer releases, two core_clk edges
    // after rst_n rises, so the first K28.5 after power-up lies that far past the basic-frame grid of the
    // pin latency. Run after sync_sweep, which measures the pin latency
    localparam int RESET_SYNC_EDGES = 2;

    task check_release_k28();
      longint offset;
      if (first_k28_time < 0) begin
        fail("no K28.5 followed the release of rst_n");
        return;
      end
      offset = (first_k28_time - release_cycle - pin_latency) % BF_CYCLES;
      if (offset != RESET_SYNC_EDGES || first_k28_time - release_cycle > HF_CYCLES)
        fail($sformatf("the first K28.5 after rst_n came %0d cycles after its release, %0d past the basic-frame grid of pin latency %0d, not %0d",
                       first_k28_time - release_cycle, offset, pin_latency, RESET_SYNC_EDGES));
      else
        note($sformatf("first K28.5 %0d cycles after the release of rst_n: %0d basic frames, %0d synchronizer edges and the pin latency",
                       first_k28_time - release_cycle, (first_k28_time - release_cycle - pin_latency) / BF_CYCLES, offset));
    endtask

    task test_resets();
      fhb_session s[FLOWS];
      int widths[FLOWS];
      longint q0;
      longint t_stop;
      longint limit;
      longint count;
      fhb_rma_request request;
      fhb_rma_request read_long;
      fhb_rma_request first_read;
      fhb_ingress_item item_a;
      fhb_ingress_item item_b;
      fhb_ingress_item item_j;
      fhb_ingress_item item;
      bit [31:0] value;
      bit [31:0] keep;
      byte unsigned data[$];
      int na;
      int nb;

      watchdog(300000);
      bring_up();
      sync_sweep();
      check_release_k28();
      widths = '{30, 30, 30, 30, 0, 0, 0, 0};
      configure_framer(widths);
      keep = CONTROL_MAP_VALID | CONTROL_CW_VALID;
      q0 = model.timebase.q_after(pins.cycle + 4000);
      for (int f = 0; f < 4; f++)
        open_flow(f, f == 2, flow_key_of(f, f == 2), 128 * f, 4, 16, 40 * f + 5, q0 + 24 + 4 * f, s[f]);
      t_stop = model.timebase.match_lo(q0 + 30 * 16);
      for (int f = 0; f < 4; f++) start_feeder(f, s[f], t_stop);

      // CPRI reset: the framer keeps its time and the flows keep playing
      wait_q(q0 + 24 + 4 * 16);
      count = resume_count;
      cpri_break = BREAK_RESUME;
      rma_write32(REG_CONTROL, keep | CONTROL_CPRI_RESET);
      limit = pins.cycle + 4000;
      do begin
        rma_read32(REG_CONTROL, value);
      end while (value[1] && pins.cycle < limit);
      if (value[1]) fail("CONTROL cpri_reset did not clear");
      limit = pins.cycle + 2 * HF_CYCLES;
      while (resume_count == count && pins.cycle < limit) @(posedge pins.core_clk);
      if (resume_count == count) fail("the CPRI output did not restart after the CPRI reset");
      rma_read32(REG_STATUS, value);
      if (!value[1] || value[2]) fail($sformatf("STATUS is %h after the CPRI reset", value));

      // Ethernet reset by RMA: frame A of flow 0 is open when the reset comes, frame B of flow 1 spans its
      // release, and an RMA read follows B at once; neither packet is sent again, so both play as zeros
      wait_q(q0 + 24 + 9 * 16);
      stop_feeders();
      na = feed_sent[0];
      nb = feed_sent[1];
      wait_until(model.window_open(s[0], na));
      wait_until(model.window_open(s[1], nb));
      request = new_request(1, REG_CONTROL, 4);
      value = keep | CONTROL_ETH_RESET;
      for (int b = 3; b >= 0; b--) request.data.push_back(value[8*b +: 8]);
      item = rma_item(request);
      item_a = iq_item(s[0], na, 7);
      item_a.cut = 1;
      item_a.hold_beat = 20;
      item_a.hold_for_release = 1;
      item_a.gap_beats = 0;
      item_b = iq_item(s[1], nb, 7);
      item_b.session = null;
      item_b.parsed = 0;
      item_b.gap_beats = 0;
      first_read = new_request(0, REG_CONTROL, 4);
      ingress_release = 0;
      ingress_queue.push_back(item);
      ingress_queue.push_back(item_a);
      ingress_queue.push_back(item_b);
      ingress_queue.push_back(rma_item(first_read));
      rma_wait(request);
      wait_cycles(16);
      ingress_release = 1;
      rma_wait(first_read);
      if (first_read.answered) begin
        response_data(first_read, data);
        if (word_at(data, 0) != keep) fail($sformatf("CONTROL reads %h after the Ethernet reset", word_at(data, 0)));
      end
      ingress_release = 0;
      t_stop = pins.cycle + 6 * 16 * BF_CYCLES;
      start_feeder(0, s[0], t_stop, na + 1);
      start_feeder(1, s[1], t_stop, nb + 1);
      start_feeder(2, s[2], t_stop, feed_sent[2]);
      start_feeder(3, s[3], t_stop, feed_sent[3]);
      wait_feeders(s);
      check_counters(0, 0);

      // core reset: a long response in flight and the reset request's own response both arrive,
      // the frame that spans the release is dropped, and the read right after it is answered
      stop_feeders();
      read_long = new_request(0, REG_FLOW_BASE, 32);
      request = new_request(1, REG_CONTROL, 4);
      value = keep | CONTROL_CORE_RESET;
      for (int b = 3; b >= 0; b--) request.data.push_back(value[8*b +: 8]);
      request.paced_on_start = 1;
      item_j = junk_item(400);
      item_j.gap_beats = 0;
      first_read = new_request(0, REG_ID, 4);
      cpri_break = BREAK_FREE;
      cpri_check_iq = 0;
      rma_post(read_long);
      rma_post(request);
      while (request.t_last_beat == 0) @(posedge pins.core_clk);
      ingress_queue.push_back(item_j);
      ingress_queue.push_back(rma_item(first_read));
      rma_wait(read_long);
      rma_wait(request);
      model.timebase.anchored = 0;
      rma_wait(first_read);
      limit = pins.cycle + 4000;
      do begin
        rma_read32(REG_CONTROL, value);
      end while (value[0] && pins.cycle < limit);
      if (value[0]) fail("CONTROL core_reset did not clear");

      // registers keep their values; software restarts the flows after a new sync
      for (int f = 0; f < 4; f++) begin
        rma_read32(flow_address(f, FLOW_KEY), value);
        close_flow(s[f]);
      end
      model.sessions = {};
      model.decided_until = -1;
      clear_counters();
      cpri_break = BREAK_LEARN;
      wait_cycles(HF_CYCLES + 64);
      sync_sweep();
      cpri_check_iq = 1;
      q0 = model.timebase.q_after(pins.cycle + 4000);
      for (int f = 0; f < 4; f++)
        open_flow(f, f == 2, flow_key_of(f, f == 2), 128 * f, 4, 16, 40 * f + 9, q0 + 24 + 4 * f, s[f]);
      t_stop = model.timebase.match_lo(q0 + 6 * 16);
      for (int f = 0; f < 4; f++) start_feeder(f, s[f], t_stop);
      wait_feeders(s);
      check_counters();
    endtask

    // memory BIST from reset, then the functional chip with undefined memories
    task test_mbist();
      byte unsigned data[$];
      bit [31:0] value;
      bit [15:0] start_time;
      longint marked;
      fhb_session unplayed[2];
      fhb_ingress_item item;
      bit [15:0] words[16];
      fhb_rma_request request;

      watchdog(400000);
      chip_reset(1);
      wait_cycles(200);
      if (pins.status != 2'b00) fail($sformatf("status is %b in mbist mode before bist_start", pins.status));
      run_bist();
      pins.bist_start = 0;
      wait_cycles(200);
      if (pins.status != 2'b01) fail($sformatf("status is %b after BIST, expected done without failure", pins.status));
      bist_fault_passes();

      // after a chip reset, undefined control words and map never reach the radio
      bring_up();
      registers.forget_memories();
      model.forget_memories();
      if (pins.status != 2'b00) fail($sformatf("status is %b in functional mode without frame lock or alarm", pins.status));
      wait_cycles(2 * HF_CYCLES);
      if (cw_frames_checked < 200) fail($sformatf("only %0d control words were checked after BIST", cw_frames_checked));

      // bist_start is ignored in functional mode: the memories keep what was written
      for (int i = 0; i < 16; i++) words[i] = random_cw();
      for (int i = 0; i < 16; i++) rma_write32(REG_CW_BASE + 4 * (100 + i), {16'h0, words[i]});
      @(negedge pins.core_clk);
      pins.bist_start = 1;
      wait_cycles(8);
      pins.bist_start = 0;
      wait_cycles(bist_cycles + 2000);
      if (pins.status[0]) fail("bist_start started BIST in functional mode");
      for (int i = 0; i < 16; i++) begin
        request = new_request(0, REG_CW_BASE + 4 * (100 + i), 4);
        rma_access(request);
      end
      set_control(CONTROL_CW_VALID);
      wait_cycles(HF_CYCLES + 8 * BF_CYCLES);

      // two flows set up and fed after BIST, the map left as BIST left it: the IQ field stays zero
      rma_write32(REG_ROE_SUBTYPE, 32'h02);
      rma_read32(REG_TIME, value);
      start_time = {value[15:8], value[7:0]} + 40;
      marked = zero_iq_checked;
      for (int f = 0; f < 2; f++) begin
        unplayed[f] = new;
        unplayed[f].flow = f;
        unplayed[f].kind = f;
        unplayed[f].key = flow_key_of(f, f);
        unplayed[f].s0 = 10 + f;
        unplayed[f].length_words = 16;
        unplayed[f].extents = 4;
        rma_write32(flow_address(f, FLOW_RING), {9'h0, 7'd4, 4'h0, 12'(256 * f)});
        rma_write32(flow_address(f, FLOW_LENGTH), 32'd16);
        rma_write32(flow_address(f, FLOW_START), {8'h0, start_time, 8'(10 + f)});
        rma_write32(flow_address(f, FLOW_KEY), {1'b1, 14'h0, f[0], 16'(flow_key_of(f, f))});
      end
      for (int n = 0; n < 4; n++) begin
        for (int f = 0; f < 2; f++) begin
          item = iq_item(unplayed[f], n, 1);
          item.session = null;
          send_at(item, 0);
        end
      end
      wait_cycles(HF_CYCLES / 2);
      rma_read32(REG_COMMITTED, value);
      if (value != 8) fail($sformatf("COMMITTED is %0d after eight packets for flows without a valid map", value));
      rma_read32(flow_address(0, FLOW_STATE), value);
      if (!value[31]) fail("flow 0 is not playing after its start time");
      if (zero_iq_checked - marked < BF_PER_HF / 2) fail("too few zero IQ fields were checked after BIST");

      // rst_n asserted during scan shift resets every domain at once
      cpri_break = BREAK_FREE;
      pins.test_mode = 1;
      pins.scan_en = 1;
      wait_cycles(8);
      @(negedge pins.core_clk);
      pins.rst_n = 0;
      wait_cycles(2);

      // Shift ends while rst_n is still low, because every clock edge in shift moves the scan chains
      // into the flip-flops. The mode pins reach the chip one falling edge later.
      @(negedge pins.core_clk);
      pins.scan_en = 0;
      pins.test_mode = 0;
      wait_cycles(4);
      registers.chip_reset();
      model.chip_reset();
      outstanding = {};
      rma_outstanding = 0;
      @(negedge pins.core_clk);
      pins.rst_n = 1;
      cpri_break = BREAK_LEARN;
      wait_cycles(40);
      send_filler();
      rma_read32(REG_ID, value);
      if (value != CHIP_ID) fail($sformatf("ID reads %h after a reset in scan shift", value));
      rma_read(REG_RX_FRAMES, 4 * COUNTERS, data);
      note($sformatf("after the reset in scan shift: RX_FRAMES %0d, RX_DROPPED %0d, COMMITTED %0d",
                     word_at(data, COUNT_RX_FRAMES), word_at(data, COUNT_RX_DROPPED), word_at(data, COUNT_COMMITTED)));
      for (int c = 0; c < COUNTERS; c++)
        if (c != COUNT_RX_FRAMES && word_at(data, c) != 0)
          fail($sformatf("counter %0d reads %0d after a reset in scan shift", c, word_at(data, c)));
      if (word_at(data, COUNT_RX_FRAMES) > 3) fail($sformatf("RX_FRAMES reads %0d after a reset in scan shift", word_at(data, COUNT_RX_FRAMES)));
      rma_read(flow_address(0, FLOW_KEY), 16, data);
      wait_cycles(HF_CYCLES + 8 * BF_CYCLES);
      if (pins.status != 2'b00) fail($sformatf("status is %b after a reset in scan shift", pins.status));
    endtask

    // frame timing, lock, control words and the time register
    task check_time_register();
      fhb_rma_request request;
      byte unsigned data[$];
      bit [31:0] value;
      longint l_time;
      longint l_before;
      longint l_after;
      int x_before;
      int hfn_before;
      x_before = cpri_x;
      hfn_before = cpri_hfn;
      l_before = q_of(cpri_hfn, cpri_x);
      request = new_request(0, REG_TIME, 4);
      rma_access(request);
      response_data(request, data);
      value = word_at(data, 0);
      l_after = q_of(cpri_hfn, cpri_x);
      if (l_after < l_before) l_after += BF_PER_HF * HF_PER_RF;
      l_time = q_of(value[15:8], value[7:0]);
      if (l_time < l_before) l_time += BF_PER_HF * HF_PER_RF;
      if (value[27:16] != cpri_bfn) fail($sformatf("TIME shows BFN %0d, the output %0d", value[27:16], cpri_bfn));
      if (l_time < l_before || l_time > l_after + 8)
        fail($sformatf("TIME shows HFN %0d BF %0d outside the output's HFN %0d BF %0d to HFN %0d BF %0d",
                       value[15:8], value[7:0], hfn_before, x_before, cpri_hfn, cpri_x));
    endtask

    task test_sync();
      bit [31:0] value;
      byte unsigned data[$];
      bit overrun;
      int sum;
      longint edge_cycle;
      longint limit;
      longint count;
      int bfn;

      watchdog(1450000);
      bring_up();

      // free-running from reset: no lock, BFN 0, HFN counting
      wait_cycles(HF_CYCLES + 8 * BF_CYCLES);
      if (pins.status[0]) fail("frame lock without any frame_sync edge");
      rma_read32(REG_STATUS, value);
      if (value[0]) fail("STATUS shows lock without any frame_sync edge");
      wait_cycles(HF_CYCLES);
      if (!cpri_bfn_known || cpri_bfn != 0) fail($sformatf("the free-running framer sends BFN %0d", cpri_bfn));
      check_time_register();

      // control words: only the framer's own bytes until CW_VALID
      write_random_cws();
      wait_cycles(HF_CYCLES + 8 * BF_CYCLES);
      set_control(CONTROL_CW_VALID);
      wait_cycles(HF_CYCLES + 8 * BF_CYCLES);

      // first edge: BF 0 of HFN 0, BFN 0 and lock; later edges realign and raise the alarm
      count = realign_count;
      cpri_expect_bfn = 0;
      cpri_break = BREAK_REALIGN;
      pulse_frame_sync(edge_cycle);
      wait_status(0, 1, 200, "no frame lock after the first frame_sync edge");
      wait_cycles(600);
      if (realign_count == count && cpri_x > 40) fail("the first frame_sync edge did not start BF 0");
      cpri_break = BREAK_NONE;
      rma_read32(REG_STATUS, value);
      if (!value[0]) fail("STATUS does not show lock");
      rma_read32(REG_ALARM, value);
      if (value[ALARM_SYNC_MOVED]) fail("the first frame_sync edge set the sync alarm");
      wait_cycles(3 * HF_CYCLES);
      check_time_register();

      bfn = cpri_bfn;
      for (int i = 0; i < 3; i++) begin
        count = realign_count;
        cpri_expect_bfn = (bfn + 1 + i) % 4096;
        cpri_break = BREAK_REALIGN;
        pulse_frame_sync(edge_cycle);
        limit = pins.cycle + 400;
        while (realign_count == count && pins.cycle < limit) @(posedge pins.core_clk);
        if (realign_count == count) fail("a frame_sync edge off the radio-frame boundary did not realign");
        else if (realign_time - edge_cycle < 32) fail($sformatf("BF 0 reached the pins %0d cycles after the edge", realign_time - edge_cycle));
        wait_cycles(700 + 97 * i);
      end
      cpri_break = BREAK_NONE;
      rma_read32(REG_ALARM, value);
      if (!value[ALARM_SYNC_MOVED]) fail("a realigning frame_sync edge did not set the sync alarm");
      wait_status(1, 1, 64, "the sync alarm does not reach status[1]");
      if (!pins.status[0]) fail("frame lock dropped at a realignment");

      // the alarm enable masks status[1]; writing 1 clears the alarm
      rma_write32(REG_ALARM_ENABLE, 32'hB);
      wait_status(1, 0, 64, "status[1] ignores ALARM_ENABLE");
      rma_write32(REG_ALARM_ENABLE, ALARMS_ALL);
      wait_status(1, 1, 64, "status[1] does not return with ALARM_ENABLE");
      rma_write32(REG_ALARM, 32'h0);
      rma_read32(REG_ALARM, value);
      if (!value[ALARM_SYNC_MOVED]) fail("writing 0 cleared the sync alarm");
      rma_write32(REG_ALARM, 32'h1 << ALARM_SYNC_MOVED);
      rma_read32(REG_ALARM, value);
      if (value != 0) fail($sformatf("ALARM is %h after it was cleared", value));
      wait_status(1, 0, 64, "status[1] stays set after the alarm was cleared");

      sync_sweep();
      wait_cycles(2 * HF_CYCLES);
      check_time_register();

      // map entries as power-up left them: one over 240 bits raises the map alarm once MAP_VALID is set
      overrun = 0;
      for (int x = 0; x < 8; x++) begin
        rma_read(REG_MAP_BASE + 8 * x, 8, data);
        sum = 0;
        foreach (data[i]) sum += data[i];
        if (sum > IQ_BITS) overrun = 1;
      end
      rma_write32(REG_ALARM, ALARMS_ALL);
      set_control(CONTROL_CW_VALID | CONTROL_MAP_VALID);
      wait_cycles(HF_CYCLES + 4 * BF_CYCLES);
      rma_read32(REG_ALARM, value);
      if (overrun) note($sformatf("map entries 0 to 7 exceed 240 bits, ALARM %h", value));
      else note($sformatf("map entries 0 to 7 stay within 240 bits, ALARM %h", value));
      if (overrun && !value[ALARM_MAP_OVERRUN]) fail("a map entry over 240 bits with MAP_VALID set did not raise the map alarm");
      if (overrun) wait_status(1, 1, 64, "the map alarm does not reach status[1]");

      hyperframe_wrap();
    endtask

    // The count wraps by itself 150 hyperframes after the last edge.  A flow plays across the wrap
    // on a map whose widths change from one basic frame to the next, so every IQ bit shows the BF.
    // The arrival time counts hyperframes over four radio frames, so edges first bring BFN to 3
    // modulo 4, and the count of the margin passes from hyperframe 599 to 0 at the wrap.  Flow 5
    // gets its first packet twelve hyperframes before it starts, just after the wrap.
    task hyperframe_wrap();
      bit [63:0] entries[BF_PER_HF];
      int widths[FLOWS];
      int order[$];
      fhb_session s;
      fhb_session early;
      fhb_ingress_item item;
      longint wrap_q;
      longint checked;
      longint edge_cycle;
      longint count;
      longint limit;
      int bfn;

      if (!cpri_bfn_known) fail("BFN is not known from the output before the wrap");
      while (cpri_bfn % 4 != 3) begin
        count = realign_count;
        cpri_expect_bfn = (cpri_bfn + 1) % 4096;
        cpri_break = BREAK_REALIGN;
        pulse_frame_sync(edge_cycle);
        limit = pins.cycle + 400;
        while (realign_count == count && pins.cycle < limit) @(posedge pins.core_clk);
        if (realign_count == count) begin
          fail("a frame_sync edge before the wrap did not realign");
          break;
        end
        wait_cycles(700);
      end
      cpri_break = BREAK_NONE;

      wrap_q = HF_PER_RF * BF_PER_HF;
      set_control(CONTROL_CW_VALID);
      widths = '{0, 0, 0, 0, 0, 8, 0, 0};
      foreach (entries[x]) begin
        widths[3] = 16 + 8 * (x % 8);
        entries[x] = map_entry(widths);
      end
      write_map(entries);
      set_control(CONTROL_MAP_VALID | CONTROL_CW_VALID);
      cpri_check_iq = 1;
      open_flow(3, 0, flow_key_of(3, 0), 0, 6, 32, 200, wrap_q - 300, s);

      // nothing to send until flow 5's first packet, and then until shortly before flow 3 starts
      parked = 1;
      wait_cycles(model.timebase.match_lo(wrap_q - 12 * BF_PER_HF) - pins.cycle);
      parked = 0;
      open_flow(5, 0, flow_key_of(5, 0), 1024, 4, MIN_FLOW_LENGTH, 40, wrap_q + 8, early);
      item = iq_item(early, 0, 1);
      item.must_commit = 1;
      send_at(item, 0);
      parked = 1;
      wait_cycles(model.timebase.match_lo(wrap_q - 400) - pins.cycle);
      parked = 0;
      if (cpri_radio_frames != 0 || cpri_hfn != HF_PER_RF - 2)
        fail($sformatf("the output is at HFN %0d, not two hyperframes before the wrap", cpri_hfn));
      bfn = cpri_bfn;
      checked = frames_checked;

      in_order(0, 24, order);
      feed(s, order);
      wait_played(s, 23);
      note($sformatf("across the hyperframe wrap the output went from BFN %0d to %0d", bfn, cpri_bfn));
      if (cpri_radio_frames != 1 || cpri_bfn != (bfn + 1) % 4096)
        fail($sformatf("across the hyperframe wrap the output went from BFN %0d to %0d", bfn, cpri_bfn));
      if (frames_checked - checked < 500) fail("too few basic frames were checked around the hyperframe wrap");
      check_time_register();
      check_least_margin(s);
      check_least_margin(early);
      check_counters();
    endtask

    // register map through RMA: reset values, refused accesses, field widths, counters and alarms
    task rma_expect(bit write, int address, int length, bit expect_ok, bit [47:0] full_address = 0);
      fhb_rma_request request;
      request = new_request(write, address, length);
      if (full_address != 0) request.address = full_address;
      if (write) for (int i = 0; i < length; i++) request.data.push_back(8'h5A + i);
      rma_access(request, expect_ok);
    endtask

    task test_registers();
      byte unsigned data[$];
      bit [31:0] value;
      bit [63:0] entry;
      fhb_rma_request request;
      fhb_ethernet tagged_host;
      longint edge_cycle;
      int unmapped[$];

      watchdog(200000);
      bring_up();

      // reset values: ID, CONTROL, ALARM_ENABLE, ROE_SUBTYPE, the counters and every flow
      rma_read(REG_ID, 24, data);
      if (word_at(data, 4) != ALARMS_ALL) fail($sformatf("ALARM_ENABLE is %h after reset", word_at(data, 4)));
      rma_read(REG_RX_FRAMES, 32, data);
      rma_read32(REG_DESC_ERRORS, value);
      if (value != 0) fail($sformatf("DESC_ERRORS is %0d after reset", value));
      for (int f = 0; f < FLOWS; f++) begin
        rma_read(flow_address(f, FLOW_KEY), 24, data);
        if (word_at(data, 5) != MARGIN_RESET) fail($sformatf("FLOW_MARGIN of flow %0d is %h after reset", f, word_at(data, 5)));
      end
      rma_read32(REG_STATUS, value);
      if (value[0] || value[2]) fail($sformatf("STATUS is %h after reset", value));

      // the kind bit of every flow, which the traffic runs leave at 0 on their eCPRI flows
      for (int f = 0; f < FLOWS; f++) begin
        rma_write32(flow_address(f, FLOW_KEY), {15'h0, 1'b1, 16'(16'h0F00 + f)});
        rma_read(flow_address(f, FLOW_KEY), 4, data);
      end

      // unmapped addresses, bad lengths and misaligned or out-of-range addresses fail
      unmapped = '{'h001C, 'h0044, 'h00FC, 'h0118, 'h011C, 'h01F8, 'h0200, 'h0FFC, 'h1400, 'h1FFC, 'h2800, 'hFFFC};
      foreach (unmapped[i]) rma_expect(0, unmapped[i], 4, 0);
      foreach (unmapped[i]) rma_expect(1, unmapped[i], 4, 0);
      rma_expect(0, REG_ROE_SUBTYPE, 12, 0);
      rma_expect(0, REG_ID, 0, 0);
      rma_expect(0, REG_ID, 2, 0);
      rma_expect(0, REG_ID, 6, 0);
      rma_expect(0, REG_ID, 36, 0);
      rma_expect(0, REG_CW_BASE, 64, 0);
      rma_expect(0, REG_ID + 2, 4, 0);
      rma_expect(0, REG_ID, 4, 0, 48'h0001_0000_0000);
      rma_expect(0, REG_ID, 4, 0, 48'h0000_0001_0000);

      // read-only registers refuse writes and keep their value
      rma_expect(1, REG_ID, 4, 0);
      rma_expect(1, REG_STATUS, 4, 0);
      rma_expect(1, REG_TIME, 4, 0);
      rma_expect(1, flow_address(3, FLOW_STATE), 4, 0);
      rma_expect(1, flow_address(5, FLOW_MARGIN), 4, 0);
      rma_read32(REG_ID, value);
      rma_read32(flow_address(5, FLOW_MARGIN), value);
      if (value != MARGIN_RESET) fail($sformatf("FLOW_MARGIN of flow 5 is %h after a refused write", value));

      // DESC_ERRORS clears on a write like every counter
      rma_write32(REG_DESC_ERRORS, 32'h0000_FFFF);
      rma_read32(REG_DESC_ERRORS, value);
      if (value != 0) fail($sformatf("DESC_ERRORS is %0d after a write", value));

      // defined bits only
      rma_write32(REG_ALARM_ENABLE, 32'hFFFF_FFFF);
      rma_read32(REG_ALARM_ENABLE, value);
      rma_write32(REG_ROE_SUBTYPE, 32'hFFFF_FF5C);
      rma_read32(REG_ROE_SUBTYPE, value);
      rma_write32(REG_CONTROL, 32'hFFFF_FFF0 & ~CONTROL_MAP_VALID & ~CONTROL_CW_VALID);
      rma_read32(REG_CONTROL, value);
      rma_write32(flow_address(6, FLOW_KEY), 32'h7FFE_FFFF);
      rma_write32(flow_address(6, FLOW_RING), 32'hFFFF_FFFF, 0);
      rma_write32(flow_address(6, FLOW_RING), 32'h0000_0100, 0);
      rma_write32(flow_address(6, FLOW_RING), 32'h0021_0100, 0);
      rma_write32(flow_address(6, FLOW_RING), 32'hFF90_FFFF);
      rma_write32(flow_address(6, FLOW_RING), 32'hFFA0_0FFF);
      rma_read32(flow_address(6, FLOW_RING), value);
      rma_write32(flow_address(6, FLOW_RING), 32'h0001_0100);
      rma_write32(flow_address(6, FLOW_LENGTH), 32'h0000_0007, 0);
      rma_write32(flow_address(6, FLOW_LENGTH), 32'h0000_0000, 0);
      rma_write32(flow_address(6, FLOW_LENGTH), 32'hFFFF_FE08);
      rma_write32(flow_address(6, FLOW_LENGTH), 32'hFFFF_FFFF);
      rma_write32(flow_address(6, FLOW_START), 32'hFFFF_FFFF);
      rma_read(flow_address(6, FLOW_KEY), 20, data);

      // an enabled flow refuses set-up writes, its key register does not
      rma_write32(flow_address(6, FLOW_KEY), 32'h8001_0042);
      rma_write32(flow_address(6, FLOW_RING), 32'h0003_0000, 0);
      rma_write32(flow_address(6, FLOW_LENGTH), 32'h0000_0010, 0);
      rma_write32(flow_address(6, FLOW_START), 32'h0000_0000, 0);
      rma_write32(flow_address(6, FLOW_KEY), 32'h0001_0042);
      rma_write32(flow_address(6, FLOW_LENGTH), 32'h0000_0010);
      rma_read(flow_address(6, FLOW_KEY), 16, data);

      // framer memories: several words at once, whole map entries only, at most 240 bits
      for (int i = 0; i < 8; i++) begin
        data.push_back(8'h00);
        data.push_back(8'h00);
        data.push_back(8'h30 + i);
        data.push_back(8'h81 + i);
      end
      data = data[data.size() - 32 : data.size() - 1];
      rma_write(REG_CW_BASE + 4 * 32, data);
      rma_read(REG_CW_BASE + 4 * 32, 32, data);
      rma_read(REG_CW_BASE + 4 * 40, 16, data);
      entry = map_entry('{240, 0, 0, 0, 0, 0, 0, 0});
      write_map_entry(7, entry);
      write_map_entry(8, map_entry('{8, 16, 24, 32, 40, 48, 56, 0}));
      rma_read(REG_MAP_BASE + 8 * 7, 16, data);
      write_map_entry(7, map_entry('{200, 41, 0, 0, 0, 0, 0, 0}), 0);
      write_map_entry(7, map_entry('{0, 0, 0, 0, 0, 0, 0, 241}), 0);
      rma_expect(1, REG_MAP_BASE + 8 * 7, 4, 0);
      rma_expect(1, REG_MAP_BASE + 8 * 7 + 4, 4, 0);
      rma_expect(1, REG_MAP_BASE + 8 * 7, 16, 0);
      rma_expect(1, REG_MAP_BASE + 8 * 7 + 4, 8, 0);
      rma_read(REG_MAP_BASE + 8 * 7, 8, data);

      // a tagged request gets a tagged response with its own addresses swapped
      tagged_host = new;
      tagged_host.vlan = 1;
      tagged_host.tci = 16'hA123;
      tagged_host.src = 48'h02_12_34_56_78_9A;
      tagged_host.dst = 48'h02_FF_EE_DD_CC_BB;
      request = new_request(0, REG_ID, 8);
      request.eth = tagged_host;
      rma_access(request);
      request = new_request(1, REG_CW_BASE + 4 * 48, 32);
      request.eth = tagged_host;
      for (int i = 0; i < 8; i++) begin
        request.data.push_back(8'h00);
        request.data.push_back(8'h00);
        request.data.push_back(8'h61 + i);
        request.data.push_back(8'h17 + 3 * i);
      end
      rma_access(request);
      request = new_request(0, REG_CW_BASE + 4 * 48, 32);
      request.eth = tagged_host;
      rma_access(request);
      request = new_request(1, REG_CW_BASE + 4 * 56, 32);
      request.padding = 26;
      for (int i = 0; i < 32; i++) request.data.push_back(i[1:0] < 2 ? 8'h00 : 8'h3C + 5 * i);
      rma_access(request);
      request = new_request(0, REG_CW_BASE + 4 * 56, 32);
      request.padding = 26;
      rma_access(request);

      // counters clear on write; the alarm is write-one-to-clear and ALARM_ENABLE masks status[1]
      cpri_break = BREAK_FREE;
      pulse_frame_sync(edge_cycle);
      wait_cycles(600);
      pulse_frame_sync(edge_cycle);
      wait_cycles(600);
      cpri_break = BREAK_LEARN;
      wait_status(1, 1, 600, "a realigning frame_sync edge does not reach status[1]");
      rma_write32(REG_ALARM_ENABLE, 32'h0);
      wait_status(1, 0, 64, "status[1] ignores ALARM_ENABLE");
      rma_write32(REG_ALARM_ENABLE, ALARMS_ALL);
      rma_write32(REG_ALARM, 32'h1B);
      rma_read32(REG_ALARM, value);
      if (value != 32'h4) fail($sformatf("ALARM is %h, expected the sync alarm alone", value));
      rma_write32(REG_ALARM, 32'h4);
      wait_status(1, 0, 64, "status[1] stays set after the alarm was cleared");

      // requests that the parser must drop without an answer
      for (int kind = 0; kind < 3; kind++) begin
        request = new_request(0, REG_ID, 4);
        if (kind == 0) request.revision_byte = 8'h20;
        if (kind == 1) request.revision_byte = 8'h11;
        if (kind == 2) request.message_type = 8'h05;
        request.may_drop = 1;
        rma_post(request);
        rma_queue[$].format_drop = 1;
        rma_wait(request, 3000);
        if (request.answered) fail($sformatf("a malformed request (%0d) was answered", kind));
        else rma_dropped--;
      end

      // back-to-back requests: the second is dropped and counted while the first is still open
      for (int i = 0; i < 4; i++) begin
        request = new_request(0, REG_CW_BASE + 32 * i, 32);
        request.paced = 0;
        request.may_drop = 1;
        rma_post(request);
      end
      settle_outstanding();

      // writes right behind reads, which run on past the word of the room check
      for (int i = 0; i < 4; i++) begin
        request = new_request(0, REG_CW_BASE + 32 * i, 32);
        request.paced = 0;
        request.may_drop = 1;
        rma_post(request);
        request = new_request(1, REG_CW_BASE + 128 + 32 * i, 32);
        for (int b = 0; b < 32; b++) request.data.push_back(b[1:0] < 2 ? 8'h00 : 8'hA0 + 7 * i + b);
        request.paced = 0;
        request.may_drop = 1;
        rma_post(request);
      end
      settle_outstanding();
      check_counters();
    endtask

    // commits swept one core cycle at a time across the read-ahead of their own descriptor
    task test_race();
      fhb_session s;
      fhb_ingress_item item;
      fhb_ingress_item swept[$];
      int widths[FLOWS];
      int offsets[$];
      longint q0;
      longint read_lo;
      int played;
      int switches;
      int first_zero;
      int last_play;
      bit outcome[$];
      bit [31:0] value;

      watchdog(200000);
      bring_up();
      sync_sweep();
      widths = '{32, 0, 0, 0, 0, 0, 0, 0};
      configure_framer(widths);
      q0 = model.timebase.q_after(pins.cycle + 3000);
      open_flow(0, 0, flow_key_of(0, 0), 0, REORDER_SLOTS, MIN_FLOW_LENGTH, 200, q0 + 40, s);
      for (int n = 0; n < 4; n++) send_when_open(s, n, 1, item);

      // each frame leaves early and waits on its last beat until the chosen offset from its read-ahead basic frame
      for (int k = 0; k < 72; k++) begin
        item = iq_item(s, 4 + k, 1);
        read_lo = model.timebase.match_lo(model.read_ahead_bf(s, 4 + k));
        item.hold_beat = beat_count(item.bytes.size()) - 1;
        item.hold_until = read_lo - 40 + k;
        send_at(item, read_lo - 180);
        swept.push_back(item);
        offsets.push_back(k - 40);
      end
      wait_played(s, 4 + 71);

      // a packet plays exactly when its commit is no later than the read, so the outcome switches once
      switches = 0;
      first_zero = -1;
      last_play = -1000;
      foreach (swept[i]) begin
        if (swept[i].arrival.bits_seen == 0) begin
          played = (swept[i].arrival.commit_verdict == VERDICT_COMMIT);
        end else begin
          played = (swept[i].arrival.data_mismatch == 0);
          if (played == 0 && swept[i].arrival.zero_mismatch != 0)
            fail($sformatf("packet %0d at offset %0d played neither its data nor zeros", 4 + i, offsets[i]));
        end
        outcome.push_back(played);
        if (i > 0 && outcome[i] != outcome[i - 1]) switches++;
        if (played) last_play = offsets[i];
        else if (first_zero < 0) first_zero = offsets[i];
      end
      note($sformatf("commit sweep: last beat up to %0d cycles after the read-ahead basic frame starts plays, %0d on plays zeros",
                     last_play, first_zero));
      if (switches != 1 || !outcome[0] || outcome[outcome.size() - 1])
        fail($sformatf("the commit sweep switches %0d times between playing and zeros", switches));

      // The last beats step by one core cycle against the read-ahead and reach the pins on edges of
      // eth_rx_clk, two core cycles apart, so the last packet in time commits at most two cycles
      // before its read.
      rma_read32(flow_address(0, FLOW_MARGIN), value);
      note($sformatf("least arrival margin of the sweep: %0d core cycles (FLOW_MARGIN %h)", value[22:0], value));
      if (!value[MARGIN_MEASURED] || value[30:23] != 0 || value[22:0] > 2)
        fail($sformatf("FLOW_MARGIN is %h after the commit sweep, expected a least margin of 0 to 2 cycles", value));
      check_counters();
    endtask

    // descriptor check and arrival margin
    localparam int MARGIN_SPREAD = 3;

    localparam int FAULT_CHECK = 0;
    localparam int FAULT_START = 1;
    localparam int FAULT_TIME = 2;

    longint lag_lo;
    longint lag_hi;
    bit lag_seen;
    int desc_errors_expected;
    fhb_ingress_item desc_items[int];

    // the packet's last beat is held until d core cycles before its read-ahead basic frame starts
    task send_before_read(fhb_session s, int n, longint d);
      fhb_ingress_item item;
      item = iq_item(s, n, 1);
      item.must_commit = 1;
      item.hold_beat = beat_count(item.bytes.size()) - 1;
      item.hold_until = model.timebase.match_lo(model.read_ahead_bf(s, n)) - d;
      desc_items[n] = item;
      send_at(item, item.hold_until - 160);
    endtask

    task send_early(fhb_session s, int n, output fhb_ingress_item item);
      item = iq_item(s, n, 1);
      item.must_commit = 1;
      send_at(item, 0);
    endtask

    task wait_read_ahead(fhb_session s, int n);
      wait_until(model.timebase.match_hi(model.read_ahead_bf(s, n) + 1) + 8);
    endtask

    // cycles from the last beat at the pins to the commit, as the margin shows them; the same for
    // every packet if the read falls where the specification puts it
    function longint commit_lag(fhb_session s, fhb_ingress_item item, longint margin);
      return model.read_time(s, item.packet) - margin - item.t_last;
    endfunction

    function void note_lag(longint lag);
      if (!lag_seen || lag < lag_lo) lag_lo = lag;
      if (!lag_seen || lag > lag_hi) lag_hi = lag;
      lag_seen = 1;
    endfunction

    // the margin that a packet must show with the commit lags seen so far, moved by shift
    function bit margin_expected(fhb_session s, fhb_ingress_item item, longint shift, longint margin);
      longint lo;
      lo = model.read_time(s, item.packet) - item.t_last - lag_hi + shift;
      lo = (lo % MARGIN_MODULUS + MARGIN_MODULUS) % MARGIN_MODULUS;
      return ((margin - lo) % MARGIN_MODULUS + MARGIN_MODULUS) % MARGIN_MODULUS <= lag_hi - lag_lo;
    endfunction

    // FLOW_MARGIN after the read-ahead of one packet: measured, and inside the window that the model gives
    task read_margin(fhb_session s, fhb_ingress_item item, output longint margin);
      bit [31:0] value;
      longint lo;
      longint hi;
      rma_read32(flow_address(s.flow, FLOW_MARGIN), value);
      margin = value[22:0];
      model.margin_window(s, item.arrival, lo, hi);
      if (!value[MARGIN_MEASURED] || value[30:23] != 0)
        fail($sformatf("FLOW_MARGIN of flow %0d is %h after packet %0d, expected a measured margin", s.flow, value, item.packet));
      else if (margin < lo || margin > hi)
        fail($sformatf("FLOW_MARGIN of flow %0d packet %0d is %0d, outside the %0d to %0d that commit and read-ahead allow",
                       s.flow, item.packet, margin, lo, hi));
    endtask

    task expect_margin_reset(int flow, string when);
      bit [31:0] value;
      rma_read32(flow_address(flow, FLOW_MARGIN), value);
      if (value != MARGIN_RESET) fail($sformatf("FLOW_MARGIN is %h %s, expected %h", value, when, MARGIN_RESET));
    endtask

    task stick(int sram, int bit_index, bit value);
      pins.desc_stuck_one[sram] = value ? 32'h1 << bit_index : 32'h0;
      pins.desc_stuck_zero[sram] = value ? 32'h0 : 32'h1 << bit_index;
    endtask

    task unstick();
      for (int i = 0; i < 2; i++) begin
        pins.desc_stuck_one[i] = 0;
        pins.desc_stuck_zero[i] = 0;
      end
    endtask

    // a bit of the arrival-time field that cannot change over the commit window of packet n, and the
    // move of the margin when that bit is stuck at its other value
    function void time_bit(fhb_session s, int n, string field, output int bit_index, output bit value,
                           output longint shift);
      longint q_lo;
      longint q_hi;
      int lsb;
      int width;
      longint weight;
      bit [7:0] field_value;
      bit [7:0] all_ones;
      bit [7:0] any_one;
      q_lo = model.timebase.q_at(desc_items[n].t_last + INGRESS_LATENCY_MIN) - 2;
      q_hi = model.timebase.q_at(desc_items[n].t_last + INGRESS_LATENCY_MAX) + 2;
      all_ones = 8'hFF;
      any_one = 0;
      case (field)
        "BF": begin lsb = 5; width = 8; weight = BF_CYCLES; end
        "HFN": begin lsb = 13; width = 8; weight = HF_CYCLES; end
        default: begin lsb = 21; width = 2; weight = longint'(HF_PER_RF) * HF_CYCLES; end
      endcase
      for (longint q = q_lo; q <= q_hi; q++) begin
        case (field)
          "BF": field_value = q % BF_PER_HF;
          "HFN": field_value = (q / BF_PER_HF) % HF_PER_RF;
          default: field_value = cpri_bfn % 4;
        endcase
        all_ones &= field_value;
        any_one |= field_value;
      end
      all_ones &= (8'h1 << width) - 1;
      any_one |= ~((8'h1 << width) - 1);

      // a bit that is 1 is stuck at 0, which keeps HFN below 150; otherwise a bit that is 0 is stuck at 1
      bit_index = -1;
      for (int b = 0; b < width; b++) if (all_ones[b]) bit_index = b;
      if (bit_index >= 0) begin
        value = 0;
        shift = weight << bit_index;
      end else begin
        for (int b = width - 1; b >= 0; b--) if (!any_one[b]) bit_index = b;
        value = 1;
        shift = -(weight << bit_index);
      end
      bit_index += lsb;
    endfunction

    // one stuck bit over the read-ahead of packet n; packets n + 1 and on are sent around it
    task fault_case(fhb_session s, int n, string field, int sram, int bit_index, bit value, int reaction,
                    longint shift, bit check_enable);
      fhb_packet record;
      bit [31:0] value_read;
      longint margin;

      record = s.packet_record(n);
      if (reaction == FAULT_CHECK) record.descriptor = DESC_FAILS_CHECK;
      if (reaction == FAULT_START) begin
        record.descriptor = DESC_OTHER_START;
        record.start_packet = n + 1;
        record.start_variant = 1;
      end
      wait_until(model.timebase.match_lo(model.read_ahead_bf(s, n)) - 2 * BF_CYCLES);
      stick(sram, bit_index, value);
      wait_read_ahead(s, n);
      unstick();
      send_early(s, n + 2, desc_items[n + 2]);
      send_early(s, n + 3, desc_items[n + 3]);

      rma_read32(flow_address(s.flow, FLOW_MARGIN), value_read);
      margin = value_read[22:0];
      if (reaction == FAULT_CHECK) begin
        desc_errors_expected++;
        if (value_read != MARGIN_RESET)
          fail($sformatf("%s stuck: FLOW_MARGIN is %h, but a descriptor that fails the check gives no margin", field, value_read));
        wait_status(1, 1, 64, $sformatf("%s stuck: the descriptor alarm does not reach status[1]", field));
        rma_read32(REG_ALARM, value_read);
        if (value_read != 32'h1 << ALARM_DESCRIPTOR)
          fail($sformatf("%s stuck: ALARM is %h, expected the descriptor alarm alone", field, value_read));
        rma_read32(REG_DESC_ERRORS, value_read);
        if (value_read != desc_errors_expected)
          fail($sformatf("%s stuck: DESC_ERRORS is %0d, expected %0d", field, value_read, desc_errors_expected));
        if (check_enable) begin
          rma_write32(REG_ALARM_ENABLE, ALARMS_ALL & ~(32'h1 << ALARM_DESCRIPTOR));
          wait_status(1, 0, 64, "status[1] ignores bit 4 of ALARM_ENABLE");
          rma_write32(REG_ALARM_ENABLE, ALARMS_ALL);
          wait_status(1, 1, 64, "status[1] does not return with bit 4 of ALARM_ENABLE");
        end
        rma_write32(REG_ALARM, 32'h1 << ALARM_DESCRIPTOR);
        wait_status(1, 0, 64, "status[1] stays set after the descriptor alarm was cleared");
      end else begin
        if (!value_read[MARGIN_MEASURED] || !margin_expected(s, desc_items[n], shift, margin))
          fail($sformatf("%s stuck: FLOW_MARGIN is %h, expected the margin of a commit %0d to %0d cycles after the last beat, moved by %0d",
                         field, value_read, lag_lo, lag_hi, shift));
        rma_read32(REG_ALARM, value_read);
        if (value_read != 0 || pins.status[1]) fail($sformatf("%s stuck: ALARM is %h, expected no alarm", field, value_read));
      end
      note($sformatf("%s: bit %0d of descriptor SRAM %0d stuck at %0d over the read-ahead of packet %0d, FLOW_MARGIN %0d",
                     field, bit_index, sram, value, n, margin));

      // the packet after it plays as usual and shows its own margin, which also clears the register
      wait_read_ahead(s, n + 1);
      read_margin(s, desc_items[n + 1], margin);
      if (!margin_expected(s, desc_items[n + 1], 0, margin))
        fail($sformatf("FLOW_MARGIN of packet %0d is %0d, not that of a commit %0d to %0d cycles after its last beat",
                       n + 1, margin, lag_lo, lag_hi));
    endtask

    // Flows 1 to 7 start together, one packet every 32 basic frames, so their reads ahead fall in
    // the same basic frames and flow f reads f - 1 cycles after flow 1.  Flow 0 stays disabled.
    // Flow 1's commits sweep over the phases of a basic frame; flows 2 to 7 send one packet each.
    task test_descriptors();
      fhb_session s;
      fhb_session others[FLOWS];
      fhb_ingress_item first_items[FLOWS];
      int widths[FLOWS];
      longint q0;
      longint margin;
      longint least_lo;
      longint least_hi;
      longint base;
      int depths[4];
      int moved;
      int kept;
      int n;
      int bit_index;
      bit value;
      longint shift;
      bit faults;
      bit [31:0] margin_read;

      watchdog(200000);
      faults = pins.desc_faults_built;
      if ($test$plusargs("desc_faults") && !faults) fail("the fault cases were asked for, but the fault harness is not built in");
      bring_up();
      sync_sweep();
      widths = '{0, 8, 8, 8, 8, 8, 8, 8};
      configure_framer(widths);
      expect_margin_reset(1, "before any packet");
      q0 = model.timebase.q_after(pins.cycle + 3000);
      open_flow(1, 0, flow_key_of(1, 0), 64, 8, MIN_FLOW_LENGTH, 77, q0 + 120, s);
      for (int f = 2; f < FLOWS; f++)
        open_flow(f, 0, flow_key_of(f, 0), 64 * f, 8, MIN_FLOW_LENGTH, 30 * f, q0 + 120, others[f]);
      for (int f = 2; f < FLOWS; f++) send_early(others[f], 0, first_items[f]);

      // margins over the phases of the commit, each read at once, which clears the register
      lag_seen = 0;
      for (n = 0; n < 12; n++) begin
        send_before_read(s, n, 96 + 37 * n);
        wait_read_ahead(s, n);
        read_margin(s, desc_items[n], margin);
        note_lag(commit_lag(s, desc_items[n], margin));
      end
      note($sformatf("flow 1 commits %0d to %0d core cycles after the last beat, as its margins show", lag_lo, lag_hi));
      expect_margin_reset(1, "on a second read");

      // four packets without a read between them: the register keeps the least, and a refused write leaves it
      depths = '{420, 130, 260, 350};
      least_lo = MARGIN_MODULUS;
      least_hi = MARGIN_MODULUS;
      for (int i = 0; i < 4; i++) begin
        send_before_read(s, 12 + i, depths[i]);
        base = model.read_time(s, 12 + i) - desc_items[12 + i].t_last;
        if (base - lag_hi < least_lo) least_lo = base - lag_hi;
        if (base - lag_lo < least_hi) least_hi = base - lag_lo;
      end
      wait_read_ahead(s, 15);
      rma_write32(flow_address(s.flow, FLOW_MARGIN), 32'h0, 0);
      rma_read32(flow_address(s.flow, FLOW_MARGIN), margin_read);
      if (!margin_read[MARGIN_MEASURED] || margin_read[22:0] < least_lo || margin_read[22:0] > least_hi)
        fail($sformatf("FLOW_MARGIN is %h after four packets, expected the least margin, %0d to %0d", margin_read,
                       least_lo, least_hi));
      expect_margin_reset(1, "after the least margin was read");

      if (faults) begin
        // the arrival cycle's bit 4 stuck at 1 over four commits eight cycles apart: the margins of
        // those whose bit was 0 move by 16
        moved = 0;
        kept = 0;
        stick(1, 4, 1);
        for (n = 16; n < 20; n++) begin
          send_before_read(s, n, 300 + 8 * (n - 16));
          wait_read_ahead(s, n);
          read_margin(s, desc_items[n], margin);
          if (margin_expected(s, desc_items[n], 0, margin)) kept++;
          else if (margin_expected(s, desc_items[n], -16, margin)) moved++;
          else fail($sformatf("arrival cycle bit 4 stuck: FLOW_MARGIN of packet %0d is %0d, neither its margin nor 16 less", n, margin));
        end
        unstick();
        note($sformatf("arrival cycle bit 4 stuck at 1: %0d margins moved by 16, %0d kept", moved, kept));
        if (moved == 0 || kept == 0) fail("the stuck arrival cycle bit did not move exactly the margins whose bit was 0");

        // one stuck bit a case, every second packet
        send_early(s, 20, desc_items[20]);
        send_early(s, 21, desc_items[21]);
        n = 20;
        fault_case(s, n, "start word", 0, 3, 1, FAULT_START, 0, 0);
        n += 2;
        fault_case(s, n, "length", 0, 12, 1, FAULT_CHECK, 0, 1);
        n += 2;
        fault_case(s, n, "sequence number", 0, 21, s.sequence_of(n) % 2 == 0, FAULT_CHECK, 0, 0);
        n += 2;
        fault_case(s, n, "valid bit", 0, 31, 0, FAULT_CHECK, 0, 0);
        n += 2;
        fault_case(s, n, "reserved bit 29", 0, 29, 1, FAULT_CHECK, 0, 0);
        n += 2;
        fault_case(s, n, "reserved bit 30", 0, 30, 1, FAULT_CHECK, 0, 0);
        n += 2;
        fault_case(s, n, "high reserved bit 23", 1, 23, 1, FAULT_CHECK, 0, 0);
        n += 2;
        fault_case(s, n, "high reserved bit 31", 1, 31, 1, FAULT_CHECK, 0, 0);
        n += 2;
        if (!cpri_bfn_known) fail("BFN is not known from the output before the arrival-time cases");
        time_bit(s, n, "BF", bit_index, value, shift);
        fault_case(s, n, "arrival BF", 1, bit_index, value, FAULT_TIME, shift, 0);
        n += 2;
        time_bit(s, n, "HFN", bit_index, value, shift);
        fault_case(s, n, "arrival HFN", 1, bit_index, value, FAULT_TIME, shift, 0);
        n += 2;
        time_bit(s, n, "BFN", bit_index, value, shift);
        fault_case(s, n, "arrival BFN", 1, bit_index, value, FAULT_TIME, shift, 0);
        n += 2;
        wait_played(s, n + 1);
      end else begin
        wait_played(s, 15);
      end

      // flows 2 to 7 read in later cycles of the same basic frames, so their margins show the same lag
      for (int f = 2; f < FLOWS; f++) begin
        read_margin(others[f], first_items[f], margin);
        note_lag(commit_lag(others[f], first_items[f], margin));
      end
      note($sformatf("flows 1 to 7 commit %0d to %0d core cycles after the last beat, as their margins show", lag_lo, lag_hi));
      if (lag_hi - lag_lo > MARGIN_SPREAD)
        fail($sformatf("the margins do not follow the read cycle and the commit cycle for cycle: lags from %0d to %0d",
                       lag_lo, lag_hi));

      check_flow_state(s);
      rma_read32(REG_ALARM, margin_read);
      if (margin_read != 0) fail($sformatf("ALARM is %h at the end", margin_read));
      check_counters();
    endtask

    // run selection
    bit monitoring;


    // SRAM pin checker: the macro models post every strobe, which must be one that the bench's traffic asks for
    int sram_epoch;
    int sram_bank_expected[bit [31:0]][$];
    int sram_budget[fhb_sram_watch_pkg::UNITS];
    int sram_writes[fhb_sram_watch_pkg::UNITS];
    int sram_reads[fhb_sram_watch_pkg::UNITS];
    int sram_bist_accesses;
    int sram_shift_strobes;
    int sram_iq_frames;

    function void sram_sync_epoch(int epoch);
      if (epoch == sram_epoch) return;
      sram_epoch = epoch;
      sram_bank_expected.delete();
      foreach (sram_budget[u]) sram_budget[u] = 0;
      sram_iq_frames = 0;
    endfunction

    function bit [31:0] sram_payload_word(ref byte unsigned b[$], input int at);
      bit [31:0] word;
      for (int k = 0; k < 4; k++) word[8*k +: 8] = (at + k < b.size()) ? b[at + k] : 8'h00;
      return word;
    endfunction

    // the payload words that a frame can write, at the ring words that the model gives where it has the session
    function void sram_expect_item(fhb_ingress_item item);
      bit [15:0] ethertype;
      int header;
      int start;
      int words;
      int base;
      int address;
      bit [31:0] word;
      fhb_session s;
      fhb_rma_request request;
      sram_sync_epoch(fhb_sram_watch_pkg::epoch);
      request = item.request;
      if (request != null) begin
        if (!request.write) return;
        if (request.address >= REG_CW_BASE && request.address < REG_CW_BASE + 4 * BF_PER_HF)
          sram_budget[fhb_sram_watch_pkg::UNIT_CW] += (request.length + 3) / 4;
        if (request.address >= REG_MAP_BASE && request.address < REG_MAP_BASE + 8 * BF_PER_HF)
          sram_budget[fhb_sram_watch_pkg::UNIT_MAP] += (request.length + 3) / 4;
        if (request.address == REG_CONTROL && request.data.size() == 4 && request.data[3][0])
          fork
            begin
              while (request.t_response == 0) @(posedge pins.core_clk);
              fhb_sram_watch_pkg::epoch++;
            end
          join_none
        return;
      end
      if (item.bytes.size() < 22) return;
      header = ({item.bytes[12], item.bytes[13]} == 16'h8100) ? 18 : 14;
      ethertype = {item.bytes[header - 2], item.bytes[header - 1]};
      if (ethertype != ETHERTYPE_ECPRI && ethertype != ETHERTYPE_ROE) return;
      sram_iq_frames++;
      for (int u = 8; u < 10; u++) sram_budget[u]++;
      start = header + 8;
      words = (item.bytes.size() - start + 3) / 4;
      s = item.session;
      if (s != null && words > s.length_words) words = s.length_words;
      base = (s != null) ? s.ring_base + (item.packet % s.extents) * s.length_words : -1;
      // a frame cut after the first beat of a word, at an error or a full ingress FIFO, writes that half alone
      for (int w = 0; w < words; w++) begin
        address = (base < 0) ? -1 : (base + w) % 4096;
        word = sram_payload_word(item.bytes, start + 4 * w);
        sram_bank_expected[word].push_back(address);
        if (word[31:16] != 0) sram_bank_expected[{16'h0, word[15:0]}].push_back(address);
      end
    endfunction

    function void sram_check(fhb_sram_watch_pkg::fhb_sram_access a);
      string where;
      int address;
      int found;
      where = $sformatf("%s %s %s of word %0d at %0.3f ns", fhb_sram_watch_pkg::unit_name(a.unit),
                        a.bist ? "BIST" : (a.port == 0 ? "port A" : "port B"), a.write ? "write" : "read",
                        a.address, a.at_ns);
      if (a.unit < 0) begin
        fail($sformatf("SRAM access in an instance of no known unit: %s", fhb_sram_watch_pkg::unknown_name));
        return;
      end
      // scan shift moves the chains through the wrappers' registers, and the specification promises no state after it
      if (a.scan_en) begin
        sram_shift_strobes++;
        return;
      end
      if (a.write) sram_writes[a.unit]++;
      else sram_reads[a.unit]++;
      if (a.in_reset) begin
        fail($sformatf("%s while rst_n is low", where));
        return;
      end
      if (a.bist) begin
        sram_bist_accesses++;
        if (!a.test_mode) fail($sformatf("%s outside test mode", where));
        return;
      end
      sram_sync_epoch(a.epoch);
      if (!a.write) return;
      if (a.unit < 8) begin
        address = 512 * a.unit + a.address;
        found = -1;
        if (sram_bank_expected.exists(a.data[31:0])) begin
          foreach (sram_bank_expected[a.data[31:0]][i]) begin
            if (sram_bank_expected[a.data[31:0]][i] == address) found = i;
            else if (found < 0 && sram_bank_expected[a.data[31:0]][i] < 0) found = i;
          end
          if (found < 0)
            fail($sformatf("%s: data %h belongs at pool word %0d", where, a.data[31:0], sram_bank_expected[a.data[31:0]][0]));
        end else begin
          fail($sformatf("%s: data %h is no payload word of a frame sent since reset that has not been written", where, a.data[31:0]));
        end
        if (found >= 0) begin
          sram_bank_expected[a.data[31:0]].delete(found);
          if (sram_bank_expected[a.data[31:0]].size() == 0) sram_bank_expected.delete(a.data[31:0]);
        end
        return;
      end
      if (sram_budget[a.unit] <= 0) fail($sformatf("%s without a request that writes it", where));
      else sram_budget[a.unit]--;
    endfunction

    // Strobes in reset are judged an edge later, with the others of their edge. The simulator applies an
    // asynchronous reset only on an edge, so from a random start a domain whose reset net starts low keeps
    // its start state until the first clock edge. A read or BIST strobe at the run's first edge in reset
    // shows that, and the strobes of that edge are then passed over.
    fhb_sram_watch_pkg::fhb_sram_access sram_held[$];
    int sram_edges_excused;

    function void sram_judge_held(bit all);
      fhb_sram_watch_pkg::fhb_sram_access group[$];
      bit unreset;
      while (sram_held.size() > 0 && (all || sram_held[0].at_ns < $realtime)) begin
        group = {};
        unreset = 0;
        while (sram_held.size() > 0 && sram_held[0].at_ns == (group.size() ? group[0].at_ns : sram_held[0].at_ns)
               && (all || sram_held[0].at_ns < $realtime)) begin
          group.push_back(sram_held.pop_front());
          if (group[$].read || group[$].bist) unreset = 1;
        end
        if (unreset && group[0].epoch == 1 && group[0].at_ns < pins.core_period && sram_edges_excused == 0) begin
          sram_edges_excused++;
          note($sformatf("%0d SRAM strobes at %0.3f ns, before the simulator applied the first reset", group.size(),
                         group[0].at_ns));
          continue;
        end
        foreach (group[i]) sram_check(group[i]);
      end
    endfunction

    function void sram_drain();
      fhb_sram_watch_pkg::fhb_sram_access a;
      while (fhb_sram_watch_pkg::accesses.size() > 0) begin
        a = fhb_sram_watch_pkg::accesses.pop_front();
        if (a.in_reset) sram_held.push_back(a);
        else sram_check(a);
      end
      sram_judge_held(0);
    endfunction

    function void sram_report();
      string text;
      int total;
      sram_drain();
      sram_judge_held(1);
      total = 0;
      text = "";
      for (int u = 0; u < fhb_sram_watch_pkg::UNITS; u++) begin
        total += sram_writes[u] + sram_reads[u];
        text = {text, $sformatf(" %0d/%0d", sram_writes[u], sram_reads[u])};
      end
      note($sformatf("SRAM pins: writes/reads by unit%s, %0d BIST accesses, %0d strobes in scan shift not judged", text,
                     sram_bist_accesses, sram_shift_strobes));
      if (fhb_sram_watch_pkg::unknown_instances != 0)
        fail($sformatf("%0d SRAM instances of no known unit, such as %s", fhb_sram_watch_pkg::unknown_instances,
                       fhb_sram_watch_pkg::unknown_name));
      if (total == 0) fail("the SRAM models posted no access, so the SRAM pin checker saw nothing");
    endfunction

    // BIST fault passes: one forced read fault, and the status pins must show the failure
    task bist_fault_pass(int unit, int address, int bit_index, int kind, int from_read);
      longint start;
      longint done_at;
      bit fail_at_done;
      string what;
      string change;
      change = "flipped";
      if (kind == fhb_sram_watch_pkg::FAULT_STUCK_0) change = "stuck at 0";
      if (kind == fhb_sram_watch_pkg::FAULT_STUCK_1) change = "stuck at 1";
      what = $sformatf("%s word %0d bit %0d %s from read %0d", fhb_sram_watch_pkg::unit_name(unit), address, bit_index,
                       change, from_read);
      fhb_sram_watch_pkg::set_fault(unit, address, bit_index, kind, from_read);
      @(negedge pins.core_clk);
      pins.bist_start = 1;
      start = pins.cycle;
      wait_cycles(8);
      pins.bist_start = 0;
      if (pins.status != 2'b00) fail($sformatf("status is %b after a new BIST start", pins.status));
      wait_status(0, 1, 8000, $sformatf("memory BIST did not finish with %s", what));
      done_at = pins.cycle;
      fail_at_done = pins.status[1];
      wait_status(1, 1, 16, $sformatf("memory BIST did not report %s", what));
      if (fail_at_done) note($sformatf("BIST with %s: done after %0d cycles, fail with done", what, done_at - start));
      else note($sformatf("BIST with %s: done after %0d cycles, fail %0d cycles after done", what, done_at - start,
                          pins.cycle - done_at));
      if (fhb_sram_watch_pkg::fault.reads < from_read)
        fail($sformatf("BIST read the faulty word only %0d times with %s", fhb_sram_watch_pkg::fault.reads, what));
      fhb_sram_watch_pkg::clear_fault();
      wait_cycles(16);
      if (pins.status != 2'b11) fail($sformatf("status is %b after BIST with %s", pins.status, what));
    endtask

    // one pass for each macro kind, and faults that only the last element's reads (r0 up) show
    task bist_fault_passes();
      bist_fault_pass(fhb_sram_watch_pkg::UNIT_CW, 37, 5, fhb_sram_watch_pkg::FAULT_STUCK_1, 1);
      bist_fault_pass(fhb_sram_watch_pkg::UNIT_MAP, 200, 63, fhb_sram_watch_pkg::FAULT_STUCK_0, 1);
      bist_fault_pass(9, 255, 17, fhb_sram_watch_pkg::FAULT_FLIP, 1);
      bist_fault_pass(5, 300, 0, fhb_sram_watch_pkg::FAULT_STUCK_1, 1);
      bist_fault_pass(2, 510, 31, fhb_sram_watch_pkg::FAULT_FLIP, 5);
      bist_fault_pass(7, 511, 8, fhb_sram_watch_pkg::FAULT_FLIP, 5);
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      $display("test %s, core period %0.3f ns", test_name, pins.core_period);
      foreach (flow_eth[f]) begin
        flow_eth[f] = new;
        flow_eth[f].src = 48'h02_AA_BB_CC_10_00 + f;
        flow_eth[f].vlan = f[0];
        flow_eth[f].tci = 16'h2000 + f;
      end
      drive_idle();
      pins.test_mode = 0;
      pins.scan_en = 0;
      pins.scan_in = 0;
      pins.bist_start = 0;
      pins.frame_sync = 0;
      unstick();

      // a falling edge of rst_n before the first clock edge resets every flip-flop whatever its start state
      pins.rst_n = 1;
      #1;
      pins.rst_n = 0;

      monitoring = 1;
      fork
        ingress_driver();
      join_none
      case (test_name)
        "workload": test_workload();
        "jumbo": test_jumbo();
        "loss": begin
          test_loss();
          test_short();
          test_reopen();
        end
        "map": begin
          test_map();
          test_stale_descriptor();
        end
        "rma_flood": test_rma_flood();
        "wrap": test_wrap();
        "resets": begin
          test_slip();
          test_resets();
        end
        "mbist": begin
          test_mbist();
          test_short_overflow();
        end
        "sync": test_sync();
        "registers": begin
          test_registers();
          test_short_reset();
        end
        "race": begin
          test_race();
          test_short_core_reset();
        end
        "descriptors": test_descriptors();
        "short": test_short();
        "reopen": test_reopen();
        "stale_descriptor": test_stale_descriptor();
        "short_overflow": test_short_overflow();
        "short_reset": test_short_reset();
        "short_core_reset": test_short_core_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    endtask
endclass

module gilmer_fhb_tb;
  fhb_bench_pins pins ();

  // logic that a pin feeds combinationally is left stale in Verilator when a class writes the pin
  // through the virtual interface, so the chip takes the mode pins from copies made here
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always @(negedge pins.core_clk) begin
    test_mode <= pins.test_mode;
    scan_en <= pins.scan_en;
  end

  gilmer_fhb dut (
    .eth_rx_data(pins.eth_rx_data),
    .eth_rx_valid(pins.eth_rx_valid),
    .eth_rx_last(pins.eth_rx_last),
    .eth_rx_error(pins.eth_rx_error),
    .eth_rx_clk(pins.eth_rx_clk),
    .cpri_clk(pins.cpri_clk),
    .cpri_tx_k(pins.cpri_tx_k),
    .cpri_tx_data(pins.cpri_tx_data),
    .ret_data(pins.ret_data),
    .ret_valid(pins.ret_valid),
    .ret_last(pins.ret_last),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out),
    .bist_start(pins.bist_start),
    .core_clk(pins.core_clk),
    .rst_n(pins.rst_n),
    .frame_sync(pins.frame_sync),
    .status(pins.status)
  );

  // core_clk and cpri_clk come from one reference at exactly 2:1
  initial begin
    void'($value$plusargs("period_ns=%f", pins.core_period));
    pins.core_clk = 0;
    forever #(pins.core_period / 2.0) pins.core_clk = ~pins.core_clk;
  end

  initial begin
    pins.cpri_clk = 0;
    forever begin
      @(posedge pins.core_clk);
      #(pins.core_period * 0.3);
      if (pins.cpri_skip > 0) pins.cpri_skip--;
      else pins.cpri_clk = ~pins.cpri_clk;
      if (pins.cpri_extra > 0) begin
        #(pins.core_period * 0.5);
        pins.cpri_clk = ~pins.cpri_clk;
        pins.cpri_extra--;
      end
    end
  end

  initial begin
    pins.eth_rx_clk = 0;
    #(3.3);
    forever #(pins.eth_period / 2.0) pins.eth_rx_clk = ~pins.eth_rx_clk;
  end

  initial pins.cycle = 0;
  always @(posedge pins.core_clk) pins.cycle <= pins.cycle + 1;

  fhb_bench bench;

  // the monitors sample here, where Verilator schedules them far faster than waits inside a class
  always @(posedge pins.core_clk) if (bench != null && bench.monitoring) bench.pin_sample();
  always @(posedge pins.eth_rx_clk) if (bench != null && bench.monitoring) bench.return_sample();
  always @(posedge pins.cpri_clk) if (bench != null && bench.monitoring) bench.cpri_sample();

  // the SRAM models stamp each access with the reset and mode pins, and a new reset starts a new epoch
  always @(pins.rst_n) begin
    if (pins.rst_n !== 1'b1 && !fhb_sram_watch_pkg::reset_low) fhb_sram_watch_pkg::epoch++;
    fhb_sram_watch_pkg::reset_low = pins.rst_n !== 1'b1;
  end
  always @(test_mode) fhb_sram_watch_pkg::test_mode = test_mode;
  always @(scan_en) fhb_sram_watch_pkg::scan_en = scan_en;
  always @(posedge pins.core_clk) if (bench != null) bench.sram_drain();

  initial begin
    bench = new;
    bench.pins = pins;
    bench.run();
  end
endmodule

package upa_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import upa_model_pkg::*;

  // SENSOR FRAME FAULTS
  localparam int FAULT_NONE    = 0;
  localparam int FAULT_CRC     = 1;
  localparam int FAULT_SYMBOL  = 2;
  localparam int FAULT_NUMBER  = 3;

  // COMMAND NIBBLES THAT MAKE THE SENSOR MISBEHAVE
  localparam logic [3:0] CMD_BAD_CRC    = 4'hE;
  localparam logic [3:0] CMD_BAD_SYMBOL = 4'hD;
  localparam logic [3:0] CMD_SILENT     = 4'hC;

  // EVENT TIMING BOUNDS, CYCLES FROM THE END OF THE FRAME'S LAST CHIP TO THE WORD'S SLOT
  localparam int WORD_LATENCY_MIN = -128;
  localparam int WORD_LATENCY_MAX = 256;

  typedef struct {
    echo_event_t e;
    longint frame_end = 0;     // bench cycle at the end of the carrying frame, or of the SLOT's broadcast read
    longint brc_start = 0;     // window-start markers: start of that broadcast read
    bit lossy = 0;
    bit optional = 0;
  } event_expect_t;

  typedef struct {
    logic [3:0] status = '0;
    logic [31:0] frame = '0;
    bit check_frame = 0;
    bit optional = 0;
  } response_expect_t;

  typedef struct {
    int address = 0;
    logic [31:0] value = '0;
    logic [31:0] mask = '0;
    string       capture;
    bit optional = 0;
    longint time_edge = 0;    // TIME reads: core cycle of the packet's last SPI edge, else -1
  } register_expect_t;

  typedef struct {
    envelope_expect item;
    bit lossy = 0;
    bit optional = 0;
    bit unknown_ok = 0;
  } envelope_expect_t;

  typedef struct {
    longint slot_end = 0;
    longint word_slot[int];
  } frame_timing_t;

  // HOST PACKETS
  localparam int PKT_NOP         = 0;
  localparam int PKT_TOP_WRITE   = 1;
  localparam int PKT_TOP_READ    = 2;
  localparam int PKT_BUS_MESSAGE = 3;
  localparam int PKT_BAD         = 4;

  class host_action;
    int kind = 0;
    int first_word = 0;
    int last_word = 0;
    int bus = 0;
    int address = 0;
    logic [31:0] data = '0;
    logic [63:0] message = '0;
    bit explicit = 0;      // reads: value and mask given by the test
    logic [31:0] value = '0;
    logic [31:0] mask = '0;
    string       capture;
    bit ignored = 0;       // dropped at the router by the test's own knowledge
    bit overrun = 0;       // dropped because the bus's queue is full
  endclass

  class spi_request;
    logic [31:0] words[$];
    host_action  actions[$];
    int cut_bits = 0;
    real         lead_ns = 100.0;
    real         gap_ns = 100.0;
    bit done = 0;

    function host_action add(input int kind, input logic [31:0] header, input int extra);
      host_action a;
      a = new();
      a.kind = kind;
      a.first_word = words.size();
      a.last_word = words.size() + extra;
      words.push_back(header);
      actions.push_back(a);
      return a;
    endfunction

    function void nop(input int count = 1);
      for (int k = 0; k < count; k++) begin
        void'(add(PKT_NOP, 32'h0, 0));
      end
    endfunction

    function void top_write(input int address, input logic [31:0] data);
      host_action a;
      a = add(PKT_TOP_WRITE, {4'h1, 12'd0, address[15:0]}, 1);
      a.address = address;
      a.data = data;
      words.push_back(data);
    endfunction

    function host_action top_read(input int address, input string capture = "");
      host_action a;
      a = add(PKT_TOP_READ, {4'h2, 12'd0, address[15:0]}, 0);
      a.address = address;
      a.capture = capture;
      return a;
    endfunction

    function void top_read_value(input int address, input logic [31:0] value, input logic [31:0] mask,
                                 input string capture = "");
      host_action a;
      a = top_read(address, capture);
      a.explicit = 1;
      a.value = value;
      a.mask = mask;
    endfunction

    function host_action bus(input int b, input logic [63:0] message);
      host_action a;
      a = add(PKT_BUS_MESSAGE, {4'h3, 2'd0, b[1:0], 24'd0}, 2);
      a.bus = b;
      a.message = message;
      words.push_back(message[63:32]);
      words.push_back(message[31:0]);
      return a;
    endfunction

    function void reg_write(input int b, input int address, input logic [31:0] data);
      void'(bus(b, msg_reg_write(address, data)));
    endfunction

    function host_action reg_read(input int b, input int address, input string capture = "");
      host_action a;
      a = bus(b, msg_reg_read(address));
      a.capture = capture;
      return a;
    endfunction

    function void reg_read_value(input int b, input int address, input logic [31:0] value, input logic [31:0] mask,
                                 input string capture = "");
      host_action a;
      a = reg_read(b, address, capture);
      a.explicit = 1;
      a.value = value;
      a.mask = mask;
    endfunction

    function void bad(input logic [31:0] header);
      void'(add(PKT_BAD, header, 0));
    endfunction
  endclass

  typedef class sensor_bus;
  sensor_bus buses[4];

  class bench_env;
    partition_model parts[4];
    top_model top;

    real period_ns = 8.695;
    real first_edge_ns = 0.0;

    // Core cycle of the last rising edge of clk, from the simulation time.
    function longint now();
      return longint'($floor(($realtime - first_edge_ns) / period_ns + 1.0e-6));
    endfunction
    int errors = 0;
    int checks[string];
    bit verbose = 0;

    // expected records
    event_expect_t    event_q[4][$];
    response_expect_t response_q[4][$];
    register_expect_t bus_reg_q[4][$];
    envelope_expect_t envelope_q[4][$];
    register_expect_t top_reg_q[$];
    logic [31:0] captured[string];

    // loss accounting while a test lets the FIFO or receivers drop
    int lost_events = 0;
    int lost_envelopes = 0;
    bit lossy_mode = 0;

    // record parser
    logic [31:0] record[$];
    int record_left = 0;
    int status_left = 0;
    int fifo_words = 0;
    int records_seen[int];

    // status word
    logic [31:0] last_status = '0;
    int status_count = 0;
    bit flags_known = 0;
    logic [6:0] flags_expected = '0;

    // TIME against bench cycles: TIME = cycle + offset, offset within [offset_low, offset_high]
    longint time_offset_low = 0;
    longint time_offset_high = 0;
    bit time_known = 0;
    longint latency_min = 1000000;
    longint latency_max = -1000000;

    // timing of frames and words, per bus
    longint frame_end[4][int];
    longint word_slot[4][longint];
    longint marker_slot[4][longint];
    longint brc_end[4] = '{default: 0};
    longint brc_start_now = 0;
    bit event_stamps[4][longint];

    // sensor stimulus
    word_list_t profile[4][3];
    int measure_index[4][3] = '{default: '{default: 0}};
    int fault_next[4][3] = '{default: '{default: 0}};
    logic [15:0] quiet_word = '0;
    int response_delay = 0;
    int profile_mode[4][3] = '{default: '{default: 0}};   // 0 fixed, 1 new random echoes at every window start
    int echo_count[4][3] = '{default: '{default: 0}};     // most echoes in one random window

    // host commands to each bus, in order
    logic [23:0] tx_pending[4][$];

    // schedule
    int sched_mask[4][$];
    int sched_interval[4][$];
    longint last_brc_start[4] = '{default: 0};
    int last_interval[4] = '{default: 0};
    bit schedule_running[4] = '{default: 0};
    bit schedule_stopped[4] = '{default: 0};    // sync_stop since the last plan
    int brc_count[4] = '{default: 0};
    longint next_slot_cycle[4] = '{default: 0};

    function new();
      for (int b = 0; b < 4; b++) begin
        parts[b] = new(b);
      end
      top = new();
      quiet_word = 16'h1111;
      response_delay = 96;
      flags_known = 1;
      flags_expected = 0;
      time_known = 0;
      for (int b = 0; b < 4; b++) begin
        next_slot_cycle[b] = -1;
      end
    endfunction

    // REPORTING
    function void check(input bit ok, input string what, input string detail);
      checks[what] = checks.exists(what) ? checks[what] + 1 : 1;
      if (!ok) begin
        errors++;
        if (errors <= 60) begin
          $display("MISMATCH [%0d] %s: %s", now(), what, detail);
        end
      end
    endfunction

    function void note(input string what);
      checks[what] = checks.exists(what) ? checks[what] + 1 : 1;
    endfunction

    function void summary();
      if (latency_max > -1000000) begin
        $display("word slot after the frame's last chip: %0d to %0d cycles (TIME offset known to %0d cycles)",
                 latency_min, latency_max, time_offset_high - time_offset_low);
      end
      foreach (checks[k]) begin
        $display("CHECKED %-34s %0d", k, checks[k]);
      end
    endfunction

    // HOST PACKET TAKES EFFECT
    bit packet_open = 0;

    function void apply(input host_action a, input longint edge_cycle);
      register_expect_t r;
      bit known;
      int op;
      if (a.overrun) begin
        flags_expected[a.bus] = 1'b1;
        top.queue_overruns[a.bus]++;
      end
      if (verbose) begin
        $display("[%0d] packet kind %0d bus %0d message %016x address %0x", now(), a.kind, a.bus, a.message, a.address);
      end
      if (a.ignored || a.overrun) begin
        return;
      end
      case (a.kind)
        PKT_TOP_WRITE: begin
          if (a.address == TR_ERROR_FLAGS) begin
            flags_expected = flags_expected & ~a.data[6:0];
          end
          // A soft reset clears the partition within 20 cycles; its outputs are not judged meanwhile.
          if (a.address == TR_BUS_RESET) begin
            for (int b = 0; b < 4; b++) begin
              if (a.data[b]) begin
                mark_optional(b);
                partition_reset(b);
                buses[b].abort();
                buses[b].resume_at = now() + 8;
              end
            end
          end
          top.write(a.address, a.data);
        end
        PKT_TOP_READ: begin
          r.address = a.address;
          r.capture = a.capture;
          r.optional = 0;
          r.time_edge = (a.address == TR_TIME) ? edge_cycle : -1;
          if (a.explicit) begin
            r.value = a.value;
            r.mask = a.mask;
          end else if (a.address == TR_ERROR_FLAGS) begin
            r.value = {25'd0, flags_expected};
            r.mask = flags_known ? 32'hFFFFFFFF : 32'h0;
          end else begin
            r.value = top.read(a.address, known);
            r.mask = known ? 32'hFFFFFFFF : 32'h0;
          end
          top_reg_q.push_back(r);
        end
        PKT_BUS_MESSAGE: begin
          op = int'(a.message[63:60]);
          case (op)
            1: parts[a.bus].reg_write(int'(a.message[47:32]), a.message[31:0]);
            2: begin
              if (a.explicit) begin
                expect_bus_reg_value(a.bus, int'(a.message[47:32]), a.value, a.mask, a.capture);
              end else begin
                expect_bus_reg(a.bus, int'(a.message[47:32]), a.capture);
              end
            end
            3: parts[a.bus].thr_write(int'(a.message[57:56]), int'(a.message[36:32]), a.message[31:0]);
            4: parts[a.bus].thr_apply(a.message[2:0]);
            5: begin
              if (a.message[57:56] == 2'd3) begin
                parts[a.bus].message_errors++;
              end else begin
                expect_envelope(a.bus, int'(a.message[57:56]), int'(a.message[15:8]), int'(a.message[7:0]));
              end
            end
            6: tx_pending[a.bus].push_back(a.message[23:0]);
            default: begin
              top.packet_errors++;
              flags_expected[4] = 1'b1;
            end
          endcase
        end
        PKT_BAD: begin
          top.packet_errors++;
          flags_expected[4] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    // RESETS
    function void core_reset();
      for (int b = 0; b < 4; b++) begin
        partition_reset(b);
        schedule_running[b] = 0;
        next_slot_cycle[b] = -1;
        tx_pending[b].delete();
      end
      top.reset();
      for (int b = 0; b < 4; b++) begin
        event_stamps[b].delete();
        word_slot[b].delete();
        marker_slot[b].delete();
      end
      forget_all();
      record.delete();
      record_left = 0;
      status_left = 0;
      flags_expected = 0;
      flags_known = 1;
      time_known = 0;
      packet_open = 0;
      status_count = 0;
    endfunction

    function void partition_reset(input int b);
      parts[b].reset();
      for (int s = 0; s < 3; s++) begin
        measure_index[b][s] = 0;
        fault_next[b][s] = FAULT_NONE;
      end
    endfunction

    // Records of bus b that were due before a reset may be lost from their end.
    function void mark_optional(input int b);
      foreach (event_q[b][k]) begin
        event_q[b][k].optional = 1;
      end
      foreach (envelope_q[b][k]) begin
        envelope_q[b][k].optional = 1;
      end
      foreach (response_q[b][k]) begin
        response_q[b][k].optional = 1;
      end
      foreach (bus_reg_q[b][k]) begin
        bus_reg_q[b][k].optional = 1;
      end
    endfunction

    function void forget_all();
      for (int b = 0; b < 4; b++) begin
        event_q[b].delete();
        response_q[b].delete();
        bus_reg_q[b].delete();
        envelope_q[b].delete();
      end
      top_reg_q.delete();
    endfunction

    // TIME CALIBRATION
    // A TOP_READ of TIME is handled 1 to 8 cycles after the last SPI edge of its packet.
    function void time_sample(input logic [31:0] value, input longint edge_cycle);
      longint low;
      longint high;
      low = longint'(value) - edge_cycle - 8;
      high = longint'(value) - edge_cycle - 1;
      if (!time_known) begin
        time_offset_low = low;
        time_offset_high = high;
        time_known = 1;
      end else begin
        if (low > time_offset_low) begin
          time_offset_low = low;
        end
        if (high < time_offset_high) begin
          time_offset_high = high;
        end
        check(time_offset_low <= time_offset_high, "TIME against clock cycles",
              $sformatf("TIME readings are not one cycle per clock (offset %0d..%0d)", time_offset_low,
                        time_offset_high));
      end
    endfunction

    // SENSOR STIMULUS
    function void set_profile(input int b, input int s, input word_list_t words);
      profile[b][s] = words;
    endfunction

    // Low background codes with a few runs of strong codes.
    function word_list_t echo_profile(input int count, input int echoes);
      word_list_t words;
      logic [3:0] codes[$];
      int position;
      int length;
      for (int i = 0; i < 4 * count; i++) begin
        codes.push_back(4'($urandom_range(0, 5)));
      end
      for (int k = 0; k < echoes; k++) begin
        position = $urandom_range(0, 4 * count - 1);
        length = $urandom_range(1, 6);
        for (int i = position; i < position + length && i < 4 * count; i++) begin
          codes[i] = 4'($urandom_range(9, 15));
        end
      end
      for (int w = 0; w < count; w++) begin
        words.push_back({codes[4 * w], codes[4 * w + 1], codes[4 * w + 2], codes[4 * w + 3]});
      end
      return words;
    endfunction

    function word_list_t next_words(input int b, input int s, input int count);
      word_list_t words;
      for (int k = 0; k < count; k++) begin
        if (measure_index[b][s] < profile[b][s].size()) begin
          words.push_back(profile[b][s][measure_index[b][s]]);
        end else begin
          words.push_back(quiet_word);
        end
        measure_index[b][s]++;
      end
      return words;
    endfunction

    // A scheduled broadcast read has begun: its SLOT has started the windows of the planned mask, so
    // register writes that arrive after this point belong to the next window.
    bit window_started_early[4] = '{default: 0};

    function void broadcast_begins(input int b, input longint start);
      window_started_early[b] = 0;
      if (schedule_running[b] && sched_mask[b].size() > 0) begin
        if (verbose) begin
          $display("[%0d] bus %0d slot mask %0d begins", now(), b, sched_mask[b][0]);
        end
        parts[b].window_start(3'(sched_mask[b][0]));
        brc_start_now = start;
        take_events(b, start + 16 * parts[b].bit_cycles());
        window_started_early[b] = 1;
      end
    endfunction

    // BROADCAST READ SEEN ON BUS b
    function void broadcast_seen(input int b, input logic [2:0] mask, input longint start, input longint stop);
      longint expected_gap;
      brc_end[b] = stop;
      brc_count[b]++;
      for (int s = 0; s < 3; s++) begin
        if (mask[s]) begin
          measure_index[b][s] = 0;
          if (profile_mode[b][s] == 1) begin
            profile[b][s] = echo_profile(parts[b].win_words(s), echo_count[b][s]);
          end
        end
      end
      if (schedule_running[b] && sched_mask[b].size() > 0) begin
        check(mask == sched_mask[b][0][2:0], "slot mask from the slot table",
              $sformatf("bus %0d broadcast read mask %0d, slot table %0d", b, mask, sched_mask[b][0]));
        if (last_brc_start[b] >= 0) begin
          expected_gap = last_interval[b];
          check(start - last_brc_start[b] >= expected_gap - 2 && start - last_brc_start[b] <= expected_gap + 2,
                "slot interval", $sformatf("bus %0d broadcast reads %0d cycles apart, interval %0d", b,
                                           start - last_brc_start[b], expected_gap));
        end
        last_interval[b] = (sched_interval[b][0] == 0) ? 1 : sched_interval[b][0];
        last_brc_start[b] = start;
        // A slot that fired just before sync_stop can end after it, and no slot follows it.
        next_slot_cycle[b] = schedule_stopped[b] ? -1 : start + last_interval[b];
        void'(sched_mask[b].pop_front());
        void'(sched_interval[b].pop_front());
      end else begin
        check(!schedule_running[b], "slot table sequence",
              $sformatf("bus %0d broadcast read past the end of its schedule", b));
      end
      if (verbose) begin
        $display("[%0d] bus %0d broadcast read mask %0d, %0d..%0d", now(), b, mask, start, stop);
      end
      if (!window_started_early[b]) begin
        parts[b].window_start(mask);
        brc_start_now = start;
        take_events(b, stop);
      end
      window_started_early[b] = 0;
    endfunction

    // Expected slot sequence of bus b from entry 0, for count slots.
    function void plan_schedule(input int b, input int count);
      int entry;
      logic [31:0] word;
      sched_mask[b].delete();
      sched_interval[b].delete();
      entry = 0;
      for (int k = 0; k < count + 64; k++) begin
        word = top.slot_table[64 * b + entry];
        if (!word[31]) begin
          break;
        end
        sched_mask[b].push_back(int'(word[30:28]));
        sched_interval[b].push_back(int'(word[21:0]));
        entry = int'(word[27:22]);
      end
      last_brc_start[b] = -1;
      schedule_running[b] = 1;
      schedule_stopped[b] = 0;
      next_slot_cycle[b] = -1;
    endfunction

    function void schedule_stop();
      for (int b = 0; b < 4; b++) begin
        schedule_stopped[b] = 1;
        next_slot_cycle[b] = -1;
      end
    endfunction

    // PERIODIC-SLOT FRAME SENT ON BUS b
    function void pdcm_sent(input int b, input int number, input word_list_t words, input int fault,
                            input longint stop);
      int serial;
      serial = parts[b].frame_serial + 1;
      frame_end[b][serial] = stop;
      if (verbose) begin
        $display("[%0d] bus %0d frame %0d number %0d fault %0d words %p", now(), b, serial, number, fault, words);
      end
      parts[b].pdcm_frame(number, words, fault == FAULT_NONE);
      take_events(b, stop);
    endfunction

    function void take_events(input int b, input longint stop);
      event_expect_t x;
      echo_event_t found[$];
      found = parts[b].events;
      parts[b].events.delete();
      foreach (found[k]) begin
        x.e = found[k];
        x.frame_end = (x.e.frame < 0) ? stop : frame_end[b][x.e.frame];
        x.brc_start = brc_start_now;
        x.lossy = lossy_mode;
        x.optional = 0;
        event_q[b].push_back(x);
        note("events predicted");
        if (verbose) begin
          $display("[%0d] bus %0d expect event sensor %0d start %0d end %0d peak %0d area %0d closer %0d frame %0d word %0d",
                   now(), b, x.e.sensor, x.e.start, x.e.stop, x.e.peak, x.e.area, x.e.closer, x.e.frame, x.e.word);
        end
      end
    endfunction

    // COMMAND FRAME SEEN ON BUS b. Returns the response to send.
    function bit command_seen(input int b, input logic [31:0] frame, output logic [31:0] answer,
                              output int fault);
      logic [23:0] content;
      response_expect_t r;
      content = frame[31:8];
      check(tx_pending[b].size() > 0 && tx_pending[b][0] == content, "command frames in order",
            $sformatf("bus %0d command %06x, expected %06x", b, content,
                      (tx_pending[b].size() > 0) ? tx_pending[b][0] : 24'hxxxxxx));
      if (tx_pending[b].size() > 0) begin
        void'(tx_pending[b].pop_front());
      end
      fault = FAULT_NONE;
      r.optional = 0;
      r.check_frame = 1;
      if (content[23:20] < 1 || content[23:20] > 3 || content[19:16] == CMD_SILENT) begin
        r.status = 3;
        r.frame = 0;
        r.check_frame = 0;
        response_q[b].push_back(r);
        parts[b].crm_errors++;
        return 0;
      end
      answer = response_frame(content[23:20], content[19:16], content[15:0] ^ 16'h5A5A ^ {14'd0, b[1:0]});
      r.status = 0;
      if (content[19:16] == CMD_BAD_CRC) begin
        answer[7:0] = answer[7:0] ^ 8'h24;
        r.status = 1;
        fault = FAULT_CRC;
      end else if (content[19:16] == CMD_BAD_SYMBOL) begin
        r.status = 2;
        r.check_frame = 0;
        fault = FAULT_SYMBOL;
      end
      if (r.status != 0) begin
        parts[b].crm_errors++;
      end
      r.frame = answer;
      response_q[b].push_back(r);
      return 1;
    endfunction

    // HOST SIDE EXPECTATIONS
    function void expect_bus_reg(input int b, input int address, input string capture = "");
      register_expect_t r;
      bit known;
      r.address = address;
      r.value = parts[b].reg_read(address, known);
      r.mask = known ? 32'hFFFFFFFF : 32'h0;
      r.capture = capture;
      r.optional = 0;
      r.time_edge = -1;
      bus_reg_q[b].push_back(r);
    endfunction

    function void expect_bus_reg_value(input int b, input int address, input logic [31:0] value,
                                       input logic [31:0] mask, input string capture = "");
      register_expect_t r;
      r.address = address;
      r.value = value;
      r.mask = mask;
      r.capture = capture;
      r.optional = 0;
      r.time_edge = -1;
      bus_reg_q[b].push_back(r);
    endfunction

    function void expect_top_value(input int address, input logic [31:0] value, input logic [31:0] mask,
                                   input string capture = "");
      register_expect_t r;
      r.address = address;
      r.value = value;
      r.mask = mask;
      r.capture = capture;
      r.optional = 0;
      r.time_edge = -1;
      top_reg_q.push_back(r);
    endfunction

    bit envelope_unknown_ok = 0;     // words never written since reset are checked for index and order only

    function void expect_envelope(input int b, input int s, input int first, input int count);
      envelope_expect block[$];
      envelope_expect_t x;
      parts[b].env_read(s, first, count, block);
      foreach (block[k]) begin
        x.item = block[k];
        x.lossy = lossy_mode;
        x.optional = 0;
        x.unknown_ok = envelope_unknown_ok;
        envelope_q[b].push_back(x);
      end
    endfunction

    function int pending_required();
      int count;
      count = top_reg_q.size();
      for (int b = 0; b < 4; b++) begin
        foreach (event_q[b][k]) count += (event_q[b][k].optional || event_q[b][k].lossy) ? 0 : 1;
        foreach (response_q[b][k]) count += response_q[b][k].optional ? 0 : 1;
        foreach (bus_reg_q[b][k]) count += bus_reg_q[b][k].optional ? 0 : 1;
        foreach (envelope_q[b][k]) count += (envelope_q[b][k].optional || envelope_q[b][k].lossy) ? 0 : 1;
      end
      return count;
    endfunction

    // MISO WORDS
    // flags_at_start: the expected flags when the frame started, as the status word is taken then
    function void status_word(input logic [31:0] word, input logic [6:0] flags_at_start, input bit known_at_start);
      last_status = word;
      status_count = int'(word[30:21]);
      status_left = status_count;
      check(word[31] == 1'b1, "status word bit 31", $sformatf("status %08x", word));
      check(word[13:0] == 0, "status word reserved bits", $sformatf("status %08x", word));
      check(status_count <= 512, "status word FIFO count", $sformatf("status %08x", word));
      if (known_at_start) begin
        check(word[20:14] == flags_at_start, "status word error flags",
              $sformatf("status %08x flags %02x, expected %02x", word, word[20:14], flags_at_start));
      end
    endfunction

    function void fifo_word(input logic [31:0] word);
      bit committed;
      committed = status_left > 0;
      if (status_left > 0) begin
        status_left--;
      end
      if (record_left == 0) begin
        if (word == 32'h0) begin
          check(!committed, "idle word only with nothing committed",
                "idle word while the status word counted committed words");
          return;
        end
        fifo_words++;
        record.delete();
        record.push_back(word);
        record_left = record_length(word);
        check(word[31:28] >= 1 && word[31:28] <= 5 && record_left >= 1 && record_left <= 3, "record header",
              $sformatf("header %08x", word));
        if (!(word[31:28] >= 1 && word[31:28] <= 5 && record_left >= 1 && record_left <= 3)) begin
          record_left = 0;
        end
        return;
      end
      fifo_words++;
      record.push_back(word);
      record_left--;
      if (record_left == 0) begin
        check_record();
      end
    endfunction

    // SCOREBOARD
    function void check_record();
      logic [31:0] header;
      int kind;
      int b;
      header = record[0];
      if (verbose) begin
        $display("[%0d] record %p", now(), record);
      end
      kind = int'(header[31:28]);
      b = int'(header[27:26]);
      records_seen[kind] = records_seen.exists(kind) ? records_seen[kind] + 1 : 1;
      check(record_length(header) == ((kind == 1) ? 3 : 1), "record length",
            $sformatf("header %08x", header));
      case (kind)
        1: check_event(b, header);
        2: check_response(b, header);
        3: check_register(bus_reg_q[b], header, record[1], $sformatf("bus %0d register", b), "bus register records");
        4: check_envelope(b, header);
        5: begin
          check(header[27:24] == 0, "top register record header", $sformatf("header %08x", header));
          check_register(top_reg_q, header, record[1], "top register", "top register records");
        end
        default: ;
      endcase
    endfunction

    function bit same_event(input echo_event_t e, input int b, input logic [31:0] header, input logic [31:0] area,
                            input logic [31:0] peak);
      return header == event_header(b, e) && area == {8'd0, e.area[23:0]} && peak == {16'd0, e.peak[15:0]};
    endfunction

    function void check_event(input int b, input logic [31:0] header);
      event_expect_t x;
      int k;
      int found;
      // Entries before a soft reset, or while drops are allowed, may be missing.
      found = -1;
      for (k = 0; k < event_q[b].size(); k++) begin
        if (same_event(event_q[b][k].e, b, header, record[1], record[2])) begin
          found = k;
          break;
        end
      end
      // Expected events skipped over are missing, unless drops were allowed for them.
      for (k = 0; k < found; k++) begin
        if (!(event_q[b][k].lossy || event_q[b][k].optional)) begin
          check(0, "event records", $sformatf("bus %0d event sensor %0d start %0d end %0d peak %0d area %0d missing",
                                              b, event_q[b][k].e.sensor, event_q[b][k].e.start, event_q[b][k].e.stop,
                                              event_q[b][k].e.peak, event_q[b][k].e.area));
        end
      end
      if (found < 0) begin
        check(0, "event records", $sformatf("bus %0d event %08x area %0d peak %0d ts %0d not expected%s", b,
                                            header, record[1], record[2], record[3],
                                            (event_q[b].size() > 0) ?
                                            $sformatf(", next sensor %0d start %0d end %0d peak %0d area %0d",
                                                      event_q[b][0].e.sensor, event_q[b][0].e.start,
                                                      event_q[b][0].e.stop, event_q[b][0].e.peak,
                                                      event_q[b][0].e.area) : ""));
        return;
      end
      for (k = 0; k < found; k++) begin
        if (event_q[b][0].lossy) begin
          lost_events++;
        end
        void'(event_q[b].pop_front());
      end
      x = event_q[b].pop_front();
      check(1, "event records", "");
      check_event_time(b, x, record[3]);
    endfunction

    // The event stands at the up-link port 8 cycles after the slot of the sample or marker that closed it.
    function void check_event_time(input int b, input event_expect_t x, input logic [31:0] stamp);
      longint slot;
      longint word_cycle;
      longint key;
      if (!time_known) begin
        return;
      end
      check(!event_stamps[b].exists(longint'(stamp)), "one event per cycle",
            $sformatf("bus %0d two events stamped %0d", b, stamp));
      event_stamps[b][longint'(stamp)] = 1;
      slot = longint'(stamp) - 8 - time_offset_high;
      if (x.e.frame < 0) begin
        // marker from a window start, between the SLOT and the end of its broadcast read
        check(slot >= x.brc_start - 64 && slot <= x.frame_end + 64 + (time_offset_high - time_offset_low),
              "event time at a window start",
              $sformatf("bus %0d sensor %0d marker slot %0d, broadcast read %0d..%0d", b, x.e.sensor, slot,
                        x.brc_start, x.frame_end));
        return;
      end
      key = longint'(x.e.frame) * 16 + x.e.word;
      if (x.e.closer < 4) begin
        word_cycle = slot - x.e.closer;
        if (word_cycle - x.frame_end - 4 * x.e.word < latency_min) latency_min = word_cycle - x.frame_end - 4 * x.e.word;
        if (word_cycle - x.frame_end - 4 * x.e.word > latency_max) latency_max = word_cycle - x.frame_end - 4 * x.e.word;
        check(word_cycle - x.frame_end >= WORD_LATENCY_MIN - (time_offset_high - time_offset_low) &&
              word_cycle - x.frame_end <= WORD_LATENCY_MAX, "event time against the frame",
              $sformatf("bus %0d word slot %0d cycles after the frame's end", b, word_cycle - x.frame_end));
        if (word_slot[b].exists(key)) begin
          check(word_slot[b][key] == word_cycle, "exact latency within a word",
                $sformatf("bus %0d frame %0d word %0d: events imply word slots %0d and %0d", b, x.e.frame,
                          x.e.word, word_slot[b][key], word_cycle));
        end else begin
          word_slot[b][key] = word_cycle;
          if (x.e.word > 0 && word_slot[b].exists(key - 1)) begin
            check(word_cycle - word_slot[b][key - 1] >= 4, "words at most one every 4 cycles",
                  $sformatf("bus %0d frame %0d words %0d cycles apart", b, x.e.frame, word_cycle - word_slot[b][key - 1]));
          end
        end
        if (marker_slot[b].exists(key)) begin
          check_marker(b, key, marker_slot[b][key], word_cycle);
        end
      end else begin
        marker_slot[b][key] = slot;
        if (word_slot[b].exists(key)) begin
          check_marker(b, key, slot, word_slot[b][key]);
        end
        check(slot - x.frame_end >= WORD_LATENCY_MIN && slot - x.frame_end <= WORD_LATENCY_MAX + 16,
              "event time against the frame", $sformatf("bus %0d marker slot %0d cycles after the frame's end", b,
                                                        slot - x.frame_end));
      end
    endfunction

    // The window-end marker has its own slot right after the last word's four samples.
    function void check_marker(input int b, input longint key, input longint marker, input longint word_cycle);
      check(marker - word_cycle >= 4 && marker - word_cycle <= 8, "window-end marker slot",
            $sformatf("bus %0d marker slot %0d cycles after its word's slot", b, marker - word_cycle));
    endfunction

    function void check_response(input int b, input logic [31:0] header);
      response_expect_t r;
      while (response_q[b].size() > 1 && response_q[b][0].optional &&
             !(response_q[b][0].status == header[3:0] &&
               (!response_q[b][0].check_frame || response_q[b][0].frame == record[1]))) begin
        void'(response_q[b].pop_front());
      end
      if (response_q[b].size() == 0) begin
        check(0, "response records", $sformatf("bus %0d response %08x %08x not expected", b, header, record[1]));
        return;
      end
      r = response_q[b].pop_front();
      check(header == response_header(b, r.status), "response records",
            $sformatf("bus %0d response header %08x, expected status %0d", b, header, r.status));
      if (r.check_frame) begin
        check(record[1] == r.frame, "response frames",
              $sformatf("bus %0d response frame %08x, expected %08x", b, record[1], r.frame));
      end
    endfunction

    function void check_register(ref register_expect_t q[$], input logic [31:0] header, input logic [31:0] value,
                                 input string where, input string what);
      register_expect_t r;
      while (q.size() > 1 && q[0].optional && q[0].address != int'(header[15:0])) begin
        void'(q.pop_front());
      end
      if (q.size() == 0) begin
        check(0, what, $sformatf("%s record %08x %08x not expected", where, header, value));
        return;
      end
      r = q.pop_front();
      check(header[15:0] == r.address[15:0] && header[19:16] == 0, what,
            $sformatf("%s record %08x for address %03x", where, header, r.address));
      check((value & r.mask) == (r.value & r.mask), what,
            $sformatf("%s %03x reads %08x, expected %08x (mask %08x)", where, r.address, value, r.value, r.mask));
      if (r.capture != "") begin
        captured[r.capture] = value;
      end
      if (r.time_edge >= 0) begin
        time_sample(value, r.time_edge);
      end
    endfunction

    function void check_envelope(input int b, input logic [31:0] header);
      envelope_expect_t x;
      bit ok;
      int k;
      int found;
      found = -1;
      for (k = 0; k < envelope_q[b].size(); k++) begin
        if (header == envelope_header(b, envelope_q[b][k].item.sensor, envelope_q[b][k].item.index)) begin
          found = k;
          break;
        end
        if (!(envelope_q[b][k].lossy || envelope_q[b][k].optional)) begin
          break;
        end
      end
      if (found < 0) begin
        check(0, "envelope records", $sformatf("bus %0d envelope %08x not expected%s", b, header,
                                               (envelope_q[b].size() > 0) ?
                                               $sformatf(", next sensor %0d word %0d", envelope_q[b][0].item.sensor,
                                                         envelope_q[b][0].item.index) : ""));
        return;
      end
      for (k = 0; k < found; k++) begin
        if (envelope_q[b][0].lossy) begin
          lost_envelopes++;
        end
        envelope_q[b][0].item.open = 0;
        void'(envelope_q[b].pop_front());
      end
      x = envelope_q[b].pop_front();
      x.item.open = 0;
      ok = 0;
      foreach (x.item.values[v]) begin
        if (((record[1] ^ x.item.values[v]) & x.item.masks[v]) == 0) begin
          ok = 1;
        end
      end
      check(ok, "envelope words", $sformatf("bus %0d sensor %0d word %0d reads %08x, model %08x (known %08x)", b,
                                           x.item.sensor, x.item.index, record[1], x.item.values[$],
                                           x.item.masks[$]));
      check(x.item.masks[0] == 32'hFFFFFFFF || x.unknown_ok, "envelope words fully predicted",
            $sformatf("bus %0d sensor %0d word %0d was not written since reset", b, x.item.sensor, x.item.index));
      parts[b].drop_closed_reads();
    endfunction

    // Whatever is still expected at the end of a test is missing.
    function void expect_nothing_left(input string where);
      for (int b = 0; b < 4; b++) begin
        foreach (event_q[b][k]) begin
          if (!event_q[b][k].optional && !event_q[b][k].lossy) begin
            check(0, "missing records", $sformatf("%s: bus %0d event sensor %0d start %0d end %0d never arrived",
                                                  where, b, event_q[b][k].e.sensor, event_q[b][k].e.start,
                                                  event_q[b][k].e.stop));
          end else if (event_q[b][k].lossy) begin
            lost_events++;
          end
        end
        foreach (response_q[b][k]) begin
          if (!response_q[b][k].optional) begin
            check(0, "missing records", $sformatf("%s: bus %0d response never arrived", where, b));
          end
        end
        foreach (bus_reg_q[b][k]) begin
          if (!bus_reg_q[b][k].optional) begin
            check(0, "missing records", $sformatf("%s: bus %0d register %03x never arrived", where, b,
                                                  bus_reg_q[b][k].address));
          end
        end
        foreach (envelope_q[b][k]) begin
          if (!envelope_q[b][k].optional && !envelope_q[b][k].lossy) begin
            check(0, "missing records", $sformatf("%s: bus %0d envelope word %0d never arrived", where, b,
                                                  envelope_q[b][k].item.index));
          end else if (envelope_q[b][k].lossy) begin
            lost_envelopes++;
          end
        end
        foreach (tx_pending[b][k]) begin
          check(0, "missing command frames", $sformatf("%s: bus %0d command %06x never sent", where, b,
                                                      tx_pending[b][k]));
        end
      end
      foreach (top_reg_q[k]) begin
        check(0, "missing records", $sformatf("%s: top register %03x never arrived", where, top_reg_q[k].address));
      end
      forget_all();
      for (int b = 0; b < 4; b++) begin
        tx_pending[b].delete();
      end
    endfunction

    // Expected records that were allowed to be dropped and never came are counted as lost.
    function void flush_lossy();
      event_expect_t keep_events[$];
      envelope_expect_t keep_envelopes[$];
      for (int b = 0; b < 4; b++) begin
        keep_events.delete();
        keep_envelopes.delete();
        foreach (event_q[b][k]) begin
          if (event_q[b][k].lossy) begin
            lost_events++;
          end else begin
            keep_events.push_back(event_q[b][k]);
          end
        end
        foreach (envelope_q[b][k]) begin
          if (envelope_q[b][k].lossy) begin
            lost_envelopes++;
            envelope_q[b][k].item.open = 0;
          end else begin
            keep_envelopes.push_back(envelope_q[b][k]);
          end
        end
        event_q[b] = keep_events;
        envelope_q[b] = keep_envelopes;
      end
    endfunction

  endclass

  bench_env env;

  // DSI3 BUS WITH THREE SENSORS
  // The module dsi_sensor_bus drives the pins; this class holds the frames and the checks, so that the
  // per-cycle code stays small.
  localparam int LEVEL_IDLE = 160;
  localparam int LEVEL_ONE  = 672;
  localparam int LEVEL_TWO  = 1012;

  localparam int KIND_PDCM     = 0;
  localparam int KIND_RESPONSE = 1;

  // Timing of the answer to one command: chip time against its nominal value, and the decimation phase
  // (strobe count modulo 4) on which the frame starts, or -1 for the first strobe after the delay.
  typedef struct {
    int  delay;
    real chip_scale;
    int  phase;
  } answer_timing_t;

  class sensor_burst;
    longint start = 0;
    int kind = 0;
    int sensor = 0;
    int number = 0;
    int fault = 0;
    real chip_strobes = 0.0;     // transceiver samples per chip, not always whole
    int phase = -1;
    byte        chips[$];
    word_list_t words;
  endclass

  class sensor_bus;
    int bus = 0;
    bit ignore = 1;              // nothing is judged before the first reset
    int pdcm_first_gap = 2;      // chips from the broadcast read to the first frame
    int pdcm_gap = 4;            // chips between frames
    int sensor_order[3] = '{0, 1, 2};
    int response_delay = 96;
    real chip_scale = 1.0;           // the sensor's chip time against CHIP_SAMPLES
    answer_timing_t answer_timing[$];    // per command, ahead of response_delay and chip_scale
    bit check_quiet = 0;             // the bus must stay silent
    int constant_level = -1;         // idle current without noise, when not negative
    longint resume_at = 0;

    sensor_burst pending[$];
    sensor_burst current;
    int chip_index = 0;
    int strobe_in_burst = 0;
    longint strobe_count = 0;
    logic [7:0] noise = '0;

    // receive window
    int window_kind = 0;         // 0 none, 1 periodic slots, 2 command answered, 3 command not answered
    longint window_open = 0;
    int window_length = 0;
    longint response_end = 0;
    longint tx_end = 0;

    int frames_sent = 0;
    int responses_sent = 0;
    longint broadcast_start = -1;    // first cycle of the last broadcast read
    int commands_seen = 0;

    function new(input int number);
      bus = number;
      noise = 8'h5A ^ 8'(number * 37);
    endfunction

    function int burst_cycles(input int chip_count, input real scale = chip_scale);
      return int'($ceil(real'(chip_count * env.parts[bus].chip_samples() * 32) * scale));
    endfunction

    function void schedule(input longint start, input int kind, input int sensor, input int number, input int fault,
                           input chip_list_t chips, input word_list_t words, input real scale = chip_scale,
                           input int phase = -1);
      sensor_burst burst;
      burst = new();
      burst.start = start;
      burst.kind = kind;
      burst.sensor = sensor;
      burst.number = number;
      burst.fault = fault;
      burst.chip_strobes = real'(env.parts[bus].chip_samples() * 4) * scale;
      burst.phase = phase;
      burst.chips = chips;
      burst.words = words;
      pending.push_back(burst);
    endfunction

    // Next current sample, called at every strobe.
    function logic [9:0] next_sample(input bit rx_enable);
      int level;
      noise = {noise[6:0], noise[7] ^ noise[5] ^ noise[4] ^ noise[3]};
      strobe_count++;
      if (current == null && pending.size() > 0 && pending[0].start <= env.now() &&
          (pending[0].phase < 0 || strobe_count % 4 == pending[0].phase)) begin
        current = pending[0];
        pending.delete(0);
        chip_index = 0;
        strobe_in_burst = 0;
        if (!(rx_enable || ignore)) begin
          env.check(0, "sensor frames inside the receive window",
                    $sformatf("bus %0d frame starts with rx_enable low", bus));
        end
      end
      if (current == null) begin
        if (constant_level >= 0) begin
          return 10'(constant_level);
        end
        return 10'(LEVEL_IDLE + noise[2:0]);
      end
      case (current.chips[chip_index])
        0: level = LEVEL_IDLE;
        1: level = LEVEL_ONE;
        default: level = LEVEL_TWO;
      endcase
      // A chip edge between two strobes shows from the first strobe after it.
      strobe_in_burst++;
      if (real'(strobe_in_burst) >= real'(chip_index + 1) * current.chip_strobes - 1.0e-6) begin
        chip_index++;
        if (chip_index == current.chips.size()) begin
          if (current.kind == KIND_PDCM) begin
            frames_sent++;
            env.pdcm_sent(bus, current.number, current.words, current.fault, env.now() + 8);
          end else begin
            responses_sent++;
          end
          current = null;
        end
      end
      return 10'(level + noise[2:0]);
    endfunction

    // Answers a broadcast read with one frame per sensor.
    function void answer_broadcast(input longint stop);
      longint start;
      int words_per_frame;
      int chip_count;
      word_list_t words;
      chip_list_t frame;
      int fault;
      int number;
      int s;
      logic [7:0] crc;
      words_per_frame = env.parts[bus].pdcm_words();
      chip_count = 2 + 3 * (3 + 4 * words_per_frame);
      start = stop + burst_cycles(pdcm_first_gap);
      for (int k = 0; k < 3; k++) begin
        s = sensor_order[k];
        if (s < 0) begin
          continue;
        end
        words = env.next_words(bus, s, words_per_frame);
        fault = env.fault_next[bus][s];
        env.fault_next[bus][s] = FAULT_NONE;
        number = (fault == FAULT_NUMBER) ? 0 : s + 1;
        crc = pdcm_crc(4'(number), words);
        if (fault == FAULT_CRC) begin
          crc = crc ^ 8'h81;
        end
        frame = frame_chips(pdcm_symbols(4'(number), words, crc));
        if (fault == FAULT_SYMBOL) begin
          // a chip triple of value 26 is outside the symbol table
          frame[2 + 3 * 2] = 2;
          frame[2 + 3 * 2 + 1] = 2;
          frame[2 + 3 * 2 + 2] = 2;
        end
        schedule(start, KIND_PDCM, s, number, fault, frame, words);
        start = start + burst_cycles(chip_count + pdcm_gap);
      end
      start = start - burst_cycles(pdcm_gap);
      env.check(start - stop <= env.parts[bus].pdcm_cycles(), "bench timing fits the window",
                $sformatf("bus %0d sensor frames need %0d cycles, PDCM_CYCLES %0d", bus, start - stop,
                          env.parts[bus].pdcm_cycles()));
    endfunction

    function void answer_command(input longint stop, input logic [31:0] bits);
      logic [31:0] answer;
      int fault;
      chip_list_t frame;
      word_list_t none;
      answer_timing_t timing;
      timing = '{delay: response_delay, chip_scale: chip_scale, phase: -1};
      if (answer_timing.size() > 0) begin
        timing = answer_timing.pop_front();
      end
      if (env.command_seen(bus, bits, answer, fault)) begin
        frame = frame_chips(response_symbols(answer));
        if (fault == FAULT_SYMBOL) begin
          frame[2 + 3 * 3] = 2;
          frame[2 + 3 * 3 + 1] = 2;
          frame[2 + 3 * 3 + 2] = 2;
        end
        schedule(stop + timing.delay, KIND_RESPONSE, -1, 0, fault, frame, none, timing.chip_scale, timing.phase);
        window_kind = 2;
        // waiting for the phase takes up to three strobes
        response_end = stop + timing.delay + burst_cycles(frame.size(), timing.chip_scale) +
                       ((timing.phase < 0) ? 0 : 24);
      end else begin
        window_kind = 3;
      end
    endfunction

    // A master frame has ended: checks it and answers.
    function void master_frame(input logic [31:0] bits, input int bit_count, input int length, input int bit_time,
                               input longint start, input longint stop);
      tx_end = stop;
      env.check((bit_count == 16 || bit_count == 32) && length == bit_count * bit_time, "master frame length",
                $sformatf("bus %0d frame of %0d cycles at %0d cycles per bit", bus, length, bit_time));
      if (bit_count == 16) begin
        broadcast_start = start;
        env.check(bits[15:0] == broadcast_frame(bits[10:8]), "broadcast read frame",
                  $sformatf("bus %0d broadcast read %04x", bus, bits[15:0]));
        env.check(current == null && pending.size() == 0, "bench sensors idle at a broadcast read",
                  $sformatf("bus %0d broadcast read while sensor frames are still due", bus));
        env.broadcast_seen(bus, bits[10:8], start, stop);
        answer_broadcast(stop);
        window_kind = 1;
        window_length = env.parts[bus].pdcm_cycles();
      end else if (bit_count == 32) begin
        commands_seen++;
        env.check(bits[7:0] == crc8({40'd0, bits[31:8]}, 24), "command frame CRC",
                  $sformatf("bus %0d command frame %08x", bus, bits));
        env.check(env.next_slot_cycle[bus] < 0 || start + env.top.sched_guard < env.next_slot_cycle[bus] + 16,
                  "no host command inside the slot guard",
                  $sformatf("bus %0d command started %0d cycles before the next slot", bus,
                            env.next_slot_cycle[bus] - start));
        answer_command(stop, bits);
        window_length = env.parts[bus].crm_timeout();
      end
    endfunction

    function void first_bit(input logic value, input longint start);
      if (value) begin
        env.broadcast_begins(bus, start);
      end
    endfunction

    function void frame_starts(input bit rx_enable);
      if (env.verbose) begin
        $display("[%0d] bus %0d master frame starts", env.now(), bus);
      end
      env.check(!check_quiet, "buses without traffic stay silent", $sformatf("bus %0d transmits", bus));
      env.check(!rx_enable, "one frame at a time", $sformatf("bus %0d transmits with its receive window open", bus));
      window_kind = 0;
    endfunction

    function void window_rises();
      window_open = env.now();
      env.check(window_kind != 0 && window_open - tx_end >= 0 && window_open - tx_end <= 3,
                "receive window opens at the last bit",
                $sformatf("bus %0d rx_enable rises %0d cycles after the frame", bus, window_open - tx_end));
    endfunction

    function void window_falls();
      longint length;
      length = env.now() - window_open;
      case (window_kind)
        1: env.check(length >= window_length - 2 && length <= window_length + 2, "periodic-slot window length",
                     $sformatf("bus %0d window of %0d cycles, PDCM_CYCLES %0d", bus, length, window_length));
        2: env.check(env.now() >= response_end - 2 * 32 * env.parts[bus].chip_samples() && env.now() <= response_end + 600,
                     "command window closes at the response's end",
                     $sformatf("bus %0d window closes %0d cycles after the response", bus, env.now() - response_end));
        3: env.check(length >= window_length - 2 && length <= window_length + 3, "command time-out",
                     $sformatf("bus %0d window of %0d cycles, CRM_TIMEOUT %0d", bus, length, window_length));
        default: ;
      endcase
      window_kind = 0;
    endfunction

    // Drops every scheduled burst; the master is not judged until resume().
    function void abort();
      ignore = 1;
      pending.delete();
      answer_timing.delete();
      current = null;
      window_kind = 0;
    endfunction

    function void resume();
      ignore = 0;
      resume_at = 0;
      window_kind = 0;
    endfunction

    function bit idle();
      return current == null && pending.size() == 0;
    endfunction
  endclass

endpackage

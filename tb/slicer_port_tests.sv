`timescale 1ns/1ps

// Port-level runs of one partition with its own clock, for timing that the top cannot set to the cycle.
module slicer_port_tests;

  import upa_model_pkg::*;
  import upa_bench_pkg::*;

  // PARTITION
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;         // every asynchronous reset needs an edge
  logic [63:0] dn_data = '0;
  logic        dn_valid = 1'b0;
  logic        dn_ready;
  logic [63:0] up_data;
  logic        up_valid;
  logic [9:0]  rx_sample = 10'(LEVEL_IDLE);
  logic        rx_strobe = 1'b0;
  logic        tx_level;
  logic        tx_enable;
  logic        rx_enable;
  logic [1:0]  scan_out;

  dsi_bus u_bus (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .dn_data       (dn_data),
    .dn_valid      (dn_valid),
    .dn_ready      (dn_ready),
    .up_data       (up_data),
    .up_valid      (up_valid),
    .up_ready      (1'b1),
    .trx_rx_sample (rx_sample),
    .trx_rx_strobe (rx_strobe),
    .trx_tx_level  (tx_level),
    .trx_tx_enable (tx_enable),
    .trx_rx_enable (rx_enable)
  );

  // LINK OPS
  localparam logic [3:0] SLOT_OP      = 4'd8;
  localparam logic [3:0] RESPONSE_OP  = 4'd2;
  localparam logic [3:0] REG_VALUE_OP = 4'd3;

  // CLOCK
  // The clock runs only inside a test, so the partition costs nothing in the other runs. It also runs for
  // the first cycles of every run, because sign-off's clock probe keeps the line of the last copy of the
  // partition that it reports, and a copy whose clock never ran would hide the period of the others.
  bit     running = 0;
  int     warmup = 16;
  longint cycle = 0;

  // The partition stays in reset through the first cycles, since its assertions hold only out of reset.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  initial begin
    wait (env != null);
    forever begin
      wait (running || warmup > 0);
      #(env.period_ns / 2.0);
      clk = 1'b1;
      cycle++;
      #(env.period_ns / 2.0);
      clk = 1'b0;
      if (warmup > 0) begin
        warmup--;
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SENSOR
  // Ideal current levels without noise. A frame's chip k starts at cycle start + k x chip_cycles, and a
  // sample takes the level of the cycle of its strobe.
  real         frame_start = 0.0;
  real         chip_cycles = 0.0;
  byte         frame[$];
  logic [9:0]  levels[3] = '{10'(LEVEL_IDLE), 10'(LEVEL_ONE), 10'(LEVEL_TWO)};

  function automatic real frame_end();
    return frame_start + chip_cycles * real'(frame.size());
  endfunction

  function automatic logic [9:0] level_at(input longint now);
    int index;
    if (frame.size() == 0 || real'(now) < frame_start || real'(now) >= frame_end()) begin
      return levels[0];
    end
    index = int'($floor((real'(now) - frame_start) / chip_cycles));
    return levels[frame[index]];
  endfunction

  always @(posedge clk) begin
    rx_strobe <= (cycle % 8 == 0);
    if (cycle % 8 == 0) begin
      rx_sample <= level_at(cycle);
    end
  end

  task automatic send_frame(input chip_list_t chips, input real start, input real chip_time);
    frame = chips;
    frame_start = start;
    chip_cycles = chip_time;
  endtask

  // LINK
  logic [63:0] received[$];
  longint      rx_fall[$];
  longint      tx_fall[$];
  logic        rx_enable_q = 1'b0;
  logic        tx_enable_q = 1'b0;

  always @(posedge clk) begin
    if (up_valid) begin
      received.push_back(up_data);
    end
    rx_enable_q <= rx_enable;
    tx_enable_q <= tx_enable;
    if (rx_enable_q & ~rx_enable) begin
      rx_fall.push_back(cycle);
    end
    if (tx_enable_q & ~tx_enable) begin
      tx_fall.push_back(cycle);
    end
  end

  task automatic send(input logic [63:0] message);
    while (!dn_ready) begin
      @(posedge clk);
    end
    dn_data <= message;
    dn_valid <= 1'b1;
    @(posedge clk);
    dn_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic take(input logic [3:0] op, input int limit, output logic [63:0] message, output bit found);
    found = 0;
    for (int k = 0; k < limit && !found; k++) begin
      foreach (received[i]) begin
        if (received[i][63:60] == op) begin
          message = received[i];
          received.delete(i);
          found = 1;
          break;
        end
      end
      if (!found) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    logic [63:0] message;
    bit found;
    send(msg_reg_read(address));
    take(REG_VALUE_OP, 200, message, found);
    env.check(found && message[47:32] == 16'(address), "port register read",
              $sformatf("no REG_VALUE for register 0x%03x", address));
    value = message[31:0];
  endtask

  task automatic start(input int chip_samples, input int bit_cycles);
    running = 1;
    frame.delete();
    // The reset changes between clock edges, since on the netlist the flops' clock comes later than clk.
    rst_n = 1'b1;
    cycles(2);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(16);
    // Messages and enable edges count from here, so that an enable that the reset clears is no frame's end.
    received.delete();
    rx_fall.delete();
    tx_fall.delete();
    send(msg_reg_write(PR_CHIP_SAMPLES, chip_samples));
    send(msg_reg_write(PR_BIT_CYCLES, bit_cycles));

    // baseline settles on the idle level
    cycles(4000);
  endtask

  task automatic stop();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(4);
    running = 0;
  endtask

  function automatic int difference(input logic [31:0] value, input logic [31:0] reference);
    return int'($signed(value[15:0])) - int'($signed(reference[15:0]));
  endfunction

  // TEST: WINDOW END
  // Command A's response ends on chip 2, and command B waits behind it. The remaining half chip of A's
  // last chip must not move the baseline, and B must decode. Last, a periodic-slot frame that runs on
  // after its window has closed.
  task automatic window_end();
    logic [31:0] answer[2];
    logic [23:0] command[2];
    logic [63:0] message;
    logic [31:0] settled;
    logic [31:0] value;
    longint      response_end;
    bit          found;
    word_list_t  words;
    logic [7:0]  crc;

    start(20, 16);
    send(msg_reg_write(PR_CRM_TIMEOUT, 4000));
    read_register(PR_BASELINE, settled);

    // responses, A ending on chip 2 and B on chip 0
    for (int k = 0; k < 2; k++) begin
      command[k] = {4'(1 + k), 4'h4, 16'(16'h1200 + k)};
      for (int data = 0; data < 256; data++) begin
        answer[k] = response_frame(4'(1 + k), 4'h0, 16'(16'h5A00 + data));
        if ((int'(answer[k][3:0]) + 5) % 3 == 2 - 2 * k) begin
          break;
        end
      end
    end

    send(msg_tx_cmd(command[0]));
    cycles(3);
    send(msg_tx_cmd(command[1]));

    for (int k = 0; k < 2; k++) begin
      while (tx_fall.size() <= k) begin
        @(posedge clk);
      end
      send_frame(frame_chips(response_symbols(answer[k])), real'(tx_fall[k] + 100), 20.0 * 32.0);
      response_end = longint'($ceil(frame_end()));
      while (rx_fall.size() <= k) begin
        @(posedge clk);
      end
      if (k == 0) begin
        env.check(rx_fall[0] >= response_end && rx_fall[0] <= response_end + 4 * 32, "rx_enable falls at the response end",
                  $sformatf("rx_enable falls %0d cycles after the last chip of A's response", rx_fall[0] - response_end));
        cycles(int'(response_end + 64 - cycle));
        read_register(PR_BASELINE, value);
        env.check(difference(value, settled) >= -8 && difference(value, settled) <= 8,
                  "baseline held to the end of the last chip",
                  $sformatf("baseline 0x%04x after A's response, 0x%04x before it", value[15:0], settled[15:0]));
      end
      take(RESPONSE_OP, 8000, message, found);
      env.check(found && message[35:32] == 4'd0 && message[31:0] == answer[k], "response behind a frame ending on chip 2",
                $sformatf("command %s: status %0d frame %08x, expected status 0 frame %08x", (k == 0) ? "A" : "B",
                          message[35:32], message[31:0], answer[k]));
    end
    read_register(PR_CRM_ERRORS, value);
    env.check(value == 0, "no response errors behind a frame ending on chip 2",
              $sformatf("CRM_ERRORS %0d", value));

    // The window closes at chip 30 of the frame, which then runs on to chip 59.
    send(msg_reg_write(PR_PDCM_WORDS, 4));
    send(msg_reg_write(PR_PDCM_CYCLES, 100 + 30 * 640));
    words = '{16'h1234, 16'h5678, 16'h9ABC, 16'hDEF0};
    for (int data = 0; data < 65536; data++) begin
      words[3] = 16'(data);
      crc = pdcm_crc(4'd1, words);
      if ((int'(crc[3:0]) + 5) % 3 == 2) begin
        break;
      end
    end
    cycles(int'(response_end + 3000 - cycle));
    read_register(PR_BASELINE, settled);
    send({SLOT_OP, 57'd0, 3'b001});
    while (tx_fall.size() <= 2) begin
      @(posedge clk);
    end
    send_frame(frame_chips(pdcm_symbols(4'd1, words, crc)), real'(tx_fall[2] + 100), 20.0 * 32.0);
    response_end = longint'($ceil(frame_end()));
    cycles(int'(response_end + 2 * 32 - cycle));
    read_register(PR_BASELINE, value);
    env.check(rx_fall.size() == 3 && rx_fall[2] < response_end, "periodic-slot window closes inside the frame",
              $sformatf("%0d windows closed", rx_fall.size()));
    env.check(difference(value, settled) >= -8 && difference(value, settled) <= 8,
              "baseline held to the end of a frame past its window",
              $sformatf("baseline 0x%04x after the frame, 0x%04x before it", value[15:0], settled[15:0]));
    read_register(PR_PDCM_ERRORS, value);
    env.check(value == 0, "frame past its window decoded", $sformatf("PDCM_ERRORS %0d", value));
    stop();
  endtask

  // TEST: SLICER DRIFT
  // Periodic-slot frames, one per broadcast read, with one run of equal chips (codes 8, 8, 8 in the second
  // word) and the chip time 2% off, at a random start against the strobe. PDCM_ERRORS is read after every
  // frame.
  // Runs of more than four equal chips, and the longest.
  function automatic void runs(input chip_list_t chips, output int long_runs, output int longest);
    int run;
    run = 1;
    long_runs = 0;
    longest = 1;
    for (int k = 1; k <= chips.size(); k++) begin
      if (k < chips.size() && chips[k] == chips[k - 1]) begin
        run++;
      end else begin
        long_runs += (run > 4) ? 1 : 0;
        longest = (run > longest) ? run : longest;
        run = 1;
      end
    end
  endfunction

  // The run is 10, 11 or 12 chips at level 1: three codes 8 and a fourth whose digits start with 1 (1, 5 or
  // 8 after 0x888), between neighbours that end and start with other chips. No other run is longer than 4.
  function automatic chip_list_t drift_frame(input int number, input int run, output word_list_t words);
    chip_list_t chips;
    logic [3:0] last;
    logic [7:0] crc;
    int         long_runs;
    int         longest;
    last = (run == 12) ? 4'h8 : (run == 11) ? 4'h7 : 4'h5;
    do begin
      words = '{16'($urandom()), {12'h888, last}, 16'($urandom()), 16'($urandom())};
      crc = pdcm_crc(4'(number), words);
      chips = frame_chips(pdcm_symbols(4'(number), words, crc));
      runs(chips, long_runs, longest);
    end while (long_runs != 1 || longest != run);
    return chips;
  endfunction

  task automatic drift_batch(input int chip_samples, input real scale, input int run, input int count,
                             output int failures);
    chip_list_t  chips;
    word_list_t  words;
    logic [31:0] errors;
    logic [31:0] previous;
    int          frame_cycles;
    failures = 0;
    // The window covers the frame at this chip time from its latest start (320 cycles after the broadcast)
    // with 1,000 cycles to spare, so that the next broadcast never starts while a frame is on the bus.
    frame_cycles = int'($ceil(real'(chip_samples * 32 * 59) * scale)) + 320;
    start(chip_samples, 16);
    send(msg_reg_write(PR_PDCM_WORDS, 4));
    send(msg_reg_write(PR_PDCM_CYCLES, frame_cycles + 1000));
    previous = 0;
    for (int k = 0; k < count; k++) begin
      chips = drift_frame(1 + k % 3, run, words);
      send({SLOT_OP, 57'd0, 3'b111});
      while (tx_fall.size() <= k) begin
        @(posedge clk);
      end
      send_frame(chips, real'(tx_fall[k] + 64 + $urandom() % 256) + real'($urandom() % 100) / 100.0,
                 real'(chip_samples) * 32.0 * scale);
      while (rx_fall.size() <= k) begin
        @(posedge clk);
      end
      cycles(64);
      read_register(PR_PDCM_ERRORS, errors);
      if (errors != previous) begin
        failures++;
        env.check(0, "clean frames within 2% of the chip time",
                  $sformatf("CHIP_SAMPLES %0d, chip time x%.2f, run of %0d: frame %0d with words %p counted in PDCM_ERRORS",
                            chip_samples, scale, run, k, words));
      end else begin
        env.note("clean frames within 2% of the chip time");
      end
      previous = errors;
    end
    stop();
  endtask

  task automatic drift_report(input int chip_samples, input real scale, input int run, input int frames);
    int failures;
    drift_batch(chip_samples, scale, run, frames, failures);
    $display("slicer drift: CHIP_SAMPLES %0d, chip time x%.2f, run of %0d: %0d of %0d frames lost", chip_samples,
             scale, run, failures, frames);
  endtask

  // The suite's run takes the short chip times, which have the least margin. +drift_first, +drift_last and
  // +drift_frames sweep every run length on both sides instead.
  task automatic slicer_drift();
    int frames;
    int first;
    int last;
    void'($urandom(7));
    if ($value$plusargs("drift_first=%d", first)) begin
      if (!$value$plusargs("drift_last=%d", last)) begin
        last = first;
      end
      if (!$value$plusargs("drift_frames=%d", frames)) begin
        frames = 120;
      end
      for (int samples = first; samples <= last; samples++) begin
        for (int run = 10; run <= 12; run++) begin
          drift_report(samples, 0.98, run, frames);
          drift_report(samples, 1.02, run, frames);
        end
      end
    end else begin
      for (int run = 10; run <= 12; run++) begin
        drift_report(5, 0.98, run, 8);
      end
      drift_report(5, 1.02, 12, 4);
      drift_report(4, 0.98, 12, 8);
      drift_report(4, 1.02, 12, 4);
    end
  endtask

endmodule

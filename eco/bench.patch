--- a/tb/upa_core_tb.sv
+++ b/tb/upa_core_tb.sv
@@ -698,6 +698,7 @@
     r.top_write(TR_CTRL, 0);
     r.top_write(TR_IRQ_LEVEL, 0);
     r.top_write(TR_SCHED_GUARD, 32'h01C200);
+    r.top_write(TR_ERROR_IRQ_MASK, 0);
     void'(r.top_read(TR_CTRL));
     submit(r);
     drain("top register fields");
@@ -2051,6 +2052,225 @@
     submit(r);
   endtask
 
+  // TEST: ERROR INTERRUPT MASK
+  // Software written for the base, with ones in every unused CTRL bit; the new ID; ERROR_IRQ_MASK's reset
+  // value, read-back and decode; then each error flag raised alone under masks of one bit, and flags 0 to 4
+  // together. Flags 0 to 3 come from queue overruns, flag 4 from a bad packet, flag 5 from a full FIFO and
+  // flag 6 from event bursts on all four buses.
+  task automatic test_irq_mask();
+    spi_request r;
+    host_action a;
+    int count;
+    auto_read = 1;
+
+    // BASE SOFTWARE
+    r = new();
+    r.top_write(TR_CTRL, 32'hFFFFFEF0);
+    r.bad(32'h6000_0000);
+    submit(r);
+    cycles(20);
+    check_irq(1, "error interrupt with ones in the unused CTRL bits");
+    r = new();
+    void'(r.top_read(TR_CTRL));
+    void'(r.top_read(TR_ERROR_FLAGS));
+    r.top_write(TR_ERROR_FLAGS, 32'hFFFFFFFF);
+    submit(r);
+    cycles(20);
+    check_irq(0, "error interrupt after the flags are cleared");
+
+    // ID, RESET VALUE, READ-BACK AND DECODE
+    // Three reads in a row catch a mask that a header after a read of 0x007 would load.
+    r = new();
+    r.top_read_value(TR_ID, 32'h44534D32, 32'hFFFFFFFF);
+    void'(r.top_read(TR_ID));
+    r.top_read_value(TR_ERROR_IRQ_MASK, 0, 32'hFFFFFFFF);
+    r.top_write(TR_ERROR_IRQ_MASK, 32'hFFFFFFFF);
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    r.top_write(TR_ERROR_IRQ_MASK, 32'h55);
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    void'(r.top_read(TR_SCHED_GUARD));
+    r.top_write(TR_ERROR_IRQ_MASK, 32'hFFFFFFAA);
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    void'(r.top_read(TR_CTRL));
+    foreach (mask_neighbours[k]) begin
+      r.top_write(mask_neighbours[k], 32'h55);
+    end
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    r.top_write(TR_SCHED_GUARD, 32'h01C200);
+    r.top_write(TR_ERROR_IRQ_MASK, 0);
+    void'(r.top_read(TR_ERROR_IRQ_MASK));
+    submit(r);
+    drain("mask registers");
+
+    // FLAG 4: PACKET ERROR
+    auto_read = 0;
+    drain_quiet();
+    hold_server();
+    r = new();
+    r.top_write(TR_CTRL, 32'h200);
+    r.bad(32'h6000_0000);
+    direct(r);
+    mask_one_flag(4, 1);
+
+    // FLAG 5: FIFO FULL
+    // Two readouts stop at the event reserve, and top-register records fill the rest. Each read goes in a
+    // frame of its own, whose only MISO word is the status word, so the FIFO gains two words a frame.
+    env.flags_known = 0;
+    env.envelope_unknown_ok = 1;
+    r = new();
+    void'(r.bus(0, msg_env_read(2, 0, 160)));
+    void'(r.bus(1, msg_env_read(2, 0, 80)));
+    direct(r);
+    env.envelope_unknown_ok = 0;
+    poll_settled(count);
+    for (int k = 0; k < (512 - count) / 2 + 4; k++) begin
+      r = new();
+      void'(r.top_read(TR_ID));
+      direct(r);
+    end
+    cycles(20);
+    env.flags_expected[5] = 1'b1;
+    env.flags_known = 1;
+    mask_one_flag(5, 0);
+
+    // RESET VALUE AFTER A WRITE
+    core_reset(16);
+    r = new();
+    r.top_read_value(TR_ERROR_IRQ_MASK, 0, 32'hFFFFFFFF);
+    r.top_write(TR_CTRL, 32'h200);
+    direct(r);
+
+    // FLAGS 0 TO 3: QUEUE OVERRUNS
+    // Two silent commands hold the third at the queue head for the reset time-out, so the queue stays full
+    // to the end of the test and every further message to the bus is an overrun.
+    for (int b = 0; b < 4; b++) begin
+      r = new();
+      void'(r.bus(b, msg_tx_cmd({4'h1, CMD_SILENT, 16'(16'hA000 + b)})));
+      void'(r.bus(b, msg_tx_cmd({4'h2, CMD_SILENT, 16'(16'hB000 + b)})));
+      void'(r.bus(b, msg_tx_cmd({4'h3, 4'h5, 16'(16'hC000 + b)})));
+      for (int k = 0; k < 4; k++) begin
+        a = r.bus(b, msg_reg_write(PR_LEVEL1, 32'(16'h0200 + k)));
+        a.overrun = (k == 3);
+      end
+      direct(r);
+      mask_one_flag(b, 1);
+    end
+
+    // FLAGS 0 TO 4 TOGETHER
+    r = new();
+    for (int b = 0; b < 4; b++) begin
+      a = r.bus(b, msg_reg_write(PR_LEVEL1, 32'h0300));
+      a.overrun = 1;
+    end
+    r.bad(32'h7000_0000);
+    direct(r);
+    mask_step(7'h7F, 0, "flags 0 to 4");
+    mask_step(7'h60, 1, "flags 0 to 4");
+    mask_step(7'h1F, 0, "flags 0 to 4");
+    mask_step(7'h00, 1, "flags 0 to 4");
+    r = new();
+    void'(r.top_read(TR_ERROR_FLAGS));
+    r.top_write(TR_ERROR_FLAGS, 32'h0F);
+    direct(r);
+    cycles(20);
+    check_irq(1, "flags 0 to 4, flag 4 left");
+    r = new();
+    r.top_write(TR_ERROR_FLAGS, 32'h10);
+    direct(r);
+    cycles(20);
+    check_irq(0, "flags 0 to 4 cleared");
+
+    // FLAG 6: RECEIVER OVERFLOW
+    // The held commands would run far past the test, so a reset ends them. Then eight events in every
+    // frame of sensor 0 on all four buses at once: the receivers drop the excess.
+    core_reset(16);
+    release_server();
+    auto_read = 1;
+    r = new();
+    for (int b = 0; b < 4; b++) begin
+      r.reg_write(b, PR_CHIP_SAMPLES, CHIP_SAMPLES);
+      r.reg_write(b, PR_BIT_CYCLES, BIT_CYCLES);
+      r.reg_write(b, PR_PDCM_CYCLES, PDCM_CYCLES);
+      r.reg_write(b, PR_WIN_WORDS, 8);
+      void'(r.bus(b, msg_thr_write(0, 0, breakpoint(0, 40, 0))));
+      void'(r.bus(b, msg_thr_write(0, 1, breakpoint(0, 0, 0))));
+      void'(r.bus(b, msg_thr_apply(3'b001)));
+      r.top_write(TR_SLOT_TABLE + 64 * b, {1'b1, 3'b001, 6'd0, 22'(SLOT_CYCLES)});
+      env.set_profile(b, 0, words_of('{16'hF0F0, 16'hF0F0, 16'hF0F0, 16'hF0F0, 16'hF0F0, 16'hF0F0, 16'hF0F0,
+                                       16'hF0F0}));
+    end
+    r.top_write(TR_SCHED_GUARD, GUARD_CYCLES);
+    r.top_write(TR_CTRL, 32'h20F);
+    submit(r);
+    drain("set-up");
+    env.lossy_mode = 1;
+    env.flags_known = 0;
+    start_schedules(1);
+    wait_brc(0, env.brc_count[0] + 1, 40000);
+    cycles(int'(frame_end_after_brc(0, 0) + 2000 - env.now()));
+    env.lossy_mode = 0;
+    pulse_sync_stop();
+    drain("bursts");
+    env.flush_lossy();
+    r = new();
+    r.top_read_value(TR_ERROR_FLAGS, 32'h40, 32'h40, "flags");
+    submit(r);
+    drain("receiver drops");
+    env.check(env.lost_events > 0, "bursts overflow the receivers", "no event was dropped");
+    env.flags_expected = env.captured["flags"][6:0];
+    env.flags_known = 1;
+    auto_read = 0;
+    drain_quiet();
+    hold_server();
+    r = new();
+    r.top_write(TR_ERROR_FLAGS, 32'h3F);
+    direct(r);
+    mask_one_flag(6, 1);
+    release_server();
+    auto_read = 1;
+    drain("irq mask");
+    env.expect_nothing_left("irq mask");
+  endtask
+
+  int mask_neighbours[$] = '{TR_SCHED_GUARD, TR_TIME, TR_ERROR_FLAGS, 'h00F, 'h017, 'h107, 'h8007};
+
+  // Writes ERROR_IRQ_MASK and checks host_irq, and the model's, once it has settled. The server must be
+  // held.
+  task automatic mask_step(input logic [6:0] mask, input bit expected, input string what);
+    spi_request r;
+    r = new();
+    r.top_write(TR_ERROR_IRQ_MASK, {25'd0, mask});
+    direct(r);
+    cycles(20);
+    check_irq(expected, $sformatf("%s, mask %02x", what, mask));
+    env.check(env.top.error_irq(env.flags_expected) == expected, "model error interrupt",
+              $sformatf("%s, mask %02x: the model gives %b", what, mask, !expected));
+  endtask
+
+  // Flag k raised alone: mask bit k holds it back and the other six do not, and clearing the flag drops
+  // host_irq. The flags are read while masked, unless the read would be dropped.
+  task automatic mask_one_flag(input int k, input bit read_flags);
+    spi_request r;
+    string what;
+    what = $sformatf("flag %0d alone", k);
+    env.check(env.flags_expected == 7'(1 << k), "mask test flags",
+              $sformatf("%s: flags %02x expected", what, env.flags_expected));
+    mask_step(7'(1 << k), 0, what);
+    if (read_flags) begin
+      r = new();
+      void'(r.top_read(TR_ERROR_FLAGS));
+      direct(r);
+    end
+    mask_step(7'h7F ^ 7'(1 << k), 1, what);
+    r = new();
+    r.top_write(TR_ERROR_FLAGS, 32'(1 << k));
+    direct(r);
+    cycles(20);
+    check_irq(0, $sformatf("%s, cleared", what));
+  endtask
+
   // WATCHDOG
   initial begin
     if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
@@ -2142,6 +2362,7 @@
         test_reset_core(1);
       end
       "slicer": test_slicer();
+      "irq_mask": test_irq_mask();
       default: env.check(0, "test name", {"unknown test ", test_name});
     endcase
     finish_run();

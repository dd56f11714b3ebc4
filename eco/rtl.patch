--- a/rtl/command_router.sv
+++ b/rtl/command_router.sv
@@ -125,6 +125,7 @@
   // TOP REGISTERS
   logic [1:0]      interrupt_enable;    // CTRL bits 9:8
   logic [9:0]      irq_level;
+  logic [6:0]      error_irq_mask;      // ERROR_FLAGS bits kept out of host_irq
   logic [15:0]     packet_errors;
   logic [3:0][2:0] queue_count;
   logic [3:0][15:0] overrun_count;
@@ -135,6 +136,7 @@
   logic            write_error_flags;
   logic            write_bus_reset;
   logic            write_guard;
+  logic            write_error_irq_mask;
   logic            slot_table_read;
   logic            slot_table_write;
 
@@ -143,6 +145,7 @@
   assign write_error_flags = top_write & (packet_address == 16'h0003);
   assign write_bus_reset = top_write & (packet_address == 16'h0004);
   assign write_guard = top_write & (packet_address == 16'h0006);
+  assign write_error_irq_mask = top_write & (packet_address == 16'h0007);
   assign slot_table_write = top_write & (packet_address[15:8] == 8'h01);
   assign slot_table_read = top_read & (word_data[15:8] == 8'h01);
 
@@ -151,13 +154,14 @@
   always_comb begin
     register_value = 32'd0;
     case (word_data[15:0])
-      16'h0000: register_value = 32'h4453_4D31;
+      16'h0000: register_value = 32'h4453_4D32;
       16'h0001: register_value = {22'd0, interrupt_enable, 4'd0, schedule_enable};
       16'h0002: register_value = {22'd0, irq_level};
       16'h0003: register_value = {25'd0, error_flags};
       16'h0004: register_value = {28'd0, bus_resetting};
       16'h0005: register_value = time_count;
       16'h0006: register_value = {10'd0, schedule_guard};
+      16'h0007: register_value = {25'd0, error_irq_mask};
       16'h0008: register_value = {8'd0, overrun_count[0], 5'd0, 3'd4 - queue_count[0]};
       16'h0009: register_value = {8'd0, overrun_count[1], 5'd0, 3'd4 - queue_count[1]};
       16'h000A: register_value = {8'd0, overrun_count[2], 5'd0, 3'd4 - queue_count[2]};
@@ -183,6 +187,7 @@
       schedule_enable <= 4'd0;
       interrupt_enable <= 2'd0;
       irq_level <= 10'd0;
+      error_irq_mask <= 7'd0;
       error_flags <= 7'd0;
       schedule_guard <= 22'h01C200;
       packet_errors <= 16'd0;
@@ -200,10 +205,13 @@
       if (write_guard) begin
         schedule_guard <= word_data[21:0];
       end
+      if (write_error_irq_mask) begin
+        error_irq_mask <= word_data[6:0];
+      end
       error_flags <= (error_flags & ~({7{write_error_flags}} & word_data[6:0])) | error_set;
       packet_errors <= packet_error_sum[16] ? 16'hFFFF : packet_error_sum[15:0];
       host_irq <= (interrupt_enable[0] & (irq_level != 10'd0) & (committed_words >= irq_level))
-                | (interrupt_enable[1] & (error_flags != 7'd0));
+                | (interrupt_enable[1] & ((error_flags & ~error_irq_mask) != 7'd0));
     end
   end
 

--- a/model/upa_model_pkg.sv
+++ b/model/upa_model_pkg.sv
@@ -54,6 +54,7 @@
   localparam int TR_BUS_RESET    = 'h004;
   localparam int TR_TIME         = 'h005;
   localparam int TR_SCHED_GUARD  = 'h006;
+  localparam int TR_ERROR_IRQ_MASK = 'h007;
   localparam int TR_QUEUE_STATUS = 'h008;
   localparam int TR_DROP_EVENTS  = 'h00C;
   localparam int TR_DROP_ENVELOPE = 'h00D;
@@ -61,7 +62,7 @@
   localparam int TR_PACKET_ERRORS = 'h00F;
   localparam int TR_SLOT_TABLE   = 'h100;
 
-  localparam logic [31:0] TOP_ID_VALUE = 32'h44534D31;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h44534D32;
 
   typedef logic [3:0] symbol_list_t[$];
   typedef byte        chip_list_t[$];
@@ -718,6 +719,7 @@
     logic [31:0] ctrl = '0;
     logic [31:0] irq_level = '0;
     logic [31:0] error_flags = '0;
+    logic [31:0] error_irq_mask = '0;
     logic [31:0] sched_guard = '0;
     int queue_overruns[4] = '{default: 0};
     int packet_errors = 0;
@@ -732,6 +734,7 @@
       ctrl = 0;
       irq_level = 0;
       error_flags = 0;
+      error_irq_mask = 0;
       sched_guard = 32'h01C200;
       packet_errors = 0;
       foreach (queue_overruns[b]) begin
@@ -748,6 +751,7 @@
         TR_IRQ_LEVEL:   irq_level = data & 32'h3FF;
         TR_ERROR_FLAGS: error_flags = error_flags & ~(data & 32'h7F);
         TR_SCHED_GUARD: sched_guard = data & 32'h3FFFFF;
+        TR_ERROR_IRQ_MASK: error_irq_mask = data & 32'h7F;
         default: begin
           if (address >= TR_SLOT_TABLE && address < TR_SLOT_TABLE + 256) begin
             slot_table[address - TR_SLOT_TABLE] = data;
@@ -765,6 +769,7 @@
         TR_CTRL:        return ctrl;
         TR_IRQ_LEVEL:   return irq_level;
         TR_SCHED_GUARD: return sched_guard;
+        TR_ERROR_IRQ_MASK: return error_irq_mask;
         TR_PACKET_ERRORS: return packet_errors;
         TR_ERROR_FLAGS, TR_BUS_RESET, TR_TIME, TR_DROP_EVENTS, TR_DROP_ENVELOPE, TR_DROP_OTHER: begin
           known = 0;
@@ -783,6 +788,11 @@
         end
       endcase
     endfunction
+
+    // The error term of host_irq for the given flags, as the register settings stand.
+    function bit error_irq(input logic [6:0] flags);
+      return ctrl[9] & ((flags & ~error_irq_mask[6:0]) != 7'd0);
+    endfunction
   endclass
 
   // HOST FIFO RECORDS

diff --git a/rtl/prs_engine.sv b/rtl/prs_engine.sv
--- a/rtl/prs_engine.sv
+++ b/rtl/prs_engine.sv
@@ -139,8 +139,9 @@
   end
 
   // L2: compare the four entries
+  // A key past the packet's end hits no entry, so the state takes its default branch.
   for (genvar i = 0; i < 4; i++) begin : g_compare
-    assign key_hit[i] = mask_nonzero_q[i] & ~|((key_bytes_q & key_mask_q[i]) ^ key_value_q[i]);
+    assign key_hit[i] = ~key_past_end_q & mask_nonzero_q[i] & ~|((key_bytes_q & key_mask_q[i]) ^ key_value_q[i]);
   end
 
   assign take_default = ~|key_hit;
diff --git a/rtl/prs_regs.sv b/rtl/prs_regs.sv
--- a/rtl/prs_regs.sv
+++ b/rtl/prs_regs.sv
@@ -34,10 +34,7 @@
   input  logic [1:0]   ev_key_past_end,
   input  logic [1:0]   ev_state_limit,
   input  logic [1:0]   ev_beyond_buffer,
-  // The stack overflow pulse has no register bit in this revision and is left unread.
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [1:0]   ev_stack_overflow,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic         ev_pkt_in,
   input  logic         ev_hv_out,
   input  logic         ev_hv_error,
@@ -77,6 +74,7 @@
   logic [5:0]  stack_limit_q;
   logic [4:0]  error_q;
   logic [4:0]  error_set;
+  logic        stack_overflow_q;
   // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic [7:0] error_clear;
   // verilator lint_on UNUSEDSIGNAL
@@ -148,7 +146,7 @@
   };
 
   // Form the write-one-to-clear strobe
-  // Bits 7 to 5 have no flop in this revision. The strobe is kept as one net per bit, so that a
+  // Bits 6 and 5 have no flop in this revision. The strobe is kept as one net per bit, so that a
   // metal change can clear a new bit from it.
   assign error_clear = {8{take_write && req_addr == ADDR_ERROR && req_wstrb[0]}} & req_wdata[7:0];
 
@@ -161,6 +159,15 @@
     end
   end
 
+  // STACK_OVERFLOW, where an overflow in either context wins over its clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stack_overflow_q <= 1'b0;
+    end else begin
+      stack_overflow_q <= (stack_overflow_q & ~error_clear[7]) | (|ev_stack_overflow);
+    end
+  end
+
   // Count packets, vectors and drops
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -244,7 +251,7 @@
         ADDR_ID: read_value = ID_VALUE;
         ADDR_CONTROL: read_value = {11'd0, control_state_limit_q, control_start_state_q, 7'd0, control_enable_q};
         ADDR_STATUS: read_value = {25'd0, st_slots_used, st_ctx_busy, table_busy_q};
-        ADDR_ERROR: read_value = {24'd0, 3'b000, error_q};
+        ADDR_ERROR: read_value = {24'd0, stack_overflow_q, 2'b00, error_q};
         ADDR_STACK_LIMIT: read_value = {26'd0, stack_limit_q};
         ADDR_PKT_COUNT: read_value = pkt_count_q;
         ADDR_HV_COUNT: read_value = hv_count_q;

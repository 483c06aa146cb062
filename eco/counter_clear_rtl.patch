--- a/rtl/rs_regs.sv
+++ b/rtl/rs_regs.sv
@@ -97,6 +97,7 @@
   logic        code_write;
   logic        skew_accept;
   logic        clear_counters;
+  logic [4:0]  clear_select;
 
   assign write_access   = access && request_write;
   assign configurable   = !enable && idle;
@@ -111,7 +112,10 @@
   assign control_write  = write_access && request_address == ADDRESS_CONTROL;
   assign code_write     = write_access && request_address == ADDRESS_CODE && configurable && code_valid;
   assign skew_accept    = write_access && request_address[5] && configurable;
-  assign clear_counters = control_write && request_data[1];
+  // CONTROL bit 1 clears all five counters and bit 2+n counter n alone
+  // (release 2.2.1). A write with bits [6:1] at 0 clears none.
+  assign clear_select   = {5{request_data[1]}} | request_data[6:2];
+  assign clear_counters = control_write && |request_data[6:1];
 
   // --------------------------------------------------------------------------
   // Control and code registers
@@ -168,6 +172,8 @@
   logic [4:0]       count_event;
   logic [4:0][31:0] counter;
   logic             clear_pending_q;
+  logic [4:0]       clear_now;
+  logic [4:0]       clear_pending;
 
   assign count_event = {count_stall, count_error, count_parity, count_beat, count_stripe};
 
@@ -175,7 +181,18 @@
   // access, too late for a gate enable. A counter with no event then keeps
   // its gate closed at the clear and is cleared one edge later by
   // clear_pending_q, with the event of that cycle counted from zero. No
-  // access can read a counter in between.
+  // access can read a counter in between. Bit 1 clears every counter with
+  // an event in the write's own cycle (clear_now), as in release 2.1. Bits
+  // [6:2] clear their counters through the deferred clear alone
+  // (clear_pending): an event in the write's cycle is counted at that edge
+  // and dropped at the next, which loads the next cycle's event from zero,
+  // so the clear wins as it does for bit 1. The ring node holds the request
+  // data from its request toggle until it has seen the acknowledge, at
+  // least two ring_clk edges after the access, so clear_select still names
+  // the counters of that write in the cycle after it.
+  assign clear_now     = {5{control_write && request_data[1]}};
+  assign clear_pending = clear_pending_q ? clear_select : 5'd0;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       clear_pending_q <= 1'b0;
@@ -194,7 +211,7 @@
     logic [15:0] high_q;
     logic        low_full_q;
 
-    assign gate_enable = count_event[n] || clear_pending_q;
+    assign gate_enable = count_event[n] || clear_pending[n];
 
     rs_clock_gate u_clock_gate (
       .clk         (clk),
@@ -204,10 +221,10 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (rst || clear_counters) begin
+      if (rst || clear_now[n]) begin
         low_q      <= '0;
         low_full_q <= 1'b0;
-      end else if (clear_pending_q) begin
+      end else if (clear_pending[n]) begin
         low_q      <= 16'(count_event[n]);
         low_full_q <= 1'b0;
       end else if (count_event[n]) begin
@@ -217,7 +234,7 @@
     end
 
     always_ff @(posedge counter_clk) begin
-      if (rst || clear_counters || clear_pending_q) begin
+      if (rst || clear_now[n] || clear_pending[n]) begin
         high_q <= '0;
       end else if (count_event[n] && low_full_q) begin
         high_q <= high_q + 16'd1;
@@ -229,7 +246,7 @@
     // events and the deferred clear pass the gate
     always_ff @(posedge clk) begin
       if (!rst) begin
-        assert (!(count_event[n] || clear_pending_q) || gate_enable)
+        assert (!(count_event[n] || clear_pending[n]) || gate_enable)
           else $error("counter %0d needs an edge with its clock gate closed", n);
       end
     end

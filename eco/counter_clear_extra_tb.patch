--- a/tests/rs_encoder_extra_tb.sv
+++ b/tests/rs_encoder_extra_tb.sv
@@ -722,9 +722,9 @@
       fail($sformatf("test enable of %s is %b with scan_en %b", gate_name[gate], test_enable, scan_en));
   endfunction
 
-  // Counters clear on bit 1 of a CONTROL write
+  // Bit 1 of CONTROL clears all five counters and bit 2+n counter n alone
   function automatic logic [4:0] clear_mask(input logic [31:0] data);
-    return {5{data[1]}};
+    return {5{data[1]}} | data[6:2];
   endfunction
 
   // The synchronized reset forces every gate on from the third edge after
@@ -1348,6 +1348,72 @@
     check_counters();
   endtask
 
+  // The model's counts of the counters that a clear names
+  function automatic void clear_counts(input logic [4:0] mask);
+    if (mask[0])
+      count_stripes = '0;
+    if (mask[1])
+      count_beats = '0;
+    if (mask[2])
+      count_parity = '0;
+    if (mask[4])
+      count_stalls = '0;
+  endfunction
+
+  // Stalls while disabled with a beat waiting, then the stripe, so that
+  // every counter but ERRORS takes events
+  task automatic counter_traffic(input int columns);
+    register_write(ADDRESS_CONTROL, 32'h0);
+    queue_stripe(columns, 0, -1);
+    wait_cycles(20 + random_below(40));
+    register_write(ADDRESS_CONTROL, 32'h1);
+    wait_streams();
+  endtask
+
+  // Counters cleared one at a time. The gate check holds the gate of every
+  // counter that a clear does not name closed, unless its own event opens it.
+  task automatic test_counter_gates();
+    logic [4:0]  mask;
+    logic [31:0] word;
+    configure(13, 4);
+    bubble_percent = 10;
+    sink_mode = SINK_RANDOM;
+    sink_percent = 70;
+    for (int round = 0; round < 12; round++) begin
+      counter_traffic(1 + random_below(3));
+      check_counters();
+      mask = (round < 5) ? 5'(1 << round) : 5'(random_word());
+      word = {25'd0, mask, 1'b0, 1'b1};
+
+      // Reads follow the clear back to back, and the first of them meets
+      // the node still busy with it
+      back_to_back = 1'b1;
+      queue_write(ADDRESS_CONTROL, word, STATUS_OK);
+      queue_read(ADDRESS_CONTROL, 32'h1);
+      queue_read(ADDRESS_STATUS, STATUS_IDLE | STATUS_ENABLE);
+      ring_wait();
+      back_to_back = 1'b0;
+      clear_counts(clear_mask(word));
+      check_counters();
+    end
+
+    // Clears while a stripe runs, each naming one counter
+    queue_stripe(16, 0, -1);
+    wait_cycles(200);
+    for (int n = 0; n < 5; n++) begin
+      register_write(ADDRESS_CONTROL, {25'd0, 5'(1 << n), 2'b01});
+      wait_cycles(random_below(200));
+    end
+    wait_streams();
+
+    // Values are not known after a clear in traffic, so all are cleared again
+    register_write(ADDRESS_CONTROL, 32'h3);
+    clear_counts(5'h1f);
+    check_counters();
+    counter_traffic(2);
+    check_counters();
+  endtask
+
   // Traffic whose schedule the model repeats: each phase starts with the
   // block idle, both ports free running, and its stripe in one piece.
   localparam int SCHEDULE_PHASES = 6;
@@ -1499,6 +1565,7 @@
       "hazard":     test_hazard();
       "skew":       test_skew();
       "gating":     test_gating();
+      "counter_gates": test_counter_gates();
       "schedule":   test_schedule();
       "every_code": test_every_code();
       default:      fail($sformatf("unknown test %s", test_name));
@@ -1537,3 +1604,36 @@
 endmodule
 
 bind ICGx1_ASAP7_75t_R rs_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+
+// ============================================================================
+// Request data check, bound into the register file
+// ============================================================================
+
+// The deferred clear of a counter with no event reads the counter mask from
+// the request data in the cycle after the access, so that data must hold.
+module rs_request_hold_check (
+  input logic        clk,
+  input logic        rst,
+  input logic        clear_counters,
+  input logic [31:0] request_data
+);
+
+  bit          clear_seen = 1'b0;
+  logic [31:0] clear_data = '0;
+
+  always @(posedge clk) begin
+    if (clear_seen && request_data !== clear_data)
+      $error("request data changed in the cycle after a counter clear, from 0x%08h to 0x%08h",
+             clear_data, request_data);
+    clear_seen = !rst && clear_counters === 1'b1;
+    clear_data = request_data;
+  end
+
+endmodule
+
+bind rs_regs rs_request_hold_check u_request_hold_check (
+  .clk            (clk),
+  .rst            (rst),
+  .clear_counters (clear_counters),
+  .request_data   (request_data)
+);

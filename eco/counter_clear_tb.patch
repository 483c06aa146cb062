--- a/tb/rs_encoder_tb.sv
+++ b/tb/rs_encoder_tb.sv
@@ -179,6 +179,8 @@
   bit           bench_stripe_open   = 1'b0;
   bit           enable_known_off    = 1'b1;
   logic [31:0]  counter_value [5];
+  logic [31:0]  counter_slack [5];
+  logic [31:0]  counter_at_request [5];
   longint       parity_index        = 0;
   bit           egress_held         = 1'b0;
   logic [262:0] egress_held_payload = '0;
@@ -510,8 +512,10 @@
 
       // Counters restart with the core domain
       if (!core_rst_n || core_high_edges <= 3)
-        for (int i = 0; i < 5; i++)
+        for (int i = 0; i < 5; i++) begin
           counter_value[i] = '0;
+          counter_slack[i] = '0;
+        end
     end
   end
 
@@ -798,16 +802,27 @@
     return word & ~skew_unstored(n);
   endfunction
 
-  function automatic void clear_counters_now();
+  // Bit 1 of CONTROL clears all five counters and bit 2+n counter n alone
+  function automatic logic [4:0] clear_mask(input logic [31:0] data);
+    return {5{data[1]}} | data[6:2];
+  endfunction
+
+  // A counter cleared while it counts may have taken any of the events
+  // between the request and its response, so those widen its window until
+  // the next clear.
+  function automatic void clear_counters_now(input logic [4:0] mask);
     for (int i = 0; i < 5; i++)
-      counter_value[i] = '0;
+      if (mask[i]) begin
+        counter_slack[i] = counter_value[i] >= counter_at_request[i] ? counter_value[i] - counter_at_request[i]
+                                                                     : counter_value[i];
+        counter_value[i] = '0;
+      end
   endfunction
 
   function automatic void note_write(input logic [5:0] address, input logic [31:0] data);
     if (address == ADDRESS_CONTROL) begin
       model_enable = data[0];
-      if (data[1])
-        clear_counters_now();
+      clear_counters_now(clear_mask(data));
     end else if (address == ADDRESS_CODE) begin
       model_code = data & 32'h0000_1f3f;
     end else if (address >= ADDRESS_SKEW) begin
@@ -825,7 +840,7 @@
     for (int i = 0; i < 5; i++) begin
       low = counter_value[i];
       register_access(1'b0, ADDRESS_STRIPES + 6'(i), 32'd0, status, value);
-      high = counter_value[i];
+      high = counter_value[i] + counter_slack[i];
       if (status != STATUS_OK || value < low || value > high)
         fail($sformatf("%s: counter 0x%02h reads 0x%08h (status %0d), expected %0d to %0d",
                        counters_where, ADDRESS_STRIPES + 6'(i), value, status, low, high));
@@ -836,6 +851,8 @@
                            input logic [1:0] expected_status, input bit check_value, input logic [31:0] expected_value);
     logic [1:0]  status;
     logic [31:0] value;
+    if (write && address == ADDRESS_CONTROL)
+      counter_at_request = counter_value;
     register_access(write, address, data, status, value);
     if (status !== expected_status)
       fail($sformatf("%s of 0x%02h (data 0x%08h): status %0d, expected %0d", write ? "write" : "read",
@@ -2295,6 +2312,250 @@
   endtask
 
   // ==========================================================================
+  // Test: both skew table runs in one
+  // ==========================================================================
+
+  // The bench allows twelve runs, so the two skew table tests share one run
+  // in the sign-off list of release 2.2.1. Each starts from its own power-on.
+  task automatic run_skew_tables();
+    run_skew_ignored();
+    wait_drained(1000, "between the skew table tests");
+    run_random_skew();
+  endtask
+
+  // ==========================================================================
+  // Test: counters cleared one at a time
+  // ==========================================================================
+
+  function automatic logic [31:0] clear_word(input logic [4:0] mask, input bit all, input bit enable);
+    return {25'd0, mask, all, enable};
+  endfunction
+
+  // Mask of two to four counters
+  function automatic logic [4:0] random_mask();
+    logic [4:0] mask;
+    do
+      mask = 5'(random_word());
+    while ($countones(mask) < 2 || $countones(mask) > 4);
+    return mask;
+  endfunction
+
+  // A framing error and a stripe whose first beat waits while the block is
+  // disabled, so that each of the five counters takes events
+  task automatic counter_events(input int stall_cycles);
+    if (model_enable)
+      set_enable(1'b0);
+    push_error_beat(1, 1'b0);
+    push_zero_column(case_m);
+    push_discarded(2, 0, 0);
+    push_stripe(random_below(case_columns), 1, 0);
+    repeat (stall_cycles) @(posedge core_clk);
+    set_enable(1'b1);
+    wait_drained(8000, "counter events");
+    for (int i = 0; i < 5; i++)
+      if (counter_value[i] == 0)
+        fail($sformatf("counter 0x%02h took no event ahead of a clear", ADDRESS_STRIPES + 6'(i)));
+  endtask
+
+  // A CONTROL write, with the port checks told of the enable it sets
+  task automatic write_control(input logic [31:0] word);
+    if (word[0])
+      enable_known_off = 1'b0;
+    write_register(ADDRESS_CONTROL, word, STATUS_OK);
+    if (!word[0])
+      enable_known_off = 1'b1;
+  endtask
+
+  task automatic clear_and_check(input logic [31:0] word, input string where);
+    write_control(word);
+    expect_register(ADDRESS_CONTROL, {31'd0, word[0]});
+    expect_status(1'b1, word[0], 1'b0);
+    check_counters(where);
+  endtask
+
+  // Quiet stream: every count is exact
+  task automatic clear_quiet();
+    logic [4:0] mask;
+    bit         enable;
+    for (int n = 0; n < 5; n++) begin
+      counter_events(20 + random_below(40));
+      check_counters("before a clear");
+      enable = random_below(2) == 0;
+      clear_and_check(clear_word(5'(1 << n), 1'b0, enable), $sformatf("counter 0x%02h cleared alone", ADDRESS_STRIPES + 6'(n)));
+    end
+    for (int round = 0; round < 4; round++) begin
+      counter_events(20);
+      mask = random_mask();
+      clear_and_check(clear_word(mask, 1'b0, round % 2 == 0), $sformatf("mask 0x%02h cleared", mask));
+    end
+
+    // Bit 1 with no mask, one bit and all bits
+    counter_events(20);
+    clear_and_check(clear_word(5'h00, 1'b1, 1'b1), "bit 1 alone");
+    counter_events(20);
+    clear_and_check(clear_word(5'(1 << random_below(5)), 1'b1, 1'b0), "bit 1 and one bit");
+    counter_events(20);
+    clear_and_check(clear_word(5'h1f, 1'b1, 1'b1), "bit 1 and every bit");
+
+    // Bits above 6 clear nothing, and a write with bits [6:1] at 0 only sets enable
+    counter_events(20);
+    clear_and_check(32'hffff_ff81, "bits above 6 set");
+    clear_and_check(32'h0000_0000, "no clear, disabled");
+    clear_and_check(32'hffff_ff80, "bits above 6 set, disabled");
+    clear_and_check(32'h0000_0001, "no clear, enabled");
+  endtask
+
+  // Keeps stripes and framing errors queued while feeder_on is set
+  task automatic error_feeder();
+    int column;
+    column = 0;
+    while (feeder_on) begin
+      if (ingress_queue.size() < 4 * case_k) begin
+        push_stripe(column % case_columns, 1 + random_below(2), 2);
+        column = column + 2;
+        if (random_below(2) == 0) begin
+          push_error_beat(1 + random_below(case_k - 1), 1'b0);
+          push_zero_column(case_m);
+          push_discarded(1 + random_below(3), 0, 0);
+        end
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  // Each counter cleared while all five count. The kept ones are running
+  // totals, and the cleared one may differ by the events of the access.
+  task automatic clear_in_traffic();
+    logic [31:0] earlier;
+    logic [4:0]  mask;
+    source_percent = 80;
+    sink_percent = 50;
+    feeder_on = 1'b1;
+    fork
+      error_feeder();
+    join_none
+    for (int round = 0; round < 2; round++) begin
+      for (int n = 0; n < 5; n++) begin
+        earlier = counter_value[n];
+        repeat (300 + random_below(300)) @(posedge core_clk);
+        if (counter_value[n] == earlier)
+          fail($sformatf("counter 0x%02h took no event before its clear in traffic", ADDRESS_STRIPES + 6'(n)));
+        write_control(clear_word(5'(1 << n), 1'b0, 1'b1));
+        check_counters($sformatf("counter 0x%02h cleared in traffic", ADDRESS_STRIPES + 6'(n)));
+      end
+    end
+    repeat (300) @(posedge core_clk);
+    mask = random_mask();
+    write_control(clear_word(mask, 1'b0, 1'b1));
+    check_counters($sformatf("mask 0x%02h cleared in traffic", mask));
+    repeat (300) @(posedge core_clk);
+    write_control(clear_word(5'(random_word()), 1'b1, 1'b1));
+    check_counters("bit 1 in traffic");
+    feeder_on = 1'b0;
+    wait_drained(20000, "traffic with clears");
+    check_counters("traffic with clears");
+  endtask
+
+  // The write that enables the block also clears STALLS, while the first
+  // beat waits. The stall of the write's own cycle coincides with the clear
+  // and is lost to it. s_axis_tready rises in the cycle after the write, so
+  // the stall of that cycle is the one that counts.
+  task automatic clear_with_event();
+    logic [31:0] beats;
+    source_percent = 100;
+    sink_percent = 100;
+    load_case(1, 4, 4);
+    configure_code(1, 4);
+    for (int round = 0; round < 4; round++) begin
+      set_enable(1'b0);
+      push_stripe(round, 1, 0);
+      repeat (30 + random_below(30)) @(posedge core_clk);
+      read_register(ADDRESS_STRIPES + 6'(COUNTER_BEATS), beats, STATUS_OK);
+      write_control(clear_word(5'h10, 1'b0, 1'b1));
+      wait_drained(2000, "clear with a stall");
+      expect_register(ADDRESS_STRIPES + 6'(COUNTER_STALLS), 32'd1);
+      expect_register(ADDRESS_STRIPES + 6'(COUNTER_BEATS), beats + 32'd1);
+      counter_value[COUNTER_STALLS] = 32'd1;
+      counter_slack[COUNTER_STALLS] = '0;
+      check_counters("clear with a stall");
+    end
+  endtask
+
+  // A reset in traffic, then a clear on ring_in in the slot of the 3rd
+  // ring_clk edge after the release, the first one out of reset, answered
+  // at its first attempt
+  task automatic clear_after_reset(input bit core, input bit ring, input string where);
+    request_t    request;
+    result_t     result;
+    real         release_time;
+    logic [31:0] word;
+    feeder_on = 1'b1;
+    fork
+      error_feeder();
+    join_none
+    repeat (400 + random_below(400)) @(posedge core_clk);
+    while (request_queue.size() != 0 || outstanding_valid)
+      @(negedge ring_clk);
+    @(negedge ring_clk);
+    #0.5;
+    if (core)
+      feeder_on = 1'b0;
+    pulse_reset(core, ring);
+    release_time = $realtime;
+
+    repeat (2) @(posedge ring_clk);
+    #1.0;
+    word = clear_word(5'(1 << random_below(5)), 1'b0, !core);
+    counter_at_request = counter_value;
+    request = queue_request(1'b1, ADDRESS_CONTROL, word);
+    wait_driven(request);
+    if (driven_time < release_time + 2.0 * RING_HALF_PERIOD_NS || driven_time > release_time + 4.0 * RING_HALF_PERIOD_NS)
+      fail($sformatf("%s: clear went onto the ring %.1f ns after the release, not in the slot of the 3rd edge",
+                     where, driven_time - release_time));
+    wait_result(request, result);
+    if (result.outcome != OUTCOME_DONE || result.status != STATUS_OK)
+      fail($sformatf("%s: clear at the first edge out of reset: outcome %0d status %0d, expected OK",
+                     where, result.outcome, result.status));
+    else
+      note_write(ADDRESS_CONTROL, word);
+    enable_known_off = !model_enable;
+    check_counters(where);
+    expect_register(ADDRESS_CONTROL, {31'd0, model_enable});
+    feeder_on = 1'b0;
+    if (core) begin
+      check_after_core_reset(where);
+      configure_code(13, 8);
+    end
+    wait_drained(20000, where);
+    check_counters(where);
+  endtask
+
+  task automatic run_counter_clear();
+    power_on();
+    load_skew_file();
+    load_skew(1'b0, 1'b0, 32'd0);
+    load_case(13, 8, 4);
+    configure_code(13, 8);
+    source_percent = 100;
+    sink_percent = 100;
+
+    clear_quiet();
+    clear_in_traffic();
+    clear_with_event();
+
+    load_case(13, 8, 4);
+    configure_code(13, 8);
+    source_percent = 80;
+    sink_percent = 60;
+    for (int iteration = 0; iteration < 2; iteration++) begin
+      clear_after_reset(1'b0, 1'b1, "ring reset");
+      clear_after_reset(1'b1, 1'b0, "core reset");
+      clear_after_reset(1'b1, 1'b1, "both resets");
+    end
+    check_counters("counter clear");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2314,8 +2575,10 @@
     random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0193);
     if (random_state == 0)
       random_state = 32'h1;
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < 5; i++) begin
       counter_value[i] = '0;
+      counter_slack[i] = '0;
+    end
     for (int i = 0; i < 256; i++)
       result_seen[i] = 1'b0;
     bench_ready = 1'b1;
@@ -2333,6 +2596,8 @@
       "skew_ignored": watchdog_ns = 60000.0;
       "random_skew":  watchdog_ns = 40000.0;
       "skew_readback": watchdog_ns = 120000.0;
+      "skew_tables":  watchdog_ns = 100000.0;
+      "counter_clear": watchdog_ns = 150000.0;
       default:        watchdog_ns = 1000.0;
     endcase
     fork
@@ -2357,6 +2622,8 @@
       "skew_ignored": run_skew_ignored();
       "random_skew":  run_random_skew();
       "skew_readback": run_skew_readback();
+      "skew_tables":  run_skew_tables();
+      "counter_clear": run_counter_clear();
       default:        fail({"unknown test ", test_name});
     endcase
 

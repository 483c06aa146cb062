--- a/tb/rs_encoder_tb.sv
+++ b/tb/rs_encoder_tb.sv
@@ -264,6 +264,8 @@
   // Register model
   bit          model_enable = 1'b0;
   logic [31:0] model_code   = CODE_RESET;
+  logic [31:0] model_skew [32];
+  bit          skew_written [32];
 
   // ==========================================================================
   // Reporting
@@ -571,6 +573,12 @@
            && flit[37:32] == request.address && flit[31:0] == 32'd0;
   endfunction
 
+  // A SKEW word not written since power-up reads as an undefined value, which is X here
+  function automatic bit undefined_skew_read(input logic [47:0] flit);
+    return !$isunknown(flit[47:32]) && flit[47:46] == 2'd2 && flit[45:44] == STATUS_OK && flit[43:38] == 6'd0
+           && flit[37] && !skew_written[flit[36:32]];
+  endfunction
+
   function automatic bit near_core_reset(input real sent_time);
     return !core_rst_n || core_rise_time > sent_time - 60.0;
   endfunction
@@ -633,7 +641,8 @@
             finish_outstanding(OUTCOME_DROPPED, 48'd0);
           if (slot_kind == SLOT_REQUEST)
             drop_head();
-        end else if ($isunknown(out_valid) || (out_valid === 1'b1 && $isunknown(out_flit))) begin
+        end else if ($isunknown(out_valid)
+                     || (out_valid === 1'b1 && $isunknown(out_flit) && !undefined_skew_read(out_flit))) begin
           fail("ring output is unknown");
           if (slot_kind == SLOT_REQUEST)
             drop_head();
@@ -776,6 +785,19 @@
     read_data = '0;
   endtask
 
+  // Halves of SKEW that hold entries 0, 1, 3, 7, 15, 31 and 63, which have no storage
+  function automatic logic [31:0] skew_unstored(input int n);
+    if (n == 0)
+      return 32'hffff_ffff;
+    if (n == 1 || n == 3 || n == 7 || n == 15 || n == 31)
+      return 32'hffff_0000;
+    return 32'd0;
+  endfunction
+
+  function automatic logic [31:0] skew_stored(input int n, input logic [31:0] word);
+    return word & ~skew_unstored(n);
+  endfunction
+
   function automatic void clear_counters_now();
     for (int i = 0; i < 5; i++)
       counter_value[i] = '0;
@@ -788,6 +810,9 @@
         clear_counters_now();
     end else if (address == ADDRESS_CODE) begin
       model_code = data & 32'h0000_1f3f;
+    end else if (address >= ADDRESS_SKEW) begin
+      model_skew[address[4:0]] = skew_stored(int'(address[4:0]), data);
+      skew_written[address[4:0]] = 1'b1;
     end
   endfunction
 
@@ -1474,13 +1499,14 @@
     expect_status(1'b1, 1'b0, 1'b0);
     check_counters("reset values");
 
-    // Unmapped, write-only and read-only addresses
+    // Unmapped, SKEW and read-only addresses
     for (int address = 8; address < 32; address++) begin
       read_register(6'(address), value, STATUS_ERROR);
       write_register(6'(address), random_word(), STATUS_ERROR);
     end
+    // The table is not loaded yet, so a SKEW read is checked for its status only.
     for (int address = 32; address < 64; address++)
-      read_register(6'(address), value, STATUS_ERROR);
+      read_register(6'(address), value, STATUS_OK);
     for (int address = 2; address < 8; address++)
       write_register(6'(address), 32'hffff_ffff, STATUS_ERROR);
     expect_status(1'b1, 1'b0, 1'b0);
@@ -2069,6 +2095,206 @@
   endtask
 
   // ==========================================================================
+  // Test: SKEW read-back
+  // ==========================================================================
+
+  task automatic expect_skew_word(input int n, input string where);
+    logic [31:0] value;
+    read_register(ADDRESS_SKEW + 6'(n), value, STATUS_OK);
+    if (value !== model_skew[n])
+      fail($sformatf("%s: SKEW word %0d reads 0x%08h, expected 0x%08h", where, n, value, model_skew[n]));
+  endtask
+
+  task automatic expect_skew_table(input string where);
+    for (int n = 0; n < 32; n++)
+      expect_skew_word(n, where);
+  endtask
+
+  task automatic expect_unstored_zero(input string where);
+    logic [31:0] value;
+    for (int n = 0; n < 32; n++) begin
+      if (skew_unstored(n) != 32'd0) begin
+        read_register(ADDRESS_SKEW + 6'(n), value, STATUS_OK);
+        if ((value & skew_unstored(n)) != 32'd0)
+          fail($sformatf("%s: SKEW word %0d reads 0x%08h, with bits 0x%08h set where no entry is stored",
+                         where, n, value, value & skew_unstored(n)));
+      end
+    end
+  endtask
+
+  // Random words, with every half that has no storage written nonzero
+  task automatic load_random_skew(input bit complement);
+    for (int n = 0; n < 32; n++) begin
+      if (complement)
+        skew_words[n] = ~skew_words[n];
+      else
+        skew_words[n] = random_word();
+      skew_words[n] = skew_words[n] | (skew_unstored(n) & (complement ? 32'h0001_0001 : 32'h8000_8000));
+    end
+    load_skew(1'b0, 1'b0, 32'd0);
+  endtask
+
+  // A write and then a read of the same word, sent back to back, so that the read meets the
+  // node busy with the write and goes out in the slot that frees it
+  task automatic race_skew_write(input int n, input logic [31:0] data, input bit accepted, input string where);
+    request_t write_request;
+    request_t read_request;
+    result_t  write_result;
+    result_t  read_result;
+    int       busy_before;
+    busy_before = busy_answers_total;
+    write_request = queue_request(1'b1, ADDRESS_SKEW + 6'(n), data);
+    read_request = queue_request(1'b0, ADDRESS_SKEW + 6'(n), 32'd0);
+    back_to_back = 1'b1;
+    wait_result(read_request, read_result);
+    back_to_back = 1'b0;
+    wait_result(write_request, write_result);
+
+    if (write_result.outcome != OUTCOME_DONE || write_result.status != (accepted ? STATUS_OK : STATUS_ERROR))
+      fail($sformatf("%s: write of SKEW word %0d: outcome %0d status %0d, expected status %0d",
+                     where, n, write_result.outcome, write_result.status, accepted ? STATUS_OK : STATUS_ERROR));
+    if (accepted) begin
+      model_skew[n] = skew_stored(n, data);
+      skew_written[n] = 1'b1;
+    end
+    if (busy_answers_total == busy_before)
+      fail($sformatf("%s: the read of SKEW word %0d met no BUSY answer, so it did not follow the write at once",
+                     where, n));
+    if (read_result.outcome != OUTCOME_DONE || read_result.status != STATUS_OK || read_result.data !== model_skew[n])
+      fail($sformatf("%s: read of SKEW word %0d after the write: outcome %0d status %0d data 0x%08h, expected OK 0x%08h",
+                     where, n, read_result.outcome, read_result.status, read_result.data, model_skew[n]));
+  endtask
+
+  // The reset is released half a ring_clk cycle from any ring_clk edge, so that no synchronizer
+  // count is one higher. The read then goes on ring_in for the 3rd ring_clk edge after the release,
+  // the first one out of reset, and must be answered OK at its first attempt.
+  task automatic read_after_reset(input bit core, input bit ring, input int n, input string where);
+    request_t request;
+    result_t  result;
+    real      release_time;
+    while (request_queue.size() != 0 || outstanding_valid)
+      @(negedge ring_clk);
+    @(negedge ring_clk);
+    #0.5;
+    pulse_reset(core, ring);
+    release_time = $realtime;
+
+    repeat (2) @(posedge ring_clk);
+    #1.0;
+    request = queue_request(1'b0, ADDRESS_SKEW + 6'(n), 32'd0);
+    wait_driven(request);
+    if (driven_time < release_time + 2.0 * RING_HALF_PERIOD_NS || driven_time > release_time + 4.0 * RING_HALF_PERIOD_NS)
+      fail($sformatf("%s: read of SKEW word %0d went onto the ring %.1f ns after the release, not in the slot of the 3rd edge",
+                     where, n, driven_time - release_time));
+    wait_result(request, result);
+    if (result.outcome != OUTCOME_DONE || result.status != STATUS_OK || result.data !== model_skew[n])
+      fail($sformatf("%s: read of SKEW word %0d at the first edge out of reset: outcome %0d status %0d data 0x%08h, expected OK 0x%08h",
+                     where, n, result.outcome, result.status, result.data, model_skew[n]));
+  endtask
+
+  task automatic run_skew_readback();
+    logic [31:0] value;
+    logic [31:0] saved;
+    int          reads;
+    int          reads_in_stripe;
+    bit          open_before;
+    power_on();
+
+    // Full loads while disabled and idle
+    load_random_skew(1'b0);
+    expect_status(1'b1, 1'b0, 1'b0);
+    expect_skew_table("random table");
+    expect_unstored_zero("random table");
+    load_random_skew(1'b1);
+    expect_skew_table("complement table");
+    expect_unstored_zero("complement table");
+
+    // Limits of the refused range
+    read_register(6'h07, value, STATUS_OK);
+    read_register(6'h08, value, STATUS_ERROR);
+    read_register(6'h1f, value, STATUS_ERROR);
+
+    // Enabled and idle
+    load_skew_file("skew_random.hex");
+    load_skew(1'b0, 1'b0, 32'd0);
+    load_case(32, 8, 4, "random_skew");
+    configure_code(32, 8);
+    expect_status(1'b1, 1'b1, 1'b0);
+    expect_skew_table("enabled and idle");
+    expect_unstored_zero("enabled and idle");
+
+    // Reads while stripes run, in forwarded traffic
+    source_percent = 30;
+    sink_percent = 60;
+    noise_percent = 20;
+    for (int stripe = 0; stripe < 8; stripe++)
+      push_stripe(0, 4, 2);
+    reads = 0;
+    reads_in_stripe = 0;
+    while (traffic_outstanding()) begin
+      open_before = bench_stripe_open;
+      expect_skew_word(reads % 32, "stripe running");
+      if (open_before && bench_stripe_open)
+        reads_in_stripe = reads_in_stripe + 1;
+      reads = reads + 1;
+    end
+    noise_percent = 0;
+    wait_drained(20000, "reads during stripes");
+    $display("skew read-back: %0d of %0d reads fell inside a stripe", reads_in_stripe, reads);
+    if (reads_in_stripe < 32)
+      fail($sformatf("only %0d SKEW reads fell inside a stripe, expected at least 32", reads_in_stripe));
+
+    // Write refused for enable, then the read
+    expect_status(1'b1, 1'b1, 1'b0);
+    race_skew_write(9, ~skew_words[9], 1'b0, "refused for enable");
+    race_skew_write(31, ~skew_words[31], 1'b0, "refused for enable");
+
+    // Disabled and not idle, while the sink holds parity
+    sink_percent = 0;
+    push_stripe(1, 1, 0);
+    while (ingress_queue.size() != 0 || source_valid)
+      @(posedge core_clk);
+    repeat (60) @(posedge core_clk);
+    set_enable(1'b0);
+    expect_status(1'b0, 1'b0, 1'b0);
+    expect_skew_table("disabled, sink stalled");
+    race_skew_write(5, ~skew_words[5], 1'b0, "refused for idle");
+    race_skew_write(1, ~skew_words[1], 1'b0, "refused for idle");
+    expect_status(1'b0, 1'b0, 1'b0);
+    sink_percent = 100;
+    wait_drained(2000, "sink released");
+    expect_status(1'b1, 1'b0, 1'b0);
+
+    // Accepted writes, each read back at once
+    for (int n = 0; n < 32; n += 3) begin
+      saved = skew_words[n];
+      race_skew_write(n, random_word() | skew_unstored(n), 1'b1, "accepted write");
+      race_skew_write(n, saved, 1'b1, "accepted write restored");
+    end
+    expect_skew_table("after the accepted writes");
+
+    // First read out of each reset
+    for (int iteration = 0; iteration < 3; iteration++) begin
+      read_after_reset(1'b1, 1'b0, random_below(32), "core reset");
+      check_after_core_reset("core reset");
+      expect_skew_table("after a core reset");
+      read_after_reset(1'b0, 1'b1, random_below(32), "ring reset");
+      expect_skew_table("after a ring reset");
+      read_after_reset(1'b1, 1'b1, random_below(32), "both resets");
+      check_after_core_reset("both resets");
+      expect_skew_table("after both resets");
+    end
+
+    // The kept table still computes the stripe's parity
+    source_percent = 100;
+    sink_percent = 100;
+    configure_code(32, 8);
+    push_stripe(0, 4, 0);
+    wait_drained(8000, "stripe after the resets");
+    check_counters("skew read-back");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2106,6 +2332,7 @@
       "framing":      watchdog_ns = 60000.0;
       "skew_ignored": watchdog_ns = 60000.0;
       "random_skew":  watchdog_ns = 40000.0;
+      "skew_readback": watchdog_ns = 120000.0;
       default:        watchdog_ns = 1000.0;
     endcase
     fork
@@ -2129,6 +2356,7 @@
       "framing":      run_framing();
       "skew_ignored": run_skew_ignored();
       "random_skew":  run_random_skew();
+      "skew_readback": run_skew_readback();
       default:        fail({"unknown test ", test_name});
     endcase
 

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

--- a/rtl/rs_encoder.sv
+++ b/rtl/rs_encoder.sv
@@ -103,6 +103,7 @@
   logic        skew_write;
   logic [4:0]  skew_word;
   logic [31:0] skew_data;
+  logic [31:0] skew_read_data;
   logic        idle;
   logic        stripe_open;
   logic        count_stripe;
@@ -128,6 +129,7 @@
     .skew_write         (skew_write),
     .skew_word          (skew_word),
     .skew_data          (skew_data),
+    .skew_read_data     (skew_read_data),
     .idle               (idle),
     .stripe_open        (stripe_open),
     .count_stripe       (count_stripe),
@@ -254,7 +256,9 @@
     .read_index_0 (issue_twiddle[0]),
     .read_value_0 (twiddle[0]),
     .read_index_1 (issue_twiddle[1]),
-    .read_value_1 (twiddle[1])
+    .read_value_1 (twiddle[1]),
+    .read_word    (request_address[4:0]),
+    .word_value   (skew_read_data)
   );
 
   // ---------------------------------------------------------------------------
--- a/rtl/rs_regs.sv
+++ b/rtl/rs_regs.sv
@@ -22,6 +22,7 @@
   output logic        skew_write,
   output logic [4:0]  skew_word,
   output logic [31:0] skew_data,
+  input  logic [31:0] skew_read_data,
 
   input  logic        idle,
   input  logic        stripe_open,
@@ -222,6 +223,8 @@
       end else if (request_address != ADDRESS_CONTROL) begin
         accepted = 1'b0;
       end
+    end else if (request_address[5]) begin
+      read_value = skew_read_data;
     end else begin
       case (request_address)
         ADDRESS_CONTROL: read_value = {31'd0, enable};
--- a/rtl/rs_skew_table.sv
+++ b/rtl/rs_skew_table.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // rs_skew_table.sv
-// Skew factor table with two read ports
+// Skew factor table with two read ports and a word read
 // ============================================================================
 
 module rs_skew_table (
@@ -11,7 +11,9 @@
   input  logic [5:0]  read_index_0,
   output logic [15:0] read_value_0,
   input  logic [5:0]  read_index_1,
-  output logic [15:0] read_value_1
+  output logic [15:0] read_value_1,
+  input  logic [4:0]  read_word,
+  output logic [31:0] word_value
 );
 
   logic [15:0] entry [64];
@@ -36,4 +38,7 @@
   assign read_value_0 = entry[read_index_0];
   assign read_value_1 = entry[read_index_1];
 
+  // Register read of one SKEW word, entries 2n and 2n+1
+  assign word_value      = {entry[{read_word, 1'b1}], entry[{read_word, 1'b0}]};
+
 endmodule

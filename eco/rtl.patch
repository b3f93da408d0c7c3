diff -ru a/rtl/result_merge.sv b/rtl/result_merge.sv
--- a/rtl/result_merge.sv
+++ b/rtl/result_merge.sv
@@ -38,8 +38,11 @@
   localparam logic [2:0] NORTH_SET = 3'(COLUMN);
   localparam logic [2:0] SOUTH_SET = 3'(COLUMN + 3);
 
+  localparam logic [2:0] DEPENDENT_SET = 3'd6;
+
   // Candidates come from different sets, so the lower index is the lower set
-  // number and the leaf never has to be compared.
+  // number and the leaf never has to be compared. On equal priority a hit of
+  // the dependent array wins over a hit of any set, from revision 1.1 on.
   function automatic logic beats(
     input logic        a_error,
     input logic        a_hit,
@@ -53,7 +56,8 @@
     if (a_error || b_error) begin
       return a_error && (!b_error || a_set < b_set);
     end
-    return a_hit && (!b_hit || a_priority > b_priority || (a_priority == b_priority && a_set < b_set));
+    return a_hit && (!b_hit || a_priority > b_priority
+                     || (a_priority == b_priority && b_set != DEPENDENT_SET && (a_set == DEPENDENT_SET || a_set < b_set)));
   endfunction
 
   for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
diff -ru a/rtl/update_engine.sv b/rtl/update_engine.sv
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -53,6 +53,7 @@
 );
 
   localparam logic [31:0] IDENTIFICATION = 32'h5041_4331;
+  localparam logic [7:0]  REVISION = 8'd1;
   localparam int          SCRUB_ROWS = 576;
 
   function automatic logic [1:0] bit_count(input logic [LANES:0] bits);
@@ -525,7 +526,7 @@
     end else begin
       case (offset)
         ADDRESS_ID: read_low = IDENTIFICATION;
-        ADDRESS_CAPS: read_low = 32'(LANES);
+        ADDRESS_CAPS: read_low = {16'h0, REVISION, 8'(LANES)};
         ADDRESS_DEFAULT_ACTION: read_low = {28'h0, default_action};
         ADDRESS_ERROR_ACTION: read_low = {28'h0, error_action};
         ADDRESS_SCRUB_CONTROL: read_low = {scrub_interval, 15'h0, scrub_enable};

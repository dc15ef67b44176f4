diff --git a/rtl/tnm_group_truncate.sv b/rtl/tnm_group_truncate.sv
index 7b69b86..5baad8e 100644
--- a/rtl/tnm_group_truncate.sv
+++ b/rtl/tnm_group_truncate.sv
@@ -1,4 +1,4 @@
-// Group truncation: passes the first N rows of every group in merge order.
+// Group truncation: passes the first N rows of every group in merge order, or every row when N is 0.
 module tnm_group_truncate
   import tnm_pkg::*;
 (
@@ -17,10 +17,13 @@ module tnm_group_truncate
   logic [31:0] previous_group;
   logic [6:0]  kept;            // rows of the current group passed so far
   logic        same_group;
+  logic        below_limit;
   logic        keep;
 
+  // The count stops at N, and at 1 when N is 0, so 7 bits hold it for a group of any length.
   assign same_group = seen && (row_group(in_row) == previous_group);
-  assign keep = !same_group || (kept < n);
+  assign below_limit = kept < n;
+  assign keep = !same_group || below_limit || (n == 7'd0);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -33,7 +36,7 @@ module tnm_group_truncate
       seen <= 1'b1;
       if (!same_group) begin
         kept <= 7'd1;
-      end else if (keep) begin
+      end else if (below_limit) begin
         kept <= kept + 7'd1;
       end
     end
diff --git a/rtl/tnm_ingest.sv b/rtl/tnm_ingest.sv
index 06f5a87..4a0a4cf 100644
--- a/rtl/tnm_ingest.sv
+++ b/rtl/tnm_ingest.sv
@@ -79,9 +79,7 @@ module tnm_ingest (
   assign port_start = port_data[8];
 
   always_comb begin
-    if (port_data[6:0] == 7'd0) begin
-      port_n = 7'd1;
-    end else if (port_data[6:0] > 7'd64) begin
+    if (port_data[6:0] > 7'd64) begin
       port_n = 7'd64;
     end else begin
       port_n = port_data[6:0];

diff -ru a/rtl/mfib_result.sv b/rtl/mfib_result.sv
--- a/rtl/mfib_result.sv
+++ b/rtl/mfib_result.sv
@@ -82,6 +82,21 @@
 
   assign use_bitmap = any_hit & (rpf_mode == 2'd1);
 
+  // displaced results
+  // A slot with a parity error never hits, so a corrupted entry of higher
+  // priority can let a lower one win. Such a result fails the check.
+  logic displaced;
+
+  always_comb begin
+    if (sg_hit) begin
+      displaced = 1'b0;
+    end else if (star_hit) begin
+      displaced = sg_err;
+    end else begin
+      displaced = sg_err | star_err | range_err;
+    end
+  end
+
   // priority register at edge 12
   logic priority_clk;
   logic [1:0] priority_kind;
@@ -101,8 +116,8 @@
     priority_kind <= winner_kind;
     priority_data <= winner_data;
     priority_err <= live & (sg_err | star_err | range_err);
-    priority_rpf <= any_hit & rpf_direct;
-    priority_bitmap <= use_bitmap;
+    priority_rpf <= any_hit & rpf_direct & ~displaced;
+    priority_bitmap <= use_bitmap & ~displaced;
   end
 
   // bitmap memory
diff -ru a/rtl/mfib_tag_shift.sv b/rtl/mfib_tag_shift.sv
--- a/rtl/mfib_tag_shift.sv
+++ b/rtl/mfib_tag_shift.sv
@@ -58,7 +58,9 @@
   logic [15:0] tag_chain [FIRST-1:LAST];
 
   assign forced_chain[FIRST-1] = request_forced;
-  assign rpf_match_chain[FIRST-1] = request_iif == request_rpf_iif;
+  // Interface 0 is what the reverse lookup gives for a source without a
+  // route, so it never matches.
+  assign rpf_match_chain[FIRST-1] = (request_iif == request_rpf_iif) & (request_rpf_iif != 8'd0);
   assign iif_chain[FIRST-1] = request_iif;
   assign tag_chain[FIRST-1] = request_tag;
 

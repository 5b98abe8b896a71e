--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -199,7 +199,7 @@
   // Revision field, drawn in metal
   logic [7:0] revision;
 
-  kvg_revision #(.REVISION(8'h02)) u_revision (.revision(revision));
+  kvg_revision #(.REVISION(8'h03)) u_revision (.revision(revision));
 
   // Read data
   always_comb begin

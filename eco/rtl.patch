diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-24 09:23:01.770301694 +0000
+++ b/rtl/register_file.sv	2026-12-24 09:38:41.716444500 +0000
@@ -441,7 +441,9 @@
       // the front end sampled these one edge before frame_start_evt
       acc_allow_q <= acc_allow;
       overrun_cond_q <= ctrl_track & front_enable & !scan_idle;
-      late_cond_q <= acc_allow & solver_active;
+      // the done pulse still counts, because a frame start sampled on the edge that ends it
+      // loads before the result is staged
+      late_cond_q <= acc_allow & (solver_active | solver_done);
 
       if (frame_start_evt) begin
         frame_acc <= acc_allow_q;
@@ -503,9 +505,10 @@
         fit_counting <= 1'b0;
       end
 
+      // fit_cycles takes the count in the done cycle, one edge before the edge that ends it
       if (fit_request) begin
         fit_counting <= 1'b1;
-        fit_count <= 16'd1;
+        fit_count <= 16'd2;
       end
     end
   end

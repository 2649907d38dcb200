--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -104,6 +104,9 @@
     );
   end
 
+  // release 1.2 cut cases
+  edec_tb_cut u_cut ();
+
   // clocks
   initial begin
     int period_ps;
@@ -979,6 +982,7 @@
     case (test)
       "workload", "loop", "codes", "lz77", "errors", "modes": case_name = test;
       "stalls", "core_reset", "fabric_reset", "refused", "noroom": case_name = "medium";
+      "cut": case_name = "loop";
       default: begin
         $display("BENCH FAIL unknown test %s", test);
         $finish;
@@ -1015,6 +1019,7 @@
       "core_reset": run_core_reset();
       "fabric_reset": run_fabric_reset();
       "refused": run_refused();
+      "cut": u_cut.run();
       "stalls": run_stalls();
       default: run_plain();
     endcase

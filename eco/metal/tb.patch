--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -107,6 +107,9 @@
   // release 1.2 cut cases
   edec_tb_cut u_cut ();
 
+  // release 1.4 error mask cases, run by the cut run
+  edec_tb_mask u_mask ();
+
   // clocks
   initial begin
     int period_ps;
--- a/tb/edec_tb_cut.sv
+++ b/tb/edec_tb_cut.sv
@@ -3,6 +3,7 @@
 // Cut run of the release 1.2 bench: cases with packets of their own, picked by +case=NAME.
 module edec_tb_cut;
   import edec_tb_cut_cases::*;
+  import edec_tb_mask_cases::*;
 
   localparam int TailCycles = 200;
   localparam int InputLimit = 3000;
@@ -470,6 +471,26 @@
         foreach (FaultPartStart[i]) part_start.push_back(FaultPartStart[i]);
         foreach (FaultTokens[i]) expect_token(FaultTokens[i]);
       end
+      "poll": begin
+        foreach (PollWords[i]) words.push_back(PollWords[i]);
+        foreach (PollPartStart[i]) part_start.push_back(PollPartStart[i]);
+        foreach (PollTokens[i]) expect_token(PollTokens[i]);
+      end
+      "queue": begin
+        foreach (QueueWords[i]) words.push_back(QueueWords[i]);
+        foreach (QueuePartStart[i]) part_start.push_back(QueuePartStart[i]);
+        foreach (QueueTokens[i]) expect_token(QueueTokens[i]);
+      end
+      "builder": begin
+        foreach (BuilderWords[i]) words.push_back(BuilderWords[i]);
+        foreach (BuilderPartStart[i]) part_start.push_back(BuilderPartStart[i]);
+        foreach (BuilderTokens[i]) expect_token(BuilderTokens[i]);
+      end
+      "ended": begin
+        foreach (EndedWords[i]) words.push_back(EndedWords[i]);
+        foreach (EndedPartStart[i]) part_start.push_back(EndedPartStart[i]);
+        foreach (EndedTokens[i]) expect_token(EndedTokens[i]);
+      end
       default: fail($sformatf("no data for case %s", name));
     endcase
     count = 0;
@@ -1330,7 +1351,8 @@
     if (!$value$plusargs("case=%s", name)) begin
       name = "all";
     end
-    names = '{"middle", "count", "lanes", "earlier", "rest", "mask", "room", "fabric", "core", "disable", "full", "fault"};
+    names = '{"middle", "count", "lanes", "earlier", "rest", "mask", "room", "fabric", "core", "disable", "full",
+              "poll", "queue", "builder", "ended", "fault"};
     if (name != "all") begin
       foreach (names[i]) begin
         if (names[i] == name) begin
@@ -1357,6 +1379,10 @@
         "core": run_core();
         "disable": run_disable();
         "full": run_full();
+        "poll": edec_tb.u_mask.run_poll();
+        "queue": edec_tb.u_mask.run_queue();
+        "builder": edec_tb.u_mask.run_builder();
+        "ended": edec_tb.u_mask.run_ended();
         default: run_fault();
       endcase
     end

Revision C's bench change, which adds two cases to the cut run. In the
overflow case (the design review, DR-30), lane 2's open group stops with 5
bits left, which begin the 9-bit code of an overflowing token, and the
configuration packet that cuts the group fills the cut entry whose header
bits complete that code. The group must end with the cut's code 8, while a
check that still counts the cut entry's 64 bits, as one formed in COMPARE
does, ends it with the overflow's code 4. Lane 1's whole group ends on an
overflowing token whose code fits in the data and whose extra bits do not.
It exercises the overflow term of the moved check and must end with code 4,
not 3.

In the exact case, every lane decodes four whole groups. The last token of
each carries extra bits with the topmost set, and the group's data end
exactly after it (once with bit 1 of the extra-bit count clear and once with
it set), 1 bit after it with bit 1 clear, or 1 bit before its end with bit 1
set. The group that is 1 bit short must end with underrun code 3 and the
others normally, so a check that misjudges the room after the code by one or
two bits fails the run. Revision C's sign-off mutant draw had left such a
fault surviving, bit 1 of lane 2's extra-bit count inverted in that
comparison. Both cases' packets and tokens come from
eco/rev_c/gen_overflow_case.py.

--- a/tb/edec_tb_cut.sv
+++ b/tb/edec_tb_cut.sv
@@ -466,6 +466,16 @@
         foreach (FullPartStart[i]) part_start.push_back(FullPartStart[i]);
         foreach (FullTokens[i]) expect_token(FullTokens[i]);
       end
+      "overflow": begin
+        foreach (OverflowWords[i]) words.push_back(OverflowWords[i]);
+        foreach (OverflowPartStart[i]) part_start.push_back(OverflowPartStart[i]);
+        foreach (OverflowTokens[i]) expect_token(OverflowTokens[i]);
+      end
+      "exact": begin
+        foreach (ExactWords[i]) words.push_back(ExactWords[i]);
+        foreach (ExactPartStart[i]) part_start.push_back(ExactPartStart[i]);
+        foreach (ExactTokens[i]) expect_token(ExactTokens[i]);
+      end
       "fault": begin
         foreach (FaultWords[i]) words.push_back(FaultWords[i]);
         foreach (FaultPartStart[i]) part_start.push_back(FaultPartStart[i]);
@@ -722,6 +732,19 @@
     end
   endtask
 
+  task automatic wait_values(input int n, input int count, input int limit, input string what);
+    longint start;
+
+    start = core_cycle();
+    while (group_values[n] < count) begin
+      @(posedge edec_tb.core_clk);
+      if (core_cycle() - start > limit) begin
+        fail($sformatf("%s: stream %0d sent %0d of %0d values in %0d cycles", what, n, group_values[n], count, limit));
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_group(input int n, input int group, input int limit, input string what);
     longint start;
 
@@ -1118,6 +1141,61 @@
     close_case(want_status);
   endtask
 
+  // overflow: lane 2's group is cut with 5 bits left, which begin the 9-bit
+  // code of an overflowing token that the cut entry's bits complete. Lane 1's
+  // whole group ends on an overflowing token whose extra bits pass the end of
+  // its data.
+  task automatic run_overflow();
+    set_group(2, 0, "group cut 5 bits into a 9-bit code", END_NORMAL);
+    set_group(1, 0, "whole group ending on an overflow", END_NORMAL);
+    send(0);
+    wait_group(1, 0, 2000, "lane 1's whole group ends");
+    wait_values(2, group_size(2, 0), 2000, "lane 2 decodes the values of its open group");
+
+    // The barrier must find lane 2 waiting in FETCH with its 5 bits, so
+    // that the cut entry is filled there, in the cycle ahead of COMPARE.
+    wait_idle(40);
+    if (group_index[2] != 0) begin
+      fail($sformatf("%s ended before the barrier, so the case tests nothing", group_text(2, 0)));
+    end
+    send(1);
+    wait_group(2, 0, 2000, "the configuration packet cuts lane 2's group");
+    settle();
+    require_status(32'h204, 0, "lane 2's code runs past its data, so its group must end with the cut's code 8, not the overflow's code 4 of the token that the cut entry's bits complete");
+    require_status(32'h208, 1, "lane 2's cut group needed bits beyond its data");
+    require_status(32'h103, 0, "lane 1's last code fits in its data, so the overflow's code 4 wins over its extra bits past the end");
+    require_status(32'h104, 1, "lane 1's group ends on an overflowing token");
+    close_case(want_status);
+  endtask
+
+  // exact: each lane's four groups end on a token whose extra bits reach
+  // the end of the data, stop 1 bit before it or need 1 bit more, with bit
+  // 1 of the extra-bit count clear and set, so a room check that is off by
+  // one or two bits ends a group early or decodes past the data.
+  task automatic run_exact();
+    string ending;
+
+    for (int n = 0; n < 4; n++) begin
+      for (int group = 0; group < 4; group++) begin
+        case (ExactBitsLeft[group])
+          0: ending = "exactly at its data's end";
+          1: ending = "1 bit before its data's end";
+          default: ending = "1 bit short of its data";
+        endcase
+        set_group(n, group, $sformatf("group ending %s, extra-bit count %0d,", ending, ExactExtraBits[n][group]),
+                  END_NORMAL);
+      end
+    end
+    send(0);
+    wait_all(3000, "exact");
+    settle();
+    for (int n = 0; n < 4; n++) begin
+      require_status(32'h003 | 32'(n) << 8, 1,
+                     $sformatf("lane %0d's group 1 bit short of its data must end with code 3", n));
+    end
+    close_case(want_status);
+  endtask
+
   // fault: a fabric reset while credits hold back end markers
 
   // Every receiver holds its credits, so each stream stops at 8 tokens.
@@ -1352,7 +1430,7 @@
       name = "all";
     end
     names = '{"middle", "count", "lanes", "earlier", "rest", "mask", "room", "fabric", "core", "disable", "full",
-              "poll", "queue", "builder", "ended", "fault"};
+              "overflow", "exact", "poll", "queue", "builder", "ended", "fault"};
     if (name != "all") begin
       foreach (names[i]) begin
         if (names[i] == name) begin
@@ -1379,6 +1457,8 @@
         "core": run_core();
         "disable": run_disable();
         "full": run_full();
+        "overflow": run_overflow();
+        "exact": run_exact();
         "poll": edec_tb.u_mask.run_poll();
         "queue": edec_tb.u_mask.run_queue();
         "builder": edec_tb.u_mask.run_builder();
--- a/tb/edec_tb_cut_cases.sv
+++ b/tb/edec_tb_cut_cases.sv
@@ -1831,4 +1831,202 @@
     44'h70600000007, 44'h70600000001, 44'h70100000001, 44'h7fe00000064
   };
 
+  // overflow: generated by eco/rev_c/gen_overflow_case.py from the revision C model, do not edit
+  // 11 words in 2 parts, 55 tokens
+  localparam int OverflowPartStart [3] = '{
+    32'h00000000, 32'h0000000a, 32'h0000000b
+  };
+  localparam logic [63:0] OverflowWords [11] = '{
+    64'h0000000400f00001, 64'h0000000000000202, 64'h5704191680800000, 64'h04c08a1788e0583a,
+    64'h0000002800000263, 64'h5067283280394194, 64'hbb2d05e00ffc6506, 64'h00000028000002d3,
+    64'hca0eb6a5ca621ca0, 64'h0001dfeb6a5ca621, 64'h0000000400f00001
+  };
+  localparam logic [43:0] OverflowTokens [55] = '{
+    44'h10000000000, 44'h10000000001, 44'h10000000002, 44'h10000000003,
+    44'h10000000004, 44'h10000000005, 44'h10000000006, 44'h10000000007,
+    44'h10000000008, 44'h10000000009, 44'h1000000000a, 44'h1000000000b,
+    44'h10000000000, 44'h10000000001, 44'h10000000002, 44'h10000000003,
+    44'h10000000004, 44'h10000000005, 44'h10000000006, 44'h10000000007,
+    44'h10000000008, 44'h10000000009, 44'h1000000000a, 44'h1000000000b,
+    44'h0ff00000104, 44'h1fe80000018, 44'h20000000001, 44'h20000000002,
+    44'h20000000003, 44'h20000000000, 44'h20000000001, 44'h20000000002,
+    44'h20000000003, 44'h20000000004, 44'h20000000000, 44'h20000000001,
+    44'h20000000002, 44'h20000000003, 44'h20000000000, 44'h20000000001,
+    44'h20000000002, 44'h20000000003, 44'h20000000007, 44'h20000000000,
+    44'h20000000001, 44'h20000000002, 44'h20000000003, 44'h20000000000,
+    44'h20000000001, 44'h20000000002, 44'h20000000003, 44'h20000000000,
+    44'h200b2d05e00, 44'h0ff00000208, 44'h2fe8000001b
+  };
+
+  // exact: generated by eco/rev_c/gen_overflow_case.py from the revision C model, do not edit
+  // 44 words in 1 parts, 562 tokens
+  localparam int ExactPartStart [2] = '{
+    32'h00000000, 32'h0000002c
+  };
+  localparam logic [63:0] ExactWords [44] = '{
+    64'h0000000400f00001, 64'h0000000000000202, 64'hbc41400580000000, 64'h00000000004dd074,
+    64'h00000037000002c3, 64'h0810204081020408, 64'h9800000040810204, 64'h00000033000002d3,
+    64'h0810204081020408, 64'haa94000040810204, 64'h0000002a000002e3, 64'h0810204081020408,
+    64'haaaaaaade0000204, 64'h0000002e000002f3, 64'h0810204081020408, 64'hd55552c000010204,
+    64'h0000001a000001c3, 64'hae00004081020408, 64'h00000016000001d3, 64'hd555004081020408,
+    64'h0000000e000001e3, 64'hd5555555f0000408, 64'h00000010000001f3, 64'haaaaabd881020408,
+    64'h00000037000002c3, 64'h0810204081020408, 64'hd800000040810204, 64'h00000032000002d3,
+    64'h0810204081020408, 64'h5575000040810204, 64'h0000002a000002e3, 64'h0810204081020408,
+    64'h55555557f0000004, 64'h0000002d000002f3, 64'h0810204081020408, 64'haaaaab6000810204,
+    64'h0000001c000001c3, 64'h2000004081020408, 64'h00000017000001d3, 64'h6ae4004081020408,
+    64'h0000000e000001e3, 64'h6aaaaaa9e0020408, 64'h00000011000001f3, 64'h555556b001020408
+  };
+  localparam logic [43:0] ExactTokens [562] = '{
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000003, 44'h0fe00000037,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000000,
+    44'h10000000000, 44'h10000000000, 44'h10000000000, 44'h10000000000,
+    44'h10000000000, 44'h10000000000, 44'h10000000355, 44'h1fe00000033,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000001,
+    44'h20000000000, 44'h20000000000, 44'h20000000001, 44'h20000000000,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000001,
+    44'h20000000000, 44'h20000000000, 44'h20000000001, 44'h20000000000,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000001,
+    44'h20000000000, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20035555555, 44'h2fe0000002a, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000000, 44'h30000000000, 44'h30000000000, 44'h30000000000,
+    44'h30000000000, 44'h30000000000, 44'h30000000000, 44'h30000000000,
+    44'h300001d5555, 44'h3fe0000002e, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h0000000000d,
+    44'h0fe0000001a, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000000, 44'h10000000000, 44'h10000000755, 44'h1fe00000016,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20075555555, 44'h2fe0000000e, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000d55555, 44'h3fe00000010,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h0ff00000003, 44'h0fe80000036,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000000,
+    44'h10000000000, 44'h10000000000, 44'h10000000000, 44'h10000000000,
+    44'h10000000000, 44'h0ff00000103, 44'h1fe80000031, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000001,
+    44'h20000000000, 44'h20000000000, 44'h20000000001, 44'h20000000000,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000001,
+    44'h20000000000, 44'h20000000000, 44'h20000000001, 44'h20000000000,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000001,
+    44'h20000000000, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h0ff00000203, 44'h2fe80000029, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000000, 44'h30000000000,
+    44'h30000000000, 44'h30000000000, 44'h0ff00000303, 44'h3fe8000002c,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h00000000000, 44'h00000000000, 44'h00000000001, 44'h00000000000,
+    44'h00000000000, 44'h00000000001, 44'h00000000000, 44'h00000000000,
+    44'h00000000001, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000000,
+    44'h00000000000, 44'h00000000000, 44'h00000000000, 44'h00000000001,
+    44'h0fe0000001c, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000001, 44'h10000000000, 44'h10000000000, 44'h10000000001,
+    44'h10000000000, 44'h10000000000, 44'h10000000001, 44'h10000000000,
+    44'h10000000000, 44'h10000000001, 44'h10000000000, 44'h10000000000,
+    44'h10000000000, 44'h10000000000, 44'h10000000000, 44'h100000001d5,
+    44'h1fe00000017, 44'h20000000000, 44'h20000000001, 44'h20000000000,
+    44'h20000000000, 44'h20000000001, 44'h20000000000, 44'h20000000000,
+    44'h20000000001, 44'h20000000000, 44'h20000000000, 44'h20000000000,
+    44'h20000000000, 44'h20000000000, 44'h2001d555555, 44'h2fe0000000e,
+    44'h30000000000, 44'h30000000001, 44'h30000000000, 44'h30000000000,
+    44'h30000000001, 44'h30000000000, 44'h30000000000, 44'h30000000001,
+    44'h30000000000, 44'h30000000000, 44'h30000000001, 44'h30000000000,
+    44'h30000000000, 44'h30000000000, 44'h30000000000, 44'h30000000000,
+    44'h30000355555, 44'h3fe00000011
+  };
+
+  // exact: extra-bit counts of each lane's last tokens, and the bits left after them
+  localparam int ExactExtraBits [4][4] = '{
+    '{1, 3, 2, 0},
+    '{9, 10, 11, 8},
+    '{29, 30, 31, 28},
+    '{20, 23, 22, 21}
+  };
+  localparam int ExactBitsLeft [4] = '{0, 0, -1, 1};
+
 endpackage

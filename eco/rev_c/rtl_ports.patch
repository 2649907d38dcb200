Revision C's port mends (the plan, section "Port mends of revision C"; the
design review, DR-35 to DR-38). The lane takes fabric_abort in DROP and IDLE
from the pulse or its own flushing, so a pulse in the cycle a group ends is
not lost. The core reset reaches bs_ready and bs_room through a fab_clk
register behind its fabric synchronizer, so the ports change only at fab_clk
edges. A stream counts a credit only while the receiver holds a token. The
builder judges a simple code's repeats after its last symbol.
--- a/rtl/edec_lane.sv
+++ b/rtl/edec_lane.sv
@@ -653,6 +653,13 @@
 
   assign marker_push = state == MARK && !copy_busy && !queue_valid[QUEUE_DEPTH-1] && !status_valid;
 
+  // The abort pulse lasts one cycle, so a state that leaves for IDLE or FLUSH
+  // in that cycle takes it from here and not from flushing, which it sets
+  // only at the edge.
+  logic aborting;
+
+  assign aborting = abort || flushing;
+
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       state         <= IDLE;
@@ -680,17 +687,17 @@
         IDLE: begin
           cluster_last <= mapped_cluster;
           if (group_open) begin
-            end_code      <= abort ? END_ABORTED : END_NORMAL;
-            flushing      <= abort;
-            last_loaded   <= abort;
+            end_code      <= aborting ? END_ABORTED : END_NORMAL;
+            flushing      <= aborting;
+            last_loaded   <= aborting;
             cut_seen      <= 1'b0;
             distance_next <= 1'b0;
-            if (abort || fifo_data[63:32] == 32'd0) begin
+            if (aborting || fifo_data[63:32] == 32'd0) begin
               state <= MARK;
             end else begin
               state <= FETCH;
             end
-          end else if (abort) begin
+          end else if (aborting) begin
             flushing <= 1'b1;
             state    <= FLUSH;
           end
@@ -759,9 +766,9 @@
         end
 
         DROP: begin
-          if ((flushing || last_loaded) && !status_valid) begin
+          if ((aborting || last_loaded) && !status_valid) begin
             group_end <= 1'b1;
-            state     <= flushing ? FLUSH : IDLE;
+            state     <= aborting ? FLUSH : IDLE;
           end
         end
 
--- a/rtl/edec_output_stream.sv
+++ b/rtl/edec_output_stream.sv
@@ -53,20 +53,25 @@
   end
 
   // credits
+  // A credit counts only if the receiver holds a token at the edge that
+  // samples it. The token on the port at that edge is not held yet, and a
+  // credit taken at the edge before is still on its way into the count.
   logic       credit_in;
   logic [3:0] credits;
-  logic [3:0] credits_next;
+  logic [3:0] credits_out;
+  logic       receiver_holds;
 
-  assign send         = count != '0 && credits != '0;
-  assign credits_next = credits + {3'd0, credit_in} - {3'd0, send};
+  assign send           = count != '0 && credits != '0;
+  assign credits_out    = credits + {3'd0, credit_in} + {3'd0, valid_q};
+  assign receiver_holds = credits_out < 4'(edec_pkg::RECEIVER_DEPTH);
 
   always_ff @(posedge clk) begin
     if (reset) begin
       credit_in <= 1'b0;
       credits   <= 4'(edec_pkg::RECEIVER_DEPTH);
     end else begin
-      credit_in <= credit;
-      credits   <= credits_next > 4'(edec_pkg::RECEIVER_DEPTH) ? 4'(edec_pkg::RECEIVER_DEPTH) : credits_next;
+      credit_in <= credit && receiver_holds;
+      credits   <= credits + {3'd0, credit_in} - {3'd0, send};
     end
   end
 
--- a/rtl/edec_packet_reset.sv
+++ b/rtl/edec_packet_reset.sv
@@ -44,13 +44,25 @@
     .reset (fab_pin_reset)
   );
 
-  // the core pin reset, asserted at once in the fabric domain
+  // The core pin reset is caught at once, so that a pulse of any length is
+  // seen, and then registered, because the read DMA is not reset with the
+  // core and bs_ready and bs_room must change only at fab_clk edges. The
+  // register samples an asynchronous assertion. A late value has most of a
+  // cycle to settle before the DMA samples bs_ready, and one missed at an
+  // edge is taken at the next, since the synchronizer holds it two edges past
+  // the pin's release. A fabric reset blocks the port at once.
+  logic core_pin_reset_caught;
+
   edec_reset_sync u_core_reset_fab_sync (
     .clk   (fab_clk),
     .rst_n (core_rst_n),
-    .reset (core_pin_reset_at_fab)
+    .reset (core_pin_reset_caught)
   );
 
+  always_ff @(posedge fab_clk) begin
+    core_pin_reset_at_fab <= core_pin_reset_caught;
+  end
+
   // A short core pulse can end before its request reaches this side, so the
   // port stays blocked until the request has been seen and the stop has
   // taken bs_ready down.
--- a/rtl/edec_table.sv
+++ b/rtl/edec_table.sv
@@ -148,6 +148,7 @@
   logic              simple_tree;
   logic [1:0]        simple_index;
   logic [3:0][15:0]  simple_symbol;
+  logic              simple_repeat;
   logic [2:0]        sort_step;
 
   // fields over 10 bits are read in two parts
@@ -559,10 +560,12 @@
         LZ77_DISTANCE: error = field[5:0] > num_clusters;
         LZ77_CONFIG:   error = config_bad;
         HYBRID:        error = config_bad;
+        // Each symbol is held to the alphabet as it is read, and repeats
+        // fail only after the last one, in the reference decoder's order.
         SIMPLE_SYMBOL: begin
           if ({1'b0, field} >= alphabet_size) begin
             error = 1'b1;
-          end else if (simple_duplicate) begin
+          end else if (simple_index == simple_count && (simple_repeat || simple_duplicate)) begin
             error = 1'b1;
             error_reason = edec_pkg::REASON_INCOMPLETE;
           end
@@ -610,6 +613,7 @@
       simple_count <= '0;
       simple_tree <= 1'b0;
       simple_index <= '0;
+      simple_repeat <= 1'b0;
       sort_step <= '0;
       cl_index <= '0;
       cl_length <= '0;
@@ -753,12 +757,14 @@
             simple_count <= field[1:0];
             simple_tree <= 1'b0;
             simple_index <= 2'd0;
+            simple_repeat <= 1'b0;
             one_symbol <= field[1:0] == 2'd0;
             state <= SIMPLE_SYMBOL;
           end
         end
         SIMPLE_SYMBOL: begin
           if (field_take) begin
+            simple_repeat <= simple_repeat || simple_duplicate;
             if (simple_index != simple_count) begin
               simple_index <= simple_index + 2'd1;
             end else if (simple_count == 2'd3) begin

--- a/rtl/edec_lane.sv
+++ b/rtl/edec_lane.sv
@@ -67,6 +67,8 @@
   localparam logic [2:0] END_UNDERRUN = 3'(STATUS_UNDERRUN);
   localparam logic [2:0] END_OVERFLOW = 3'(STATUS_OVERFLOW);
   localparam logic [2:0] END_ABORTED  = 3'(STATUS_ABORTED);
+  // code 8 does not fit three bits: a free value stands for it
+  localparam logic [2:0] END_CUT      = 3'd1;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -241,6 +243,16 @@
   // a token may need 46 bits, or whatever the group has left
   assign go = state == FETCH && (count_next >= 8'(HEAD_BITS) || last_next);
 
+  // A cut entry is filled like a data word, which keeps the tag off the
+  // window's select and off go. The cycle after, its 64 bits come off the
+  // count again, before any token is checked against it. Outside decoding the
+  // count is not read again before the next group clears it.
+  logic cut_taken;
+
+  always_ff @(posedge gated_clk) begin
+    cut_taken <= !reset && fill && fifo_tag == TAG_CUT;
+  end
+
   always_ff @(posedge gated_clk) begin
     if (reset || group_open) begin
       window_start <= '0;
@@ -248,11 +260,14 @@
       window_slot  <= 1'b0;
     end else if (decoding) begin
       window_start <= window_start + {1'b0, consumed};
-      window_count <= count_next;
+      window_count <= count_next - {1'b0, cut_taken, 6'd0};
       window_slot  <= window_slot ^ fill;
     end
   end
 
+  // after a cut entry, nothing more is filled
+  cut_window : assert property (@(posedge gated_clk) disable iff (reset) cut_taken |-> last_loaded && !fill);
+
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       window_word <= '0;
@@ -601,6 +616,7 @@
   logic [2:0] end_code;
   logic [1:0] flush_wait;
   logic       marker_push;
+  logic       cut_seen;
 
   assign marker_push = state == MARK && !copy_busy && !queue_valid[QUEUE_DEPTH-1] && !status_valid;
 
@@ -611,6 +627,7 @@
       flush_wait    <= '0;
       end_code      <= END_NORMAL;
       last_loaded   <= 1'b0;
+      cut_seen      <= 1'b0;
       distance_next <= 1'b0;
       consumed      <= '0;
       cluster_last  <= '0;
@@ -621,9 +638,12 @@
     end else begin
       group_end <= 1'b0;
       consumed  <= '0;
-      if (take && fifo_tag == TAG_LAST && state != IDLE && state != FLUSH) begin
+      if (take && (fifo_tag == TAG_LAST || fifo_tag == TAG_CUT) && state != IDLE && state != FLUSH) begin
         last_loaded <= 1'b1;
       end
+      if (take && fifo_tag == TAG_CUT && state != IDLE && state != FLUSH) begin
+        cut_seen <= 1'b1;
+      end
 
       case (state)
         IDLE: begin
@@ -632,6 +652,7 @@
             end_code      <= abort ? END_ABORTED : END_NORMAL;
             flushing      <= abort;
             last_loaded   <= abort;
+            cut_seen      <= 1'b0;
             distance_next <= 1'b0;
             if (abort || fifo_data[63:32] == 32'd0) begin
               state <= MARK;
@@ -666,7 +687,7 @@
 
         VALUE: begin
           if (token_underrun) begin
-            end_code <= END_UNDERRUN;
+            end_code <= cut_seen ? END_CUT : END_UNDERRUN;
             state    <= MARK;
           end else if (token_overflow) begin
             end_code <= END_OVERFLOW;
@@ -718,6 +739,7 @@
           if (group_open) begin
             end_code    <= END_ABORTED;
             last_loaded <= 1'b1;
+            cut_seen    <= 1'b0;
             state       <= MARK;
           end else if (!fifo_valid && flush_wait == 2'd0) begin
             flushing <= 1'b0;
@@ -763,7 +785,7 @@
     end
   end
 
-  assign status_word = {22'd0, 2'(LANE), 5'd0, status_code};
+  assign status_word = {22'd0, 2'(LANE), status_code == END_CUT ? STATUS_CUT : {5'd0, status_code}};
 
   // output queue
   // Entry 0 is the head, so the port comes straight from registers.
--- a/rtl/edec_packet.sv
+++ b/rtl/edec_packet.sv
@@ -158,10 +158,12 @@
   // lane FIFOs, emptied by a core reset only: after a fabric reset each lane
   // drains its own FIFO to end the aborted groups
   logic [3:0]      pop;
+  logic [3:0]      pop_cut;
   logic [3:0][3:0] fifo_count;
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     assign pop[lane]       = fifo_valid[lane] && fifo_ready[lane];
+    assign pop_cut[lane]   = pop[lane] && fifo_tag[lane] == edec_pkg::TAG_CUT;
     assign fifo_full[lane] = fifo_count[lane][3];
 
     edec_packet_fifo #(
@@ -198,6 +200,7 @@
     .core_clk      (core_clk),
     .core_clear    (core_clear),
     .pop           (pop),
+    .pop_cut       (pop_cut),
     .fifo_count    (fifo_count),
     .refund_valid  (refund_valid),
     .refund_lane   (refund_lane),
--- a/rtl/edec_packet_parse.sv
+++ b/rtl/edec_packet_parse.sv
@@ -94,6 +94,26 @@
     end
   end
 
+  // A barrier that finds groups open pushes a cut entry into each of their
+  // lane FIFOs, all in one cycle, and then waits for their end markers. The
+  // push comes a cycle after the barrier is seen, from a register, which keeps
+  // the head's decode off the FIFO write enables. Nothing else is pushed in
+  // between, and the FIFOs can only drain.
+  logic barrier_at_head;
+  logic cut_ready;
+  logic cut;
+
+  assign barrier_at_head = state == PARSE_HEADER && head_valid && head_header && (is_config || is_table);
+  assign cut_ready       = barrier_at_head && open != '0 && (open & fifo_full) == '0;
+
+  always_ff @(posedge clk) begin
+    if (stop) begin
+      cut <= 1'b0;
+    end else begin
+      cut <= cut_ready && !cut;
+    end
+  end
+
   // group checks
   logic built;
   logic tables_ok;
@@ -201,11 +221,14 @@
     if (payload_group) begin
       push[group_lane] = 1'b1;
     end
+    if (cut && !stop) begin
+      push = open;
+    end
   end
 
   always_comb begin
     if (state == PARSE_HEADER) begin
-      push_entry = {edec_pkg::TAG_START, head_data};
+      push_entry = {cut ? edec_pkg::TAG_CUT : edec_pkg::TAG_START, head_data};
     end else if (final_word && group_last) begin
       push_entry = {edec_pkg::TAG_LAST, head_data};
     end else begin
@@ -213,7 +236,10 @@
     end
   end
 
-  // open groups and groups still to end, forgotten on a fabric reset
+  // Open groups are forgotten on a fabric reset, but groups still to end are
+  // not: every group pushed ends with one marker, aborted or not, and one that
+  // withheld credits hold back must not be counted against a group opened
+  // after the reset, so barriers wait for it.
   for (genvar n = 0; n < 4; n++) begin : g_group
     logic opened;
     logic ended;
@@ -222,7 +248,7 @@
     assign ended  = group_end[n] && outstanding[n] != '0;
 
     always_ff @(posedge clk) begin
-      if (stop) begin
+      if (reset) begin
         outstanding[n] <= '0;
       end else begin
         outstanding[n] <= outstanding[n] + {2'd0, opened} - {2'd0, ended};
@@ -234,6 +260,8 @@
         open[n] <= 1'b0;
       end else if (take_group && lane == 2'(n)) begin
         open[n] <= !last;
+      end else if (cut) begin
+        open[n] <= 1'b0;
       end
     end
   end
--- a/rtl/edec_packet_room.sv
+++ b/rtl/edec_packet_room.sv
@@ -18,6 +18,7 @@
   input  logic                core_clk,
   input  logic                core_clear,
   input  logic [3:0]          pop,
+  input  logic [3:0]          pop_cut,
   input  logic [3:0][3:0]     fifo_count,
   input  logic                refund_valid,
   input  logic [1:0]          refund_lane,
@@ -44,7 +45,11 @@
   // core side: entries freed by pops and refused packets
   // A Gray counter may step by one a cycle only, so frees wait in a pending
   // count. Entries left in a FIFO when the fabric end cleared its
-  // reservations are stale: their pops are not counted again.
+  // reservations are stale: their pops are not counted again. A cut entry was
+  // never reserved, so its pop frees nothing, though a stale one still counts
+  // down. Its pop is counted like any other and the freed count holds over
+  // the next step, because pop arrives late from the lane and the pending
+  // count's adder is on that path.
   logic [3:0][4:0] pending;
   logic [3:0][3:0] stale;
   count_t [3:0]    freed;
@@ -67,15 +72,29 @@
       end
     end
 
+    logic cut_owed;
+
+    always_ff @(posedge core_clk) begin
+      if (core_clear) begin
+        cut_owed <= 1'b0;
+      end else if (counted_pop && pop_cut[lane]) begin
+        cut_owed <= 1'b1;
+      end else if (step) begin
+        cut_owed <= 1'b0;
+      end
+    end
+
     always_ff @(posedge core_clk) begin
       if (core_clear) begin
         pending[lane]    <= '0;
         freed[lane]      <= '0;
         freed_gray[lane] <= '0;
       end else begin
-        pending[lane]    <= pending[lane] + {4'd0, counted_pop} + {2'd0, refund} - {4'd0, step};
-        freed[lane]      <= freed[lane] + count_t'(step);
-        freed_gray[lane] <= to_gray(freed[lane] + count_t'(step));
+        pending[lane] <= pending[lane] + {4'd0, counted_pop} + {2'd0, refund} - {4'd0, step};
+        if (!cut_owed) begin
+          freed[lane]      <= freed[lane] + count_t'(step);
+          freed_gray[lane] <= to_gray(freed[lane] + count_t'(step));
+        end
       end
     end
   end
--- a/rtl/edec_pkg.sv
+++ b/rtl/edec_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [1:0] TAG_DATA  = 2'd0;
   localparam logic [1:0] TAG_LAST  = 2'd1;
   localparam logic [1:0] TAG_START = 2'd2;
+  localparam logic [1:0] TAG_CUT   = 2'd3;
 
   // status codes
   localparam logic [7:0] STATUS_TABLE     = 8'd1;
@@ -18,6 +19,7 @@
   localparam logic [7:0] STATUS_BAD       = 8'd5;
   localparam logic [7:0] STATUS_REFUSED   = 8'd6;
   localparam logic [7:0] STATUS_ABORTED   = 8'd7;
+  localparam logic [7:0] STATUS_CUT       = 8'd8;
 
   // table error reasons
   localparam logic [3:0] REASON_INCOMPLETE = 4'd1;

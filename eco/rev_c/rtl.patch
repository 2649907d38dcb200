Revision C's lane change (the plan, section "Release 1.6"; the design
review, DR-29 to DR-31). Reason: with the SRAMs' clock-to-output and setup
derated 1.6 at SS, the memory budget of revision B's database gives the
symbol memory's read data into the underrun check -67.9 ps, because the
SYMBOL cycle summed the code length and the extra-bit count from the read
data and compared the sum with window_count before a register. The code
length's part and window_count minus the code length now come from
registered values in SYMBOL, the registered extra-bit count and overflow
flag are compared in VALUE, and the bits a token consumes are summed in
VALUE from registers. The loop, the tokens and every cycle count are kept.
Two assertions compare the moved check with release 1.4's rule in every
VALUE cycle.

--- a/rtl/edec_lane.sv
+++ b/rtl/edec_lane.sv
@@ -422,7 +422,6 @@
   logic        length_overflow;
   logic [4:0]  symbol_extra;
   logic        symbol_overflow;
-  logic [5:0]  symbol_bits;
 
   assign symbol                        = symbol_word[16*symbol_select +: 16];
   assign {length_borrow, length_token} = {1'b0, symbol} - {1'b0, lz77_min_symbol};
@@ -450,7 +449,6 @@
 
   assign symbol_extra    = length_symbol ? length_extra : plain_extra;
   assign symbol_overflow = length_symbol ? length_overflow : plain_overflow;
-  assign symbol_bits     = {2'd0, code_length} + {1'd0, symbol_extra};
 
   logic [15:0] hybrid_token;
   logic        hybrid_direct;
@@ -461,6 +459,9 @@
   logic        token_length;
   logic        token_overflow;
   logic        token_underrun;
+  logic        code_past_end;
+  logic [7:0]  code_room;
+  logic        symbol_done;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
@@ -472,7 +473,8 @@
       extra_bits     <= '0;
       token_length   <= 1'b0;
       token_overflow <= 1'b0;
-      token_underrun <= 1'b0;
+      code_past_end  <= 1'b0;
+      code_room      <= '0;
     end else if (state == SYMBOL) begin
       hybrid_token   <= length_symbol ? length_token : symbol;
       hybrid_direct  <= length_symbol ? length_direct : plain_direct;
@@ -482,11 +484,42 @@
       extra_bits     <= 32'(head_bits >> code_length);
       token_length   <= length_symbol;
       token_overflow <= symbol_overflow;
-      // the code itself past the end wins over an overflow, its extra bits do not
-      token_underrun <= {4'd0, code_length} > window_count || (!symbol_overflow && {2'd0, symbol_bits} > window_count);
+      // The code length's part of the underrun check, from registered values
+      // only: the code length and the window count of this SYMBOL cycle,
+      // which a cut entry's 64 bits have left by now.
+      code_past_end  <= {4'd0, code_length} > window_count;
+      code_room      <= window_count - {4'd0, code_length};
     end
   end
 
+  // The underrun check, in the VALUE cycle. Release 1.4 summed the code
+  // length and the extra-bit count and compared the sum with window_count in
+  // the SYMBOL cycle, straight from the symbol memory's read data. Here the
+  // read data only reaches the registered extra-bit count and overflow flag,
+  // which are compared with the room that the code leaves. The code itself
+  // past the end still wins over an overflow, its extra bits do not.
+  assign token_underrun = code_past_end || (!token_overflow && {3'd0, hybrid_count} > code_room);
+
+  // The bits that a token consumes, in the first VALUE cycle after SYMBOL
+  // (zero in every other cycle, as the register of release 1.4 was), from
+  // the registered code length and extra-bit count.
+  always_ff @(posedge gated_clk) begin
+    symbol_done <= !reset && state == SYMBOL;
+  end
+
+  assign consumed = symbol_done ? {2'd0, code_length} + {1'd0, hybrid_count} : '0;
+
+  // In every VALUE cycle the moved check gives what release 1.4's rule gave
+  // on the values of the last SYMBOL cycle: on the first VALUE cycle from
+  // that cycle's values, and on a VALUE cycle that waits, the same as before.
+  underrun_rule : assert property (@(posedge gated_clk) disable iff (reset)
+    state == VALUE && $past(state) == SYMBOL |-> token_underrun ==
+      $past({4'd0, code_length} > window_count ||
+            (!symbol_overflow && {2'd0, code_length} + {3'd0, symbol_extra} > window_count)));
+
+  underrun_held : assert property (@(posedge gated_clk) disable iff (reset)
+    state == VALUE && $past(state) == VALUE |-> token_underrun == $past(token_underrun));
+
   // value assembly
   logic [31:0] extra_mask;
   logic [7:0]  high_bits;
@@ -629,7 +662,6 @@
       last_loaded   <= 1'b0;
       cut_seen      <= 1'b0;
       distance_next <= 1'b0;
-      consumed      <= '0;
       cluster_last  <= '0;
       token_context <= '0;
       decoded_value <= '0;
@@ -637,7 +669,6 @@
       group_end     <= 1'b0;
     end else begin
       group_end <= 1'b0;
-      consumed  <= '0;
       if (take && (fifo_tag == TAG_LAST || fifo_tag == TAG_CUT) && state != IDLE && state != FLUSH) begin
         last_loaded <= 1'b1;
       end
@@ -681,8 +712,7 @@
         end
 
         SYMBOL: begin
-          consumed <= symbol_bits;
-          state    <= VALUE;
+          state <= VALUE;
         end
 
         VALUE: begin

--- a/rtl/edec_packet.sv
+++ b2/rtl/edec_packet.sv
@@ -152,7 +152,8 @@
     .refund_amount  (refund_amount),
     .status_valid   (parse_status_valid),
     .status_word    (parse_status_word),
-    .status_ready   (parse_status_ready)
+    .status_ready   (parse_status_ready),
+    .builder_status_valid (table_status_valid)
   );
 
   // lane FIFOs, emptied by a core reset only: after a fabric reset each lane
--- a/rtl/edec_packet_parse.sv
+++ b2/rtl/edec_packet_parse.sv
@@ -43,7 +43,10 @@
   // own status words
   output logic            status_valid,
   output logic [31:0]     status_word,
-  input  logic            status_ready
+  input  logic            status_ready,
+
+  // the table builder's status word, not yet taken by the queue
+  input  logic            builder_status_valid
 );
 
   typedef enum logic [1:0] {
@@ -124,6 +127,17 @@
   assign refused     = !lane_enable[lane] || !tables_ok || first == open[lane];
   assign status_free = !status_valid || status_ready;
 
+  // A status word is judged by the error mask when the queue takes it, so a
+  // configuration waits at the head while a word raised before it is still
+  // held: our own (bad and refused packets) or the builder's (a table cut by
+  // a fabric reset). Both terms are register outputs and are combined apart
+  // from the header decode.
+  logic builder_free;
+  logic config_free;
+
+  assign builder_free = !builder_status_valid;
+  assign config_free  = !status_valid && builder_free;
+
   // header decisions
   logic at_header;
   logic take_config;
@@ -135,7 +149,7 @@
 
   assign at_header    = state == PARSE_HEADER && head_valid && head_header;
   assign drop_word    = state == PARSE_HEADER && head_valid && !head_header;
-  assign take_config  = at_header && is_config && barrier_clear;
+  assign take_config  = at_header && is_config && barrier_clear && config_free;
   assign take_table   = at_header && is_table && barrier_clear && table_ready;
   assign take_refused = at_header && is_group && !building && refused && status_free;
   assign take_group   = at_header && is_group && !building && !refused && !(first && fifo_full[lane]);

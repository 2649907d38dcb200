--- a/model/edec_model.py
+++ b/model/edec_model.py
@@ -23,6 +23,7 @@
 VALUE_OVERFLOW = 4
 BAD_PACKET = 5
 GROUP_REFUSED = 6
+GROUP_CUT = 8
 
 INCOMPLETE = 1
 CAPACITY = 2
@@ -32,6 +33,9 @@
 CODE_LENGTH_ORDER = [1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15]
 DEFAULT_PREVIOUS_LENGTH = 8
 
+LEVELS = ("edec", "edec_eco", "edec_eco2")
+CUT_LEVELS = ("edec_eco2",)
+
 
 def status_word(code, lane=0, cluster=0, detail=0):
     return code | lane << 8 | cluster << 10 | detail << 16
@@ -337,10 +341,20 @@
 
 
 class Model:
-    """Packet stream in, the block's tokens out (stream, context, value)."""
+    """Packet stream in, the block's tokens out (stream, context, value).
+
+    level picks the rule for a barrier that finds groups open. On edec and
+    edec_eco the DMA must never send one, and the model raises ValueError. On
+    edec_eco2 the barrier cuts every open group (the interface specification,
+    Bitstream packets, Barrier with an open group). Streams that keep the DMA
+    rule decode the same on every level.
+    """
 
-    def __init__(self, num_contexts=NUM_CONTEXTS):
+    def __init__(self, num_contexts=NUM_CONTEXTS, level="edec"):
+        if level not in LEVELS:
+            raise ValueError(f"unknown level {level}")
         self.num_contexts = num_contexts
+        self.cut = level in CUT_LEVELS
         self.lane_enable = 0
         self.distance_limit = 1024
         self.error_mask = 0
@@ -354,9 +368,19 @@
         self.tokens.append((0, STATUS_CONTEXT, status_word(code, lane, cluster, detail)))
 
     def barrier(self, kind):
+        """Cut the open groups, or refuse the stream on the released levels.
+
+        A cut group decodes the words taken before the barrier. A token that
+        needs more bits stops it with code 8, under the configuration still in
+        force, while a group that reaches value_count first ends normally.
+        """
         for lane, group in enumerate(self.open):
-            if group is not None:
+            if group is None:
+                continue
+            if not self.cut:
                 raise ValueError(f"{kind} packet while lane {lane} has an open group")
+            self.open[lane] = None
+            self.finish(lane, *group, cut=True)
 
     def configure(self, header):
         self.barrier("configuration")
@@ -393,8 +417,10 @@
             self.open[lane] = None
             self.finish(lane, start_context, value_count, words)
 
-    def finish(self, lane, start_context, value_count, words):
+    def finish(self, lane, start_context, value_count, words, cut=False):
         sent, error = decode_group(self.tables, self.distance_limit, start_context, value_count, words)
+        if cut and error == UNDERRUN:
+            error = GROUP_CUT
         for context, value in sent:
             self.tokens.append((lane, context, value))
         if error:
@@ -849,9 +875,11 @@
     parser.add_argument("input", help="packet stream, NAME.in.hex")
     parser.add_argument("--list", action="store_true", help="print tokens as text")
     parser.add_argument("--num-contexts", type=int, default=NUM_CONTEXTS)
+    parser.add_argument("--level", choices=LEVELS, default="edec",
+                        help="block level, edec_eco2 cuts groups that a barrier finds open")
     arguments = parser.parse_args()
 
-    tokens = Model(arguments.num_contexts).run(read_hex(arguments.input))
+    tokens = Model(arguments.num_contexts, arguments.level).run(read_hex(arguments.input))
     if arguments.list:
         lines = [describe(token) for token in tokens]
     else:

Revision C's model of a simple code: repeats are judged after the last
symbol, before the tree-select bit, in the Brotli reference decoder's order
(the design review, DR-38).
--- a/model/edec_model.py
+++ b/model/edec_model.py
@@ -178,9 +178,10 @@
         symbol = reader.read(symbol_bits)
         if symbol >= size:
             raise TableError(cluster, FIELD)
-        if symbol in symbols:
-            raise TableError(cluster, INCOMPLETE)
         symbols.append(symbol)
+    # repeats fail after the last symbol, before the tree-select bit
+    if len(set(symbols)) < count:
+        raise TableError(cluster, INCOMPLETE)
     if count == 1:
         shape = [0]
     elif count == 2:

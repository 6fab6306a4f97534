diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -392,9 +392,9 @@
     """Return ERR_COUNT after the edges and the value of each read among them."""
     reads = []
     for edge in edges:
+        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
         if edge.read:
             reads.append(count)
-        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
     return count, reads
 
 

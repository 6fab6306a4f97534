diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -394,7 +394,7 @@
     for edge in edges:
         if edge.read:
             reads.append(count)
-        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
+        count = err_count_step(count, edge.start, edge.frame_error)
     return count, reads
 
 

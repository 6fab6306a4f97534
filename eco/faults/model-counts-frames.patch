diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -357,7 +357,7 @@
     @property
     def err_count(self):
         """ERR_COUNT after the stream, in a run begun by START."""
-        return min(self.check.error_events, ERR_COUNT_LIMIT)
+        return min(self.check.frame_errors, ERR_COUNT_LIMIT)
 
 
 def run_stream(stream):

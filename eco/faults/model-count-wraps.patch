diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -357,7 +357,7 @@
     @property
     def err_count(self):
         """ERR_COUNT after the stream, in a run begun by START."""
-        return min(self.check.error_events, ERR_COUNT_LIMIT)
+        return self.check.error_events & ERR_COUNT_LIMIT
 
 
 def run_stream(stream):
@@ -375,8 +375,8 @@
     """ERR_COUNT after one core_clk edge; launch is a START that begins a run."""
     if launch:
         return 0
-    if frame_error and count < ERR_COUNT_LIMIT:
-        return count + 1
+    if frame_error:
+        return (count + 1) & ERR_COUNT_LIMIT
     return count
 
 

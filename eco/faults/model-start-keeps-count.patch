diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -373,8 +373,6 @@
 
 def err_count_step(count, launch, frame_error):
     """ERR_COUNT after one core_clk edge; launch is a START that begins a run."""
-    if launch:
-        return 0
     if frame_error and count < ERR_COUNT_LIMIT:
         return count + 1
     return count

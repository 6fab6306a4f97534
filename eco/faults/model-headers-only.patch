diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -317,7 +317,8 @@
         if bad:
             discard(current)
             frame_errors += 1
-            event_beats.add(index)
+            if position == 0:
+                event_beats.add(index)
             current = None
             discarding = True
         elif position == FRAME_IN_BEATS - 1:

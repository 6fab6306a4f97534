diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -330,7 +330,7 @@
     if current is not None:
         for member in current:
             dispositions[member] = "open"
-    return FrameCheck(frames, dispositions, frame_errors, beat_drops, len(event_beats))
+    return FrameCheck(frames, dispositions, frame_errors, beat_drops, len([beat for beat in event_beats if beat - 1 not in event_beats]))
 
 
 @dataclass

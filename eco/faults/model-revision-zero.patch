diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -27,7 +27,7 @@
 BEATS_PER_WORD = 4
 
 ID_UPPER = 0x5A0D
-ID_REVISION = 0x01
+ID_REVISION = 0x00
 ERR_COUNT_LIMIT = 0xFFFF
 
 

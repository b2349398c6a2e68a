--- a/model/mceq_model.py
+++ b/model/mceq_model.py
@@ -18,7 +18,7 @@
 # REVISION reads the base revision in bits 15:8 and the metal revision in 7:0.
 # A change made in metal alone steps METAL_REVISION here and in the RTL.
 BASE_REVISION = 2
-METAL_REVISION = 0
+METAL_REVISION = 1
 REVISION_VALUE = (BASE_REVISION << 8) | METAL_REVISION
 
 STATUS_OK = 1

--- a/model/mceq_model.py
+++ b/model/mceq_model.py
@@ -28,7 +28,7 @@
 # Speed grade 2 is a base layer of its own, so its REVISION reads base
 # revision 3 with a metal revision of its own (rtl/sg2/mceq_top_regs.sv).
 SG2_BASE_REVISION = 3
-SG2_METAL_REVISION = 0
+SG2_METAL_REVISION = 1
 GRADE_REVISIONS = {
     '': REVISION_VALUE,
     'sg2': (SG2_BASE_REVISION << 8) | SG2_METAL_REVISION,

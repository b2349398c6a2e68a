Release 2.1: the tops' sign-off configurations take a [frozen] table against
release 2.0's routed top, for the metal revision.

--- a/signoff/mceq_top.toml	2026-12-25 17:28:48.325125079 +0000
+++ b/signoff/mceq_top.toml	2026-12-25 17:28:52.146407809 +0000
@@ -6,6 +6,13 @@
 def = "build/mceq_top/final.def"
 gds = "build/mceq_top/final.gds"
 
+# Release 2.1's metal revision on release 2.0's routed top, whose final DEF
+# make keeps as start.def.
+[frozen]
+start = "build/mceq_top/start.def"
+keep = ["base_layers", "pins", "outline", "placement"]
+reason = "a metal-only change: one revision bit's net moves from its low tie to the high tie placed beside it, so no cell moves, while the logic changes by that constant"
+
 [[mode]]
 name = "func"
 sdc = ["constraints/mceq_top_func.sdc"]
--- a/signoff/mceq_top_sg2.toml	2026-12-25 17:28:48.329950607 +0000
+++ b/signoff/mceq_top_sg2.toml	2026-12-25 17:28:52.146693815 +0000
@@ -6,6 +6,13 @@
 def = "build/mceq_top_sg2/final.def"
 gds = "build/mceq_top_sg2/final.gds"
 
+# Release 2.1's metal revision on release 2.0's routed top, whose final DEF
+# make keeps as start.def.
+[frozen]
+start = "build/mceq_top_sg2/start.def"
+keep = ["base_layers", "pins", "outline", "placement"]
+reason = "a metal-only change: one revision bit's net moves from its low tie to the high tie placed beside it, so no cell moves, while the logic changes by that constant"
+
 [[mode]]
 name = "func"
 sdc = ["constraints/mceq_top_sg2_func.sdc"]

Release 2.1: the partitions' sign-off configurations take release 2.0's synthesis
with the ECO's unit as their synthesis, and a [frozen] table against release 2.0's
routed partition, for the functional ECO of the product wrap fix.

--- a/signoff/mceq_carrier.toml	2026-12-25 17:28:48.314448369 +0000
+++ b/signoff/mceq_carrier.toml	2026-12-25 19:08:12.662838127 +0000
@@ -2,10 +2,32 @@
 design = "designs/mceq_carrier.json"
 
 [files]
-synth = "build/mceq_carrier/1_synth.v"
+# release 2.0's synthesis with the ECO's unit, as make writes it
+synth = "build/mceq_carrier/1_synth_eco.v"
 def = "build/mceq_carrier/final.def"
 gds = "build/mceq_carrier/final.gds"
 
+# Release 2.1's functional ECO on release 2.0's routed partition, whose
+# final DEF make keeps as start.def. Only the new unit's cells, the sum
+# registers whose D pins it takes, the chain links it enters and the nets
+# that it touches may differ.
+[frozen]
+start = "build/mceq_carrier/start.def"
+keep = ["pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
+except = [
+  # the new unit's registers and gates
+  "u_butterfly.u_corner.*",
+  # bits 13:12 of each lane's imaginary sum, whose D pins the unit drives
+  "u_butterfly.sums[26]", "u_butterfly.sums[27]", "u_butterfly.sums[54]", "u_butterfly.sums[55]",
+  "u_butterfly.sums[82]", "u_butterfly.sums[83]", "u_butterfly.sums[110]", "u_butterfly.sums[111]",
+  # the chain flops whose SI now comes from a new register
+  "u_butterfly.products[112]", "u_butterfly.products[144]",
+  "u_butterfly.products[147]", "u_butterfly.products[265]",
+  "u_butterfly.products[92]", "u_butterfly.sums[101]",
+  "u_butterfly.sums[42]", "u_canceller.y_stage7[8]"
+]
+reason = "release 2.1's product wrap fix adds the unit u_butterfly/u_corner (eight registers and their gates) beside the logic it reads, with every start cell in place"
+
 [[mode]]
 name = "func"
 sdc = ["constraints/mceq_carrier_func.sdc"]
--- a/signoff/mceq_carrier_sg2.toml	2026-12-25 17:28:48.320387595 +0000
+++ b/signoff/mceq_carrier_sg2.toml	2026-12-25 19:08:12.663325862 +0000
@@ -2,10 +2,34 @@
 design = "designs/mceq_carrier_sg2.json"
 
 [files]
-synth = "build/mceq_carrier_sg2/1_synth.v"
+# release 2.0's synthesis with the ECO's unit, as make writes it
+synth = "build/mceq_carrier_sg2/1_synth_eco.v"
 def = "build/mceq_carrier_sg2/final.def"
 gds = "build/mceq_carrier_sg2/final.gds"
 
+# Release 2.1's functional ECO on release 2.0's routed partition, whose
+# final DEF make keeps as start.def. Only the new unit's cells, the sum
+# registers whose D pins it takes, the chain links it enters, the nets that
+# it touches and one clock gate in another threshold may differ.
+[frozen]
+start = "build/mceq_carrier_sg2/start.def"
+keep = ["pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
+except = [
+  # the new unit's registers and gates
+  "u_butterfly.u_corner.*",
+  # bits 13:12 of each lane's imaginary sum, whose D pins the unit drives
+  "u_butterfly.sums[26]", "u_butterfly.sums[27]", "u_butterfly.sums[54]", "u_butterfly.sums[55]",
+  "u_butterfly.sums[82]", "u_butterfly.sums[83]", "u_butterfly.sums[110]", "u_butterfly.sums[111]",
+  # the chain flops whose SI now comes from a new register
+  "u_butterfly.products[219]", "u_butterfly.products[230]",
+  "u_butterfly.products[232]", "u_butterfly.products[310]",
+  "u_butterfly.products[58]", "u_butterfly.products[70]",
+  "u_lms.g_tap[1].g_butterfly.accumulator[39]", "u_lms.g_tap[2].g_butterfly.accumulator[47]",
+  # the canceller's first stage gate in SLVT, for the grade's own setup from nlo_valid
+  "u_canceller.g_neighbor[0].g_stage[0].u_gate.u_icg"
+]
+reason = "release 2.1's product wrap fix adds the unit u_butterfly/u_corner (eight registers and their gates) beside the logic it reads, with every start cell in place"
+
 [[mode]]
 name = "func"
 sdc = ["constraints/mceq_carrier_sg2_func.sdc"]

Release 2.1, RTL change of the product wrap fix, for both speed grades.

Reason (specification, Arithmetic widths): the imaginary part of a butterfly
product is held in 20 bits, and wraps from +2^19 to -2^19 for a tap of
-2048-2048j on an input lane of -128-128j. The sum of two such products then
needs 22 bits. The new unit mceq_butterfly_corner registers one flag a product
for that corner, and adds 4096 for each flag to the imaginary y through the
sign of the 21-bit sum, so y is the specification's exact sum shifted by 8.
It adds eight registers.

diff -ruN a/Makefile b/Makefile
--- a/Makefile	2026-12-25 17:07:45.515165713 +0000
+++ b/Makefile	2026-12-25 17:07:45.568355942 +0000
@@ -86,7 +86,7 @@
 CARRIER_VIEWS := $(CARRIER)/views
 RTL ?= rtl
 CARRIER_RTL := $(call grade_rtl,$(addprefix $(RTL)/,mceq_carrier_pkg.sv mceq_clock_gate.sv mceq_sram.sv \
-  mceq_butterfly.sv mceq_canceller.sv mceq_dfe.sv \
+  mceq_butterfly_corner.sv mceq_butterfly.sv mceq_canceller.sv mceq_dfe.sv \
   mceq_carrier_regs.sv mceq_lms.sv mceq_carrier.sv))
 CARRIER_FUNC_SDC := constraints/$(CARRIER_NAME)_func.sdc
 CARRIER_SDC := $(CARRIER_FUNC_SDC) constraints/$(CARRIER_NAME)_shift.sdc \
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 17:07:45.525558871 +0000
+++ b/design.json	2026-12-25 17:07:45.571250580 +0000
@@ -5,6 +5,7 @@
     "rtl/mceq_clock_gate.sv",
     "rtl/mceq_sync.sv",
     "rtl/mceq_sram.sv",
+    "rtl/mceq_butterfly_corner.sv",
     "rtl/mceq_butterfly.sv",
     "rtl/mceq_canceller.sv",
     "rtl/mceq_dfe.sv",
diff -ruN a/designs/mceq_carrier.json b/designs/mceq_carrier.json
--- a/designs/mceq_carrier.json	2026-12-25 17:07:45.535010805 +0000
+++ b/designs/mceq_carrier.json	2026-12-25 17:07:45.573178645 +0000
@@ -4,6 +4,7 @@
     "rtl/mceq_carrier_pkg.sv",
     "rtl/mceq_clock_gate.sv",
     "rtl/mceq_sram.sv",
+    "rtl/mceq_butterfly_corner.sv",
     "rtl/mceq_butterfly.sv",
     "rtl/mceq_canceller.sv",
     "rtl/mceq_dfe.sv",
diff -ruN a/designs/mceq_carrier_sg2.json b/designs/mceq_carrier_sg2.json
--- a/designs/mceq_carrier_sg2.json	2026-12-25 17:07:45.544373431 +0000
+++ b/designs/mceq_carrier_sg2.json	2026-12-25 17:07:45.575204504 +0000
@@ -4,6 +4,7 @@
     "rtl/mceq_carrier_pkg.sv",
     "rtl/mceq_clock_gate.sv",
     "rtl/mceq_sram.sv",
+    "rtl/mceq_butterfly_corner.sv",
     "rtl/mceq_butterfly.sv",
     "rtl/mceq_canceller.sv",
     "rtl/sg2/mceq_dfe.sv",
diff -ruN a/designs/mceq_top_sg2.json b/designs/mceq_top_sg2.json
--- a/designs/mceq_top_sg2.json	2026-12-25 17:07:45.553745625 +0000
+++ b/designs/mceq_top_sg2.json	2026-12-25 17:07:45.577030007 +0000
@@ -5,6 +5,7 @@
     "rtl/mceq_clock_gate.sv",
     "rtl/mceq_sync.sv",
     "rtl/mceq_sram.sv",
+    "rtl/mceq_butterfly_corner.sv",
     "rtl/mceq_butterfly.sv",
     "rtl/mceq_canceller.sv",
     "rtl/sg2/mceq_dfe.sv",
diff -ruN a/flow/unit_tests.mk b/flow/unit_tests.mk
--- a/flow/unit_tests.mk	2026-12-25 17:07:45.563509674 +0000
+++ b/flow/unit_tests.mk	2026-12-25 17:07:45.579071234 +0000
@@ -11,7 +11,7 @@
 UNIT_REGS_RTL := $(call grade_rtl,rtl/mceq_carrier_regs.sv)
 UNIT_CTRL_RTL := $(call grade_rtl,rtl/mceq_carrier_ctrl.sv)
 UNIT_CARRIER_SOURCES := $(UNIT_CELLS) $(call grade_rtl,rtl/mceq_carrier_pkg.sv rtl/mceq_clock_gate.sv rtl/mceq_sram.sv \
-  rtl/mceq_butterfly.sv rtl/mceq_canceller.sv rtl/mceq_dfe.sv rtl/mceq_lms.sv rtl/mceq_carrier.sv) tb/fakeram_256x64.sv
+  rtl/mceq_butterfly_corner.sv rtl/mceq_butterfly.sv rtl/mceq_canceller.sv rtl/mceq_dfe.sv rtl/mceq_lms.sv rtl/mceq_carrier.sv) tb/fakeram_256x64.sv
 UNIT_CTRL_SOURCES := $(UNIT_CELLS) $(call grade_rtl,rtl/mceq_sync.sv rtl/mceq_reset_sync.sv rtl/mceq_clock_gate.sv)
 
 .PHONY: unit-tests unit-tests-selftest
diff -ruN a/rtl/mceq_butterfly.sv b/rtl/mceq_butterfly.sv
--- a/rtl/mceq_butterfly.sv	2026-12-25 17:05:35.744682157 +0000
+++ b/rtl/mceq_butterfly.sv	2026-12-25 17:20:51.559877537 +0000
@@ -1,7 +1,9 @@
 // Butterfly and tentative slicer, stages 3 to 5.
 // Each polarization's output is the sum of two complex products of the live
 // taps and the input lanes, shifted down by 8 into quarter-sample units. The
-// tentative decisions of stage 5 leave on the partition's dec_* port.
+// products are kept in 20 bits, and u_corner restores the one imaginary value
+// that needs 21. The tentative decisions of stage 5 leave on the partition's
+// dec_* port.
 module mceq_butterfly
   import mceq_carrier_pkg::*;
 (
@@ -77,7 +79,20 @@
     products <= product_next;
   end
 
+  // products at the corner
+  logic [3:0] sum_sign;
+  logic [3:0][1:0] sum_high_exact;
+
+  mceq_butterfly_corner u_corner (
+    .product_clock(product_clock),
+    .taps(taps),
+    .sample_data(sample_data),
+    .sum_sign(sum_sign),
+    .sum_high_exact(sum_high_exact)
+  );
+
   // stage 4, y = (sum of both products) >>> 8
+  logic [3:0][1:0][Y_WIDTH-1:0] sum_plain;
   logic [3:0][1:0][Y_WIDTH-1:0] sum_next;
   logic [3:0][1:0][Y_WIDTH-1:0] sums;
   logic sum_clock;
@@ -87,8 +102,12 @@
       logic signed [SUM_WIDTH-1:0] total;
 
       assign total = SUM_WIDTH'($signed(products[lane][0][part])) + SUM_WIDTH'($signed(products[lane][1][part]));
-      assign sum_next[lane][part] = Y_WIDTH'(total >>> 8);
+      assign sum_plain[lane][part] = Y_WIDTH'(total >>> 8);
     end
+
+    assign sum_sign[lane] = g_part[1].total[SUM_WIDTH-1];
+    assign sum_next[lane][0] = sum_plain[lane][0];
+    assign sum_next[lane][1] = {sum_high_exact[lane], sum_plain[lane][1][Y_WIDTH-3:0]};
   end
 
   mceq_clock_gate u_sum_gate (
diff -ruN a/rtl/mceq_butterfly_corner.sv b/rtl/mceq_butterfly_corner.sv
--- a/rtl/mceq_butterfly_corner.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mceq_butterfly_corner.sv	2026-12-25 17:26:32.031887476 +0000
@@ -0,0 +1,58 @@
+// Butterfly corner: the one product value that 20 bits cannot hold.
+// The imaginary part of h*x reaches +2^19 only for h = -2048-2048j and
+// x = -128-128j, and the 20-bit product then reads -2^19. A flag for each such
+// product is registered beside the products, and stage 4 adds 2^20 back for
+// each flag, which is 4096 in the imaginary y.
+module mceq_butterfly_corner
+  import mceq_carrier_pkg::*;
+(
+  input  logic product_clock,
+  input  logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] taps,
+  input  logic [63:0] sample_data,
+  input  logic [3:0] sum_sign,
+  output logic [3:0][1:0] sum_high_exact
+);
+
+  localparam logic [BUTTERFLY_WIDTH-1:0] TAP_MIN = {1'b1, (BUTTERFLY_WIDTH-1)'(0)};
+  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, (SAMPLE_WIDTH-1)'(0)};
+
+  // taps and input lanes at the corner
+  logic [3:0] tap_corner;
+  logic [3:0] sample_corner;
+
+  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
+    assign tap_corner[tap] = taps[tap][0] == TAP_MIN && taps[tap][1] == TAP_MIN;
+  end
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
+    assign sample_corner[lane] = sample_data[16*lane +: 16] == {SAMPLE_MIN, SAMPLE_MIN};
+  end
+
+  // stage 3, one flag for each product [output lane][input polarization]
+  logic [3:0][1:0] corner_next;
+  logic [3:0][1:0] corners;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_product
+    for (genvar q = 0; q < 2; q++) begin : g_input
+      assign corner_next[lane][q] = tap_corner[2*(lane/2)+q] && sample_corner[2*q+lane%2];
+    end
+  end
+
+  always_ff @(posedge product_clock) begin
+    corners <= corner_next;
+  end
+
+  // Stage 4. Bits 13:12 of the 20-bit products' y both hold the sign s of
+  // their 21-bit sum. The exact y is that y plus 4096 for each flag and fits
+  // 14 bits, so its bits 13:12 are {s, s} plus the flag count c (0 to 2),
+  // modulo 4: {c[1] ^ (s & !c[0]), s ^ c[0]}. The sign comes late, at the
+  // end of the adder, and passes two gates here.
+  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
+    logic [1:0] count;
+
+    assign count = 2'(corners[lane][0]) + 2'(corners[lane][1]);
+    assign sum_high_exact[lane][0] = sum_sign[lane] ^ count[0];
+    assign sum_high_exact[lane][1] = count[1] ^ (sum_sign[lane] && !count[0]);
+  end
+
+endmodule

--- a/rtl/sg2/mceq_top_regs.sv
+++ b/rtl/sg2/mceq_top_regs.sv
@@ -22,7 +22,7 @@
 
   // base layers, then metal
   localparam logic [7:0] BASE_REVISION = 8'd3;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CARRIER_EN = 12'h001;

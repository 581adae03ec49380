--- a/rtl/pme.sv
+++ b/rtl/pme.sv
@@ -71,7 +71,7 @@
 
   pme_bundle_rx #(
     .WIDTH       (12),
-    .RESET_VALUE (12'd16)
+    .RESET_VALUE (12'd8)
   ) u_config_rx (
     .clk     (clk_core),
     .rst     (rst_core),
--- a/rtl/pme_regs.sv
+++ b/rtl/pme_regs.sv
@@ -33,8 +33,8 @@
   localparam logic [7:0]  ADDR_OVERRUNS     = 8'h06;
   localparam logic [7:0]  ADDR_LOST_RECORDS = 8'h07;
 
-  localparam logic [31:0] ID_VALUE     = 32'h504D4501;
-  localparam logic [11:0] HYST_DEFAULT = 12'd16;
+  localparam logic [31:0] ID_VALUE     = 32'h504D4502;
+  localparam logic [11:0] HYST_DEFAULT = 12'd8;
 
   localparam logic [2:0]  WRITE_EXECUTED = 3'd1;
   localparam logic [2:0]  WRITE_BUSY     = 3'd2;

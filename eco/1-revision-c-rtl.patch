diff -ruN a/rtl/pme_regs.sv b/rtl/pme_regs.sv
--- a/rtl/pme_regs.sv	2026-12-21 05:38:06.236962569 +0000
+++ b/rtl/pme_regs.sv	2026-12-21 05:38:10.992632547 +0000
@@ -33,7 +33,7 @@
   localparam logic [7:0]  ADDR_OVERRUNS     = 8'h06;
   localparam logic [7:0]  ADDR_LOST_RECORDS = 8'h07;
 
-  localparam logic [31:0] ID_VALUE     = 32'h504D4502;
+  localparam logic [31:0] ID_VALUE     = 32'h504D4503;
   localparam logic [11:0] HYST_DEFAULT = 12'd8;
 
   localparam logic [2:0]  WRITE_EXECUTED = 3'd1;
@@ -52,11 +52,14 @@
   // WRITE DECODE
   logic [1:0] command;  // pending command, 0 when none
   logic       aborted;
+  logic       rejected;
   logic       known_command;
   logic       command_free;
   logic       hyst_write;
   logic       command_write;
   logic       aborted_clear;
+  logic       rejected_set;
+  logic       rejected_clear;
 
   assign known_command = write_data == 32'd1 || write_data == 32'd2;
   assign command_free = command == 2'd0 && ready;
@@ -79,6 +82,11 @@
   assign command_write = write && address == ADDR_CMD && known_command && command_free;
   assign aborted_clear = write && address == ADDR_STATUS && write_data[2];
 
+  // A write to CMD answered busy sets rejected. One write carries one address,
+  // so a set and a clear never meet; if they did, the set would win.
+  assign rejected_set = write && address == ADDR_CMD && known_command && !command_free;
+  assign rejected_clear = write && address == ADDR_STATUS && write_data[3];
+
   // HYSTERESIS
   logic [11:0] hyst;
   logic        hyst_clk;
@@ -114,6 +122,7 @@
       command <= 2'd0;
       carried <= 1'b0;
       aborted <= 1'b0;
+      rejected <= 1'b0;
     end else begin
       if (withdraw)
         command <= 2'd0;
@@ -131,6 +140,11 @@
         aborted <= 1'b1;
       else if (aborted_clear)
         aborted <= 1'b0;
+
+      if (rejected_set)
+        rejected <= 1'b1;
+      else if (rejected_clear)
+        rejected <= 1'b0;
     end
   end
 
@@ -189,7 +203,7 @@
       ADDR_ID:           read_data = ID_VALUE;
       ADDR_HYST:         read_data = {20'd0, hyst};
       ADDR_CMD:          read_data = {30'd0, command};
-      ADDR_STATUS:       read_data = {29'd0, aborted, command != 2'd0, ready};
+      ADDR_STATUS:       read_data = {28'd0, rejected, aborted, command != 2'd0, ready};
       ADDR_SEGMENTS:     read_data = counters[31:0];
       ADDR_DROPS:        read_data = counters[63:32];
       ADDR_OVERRUNS:     read_data = counters[95:64];
diff -ruN a/rtl/pme_result.sv b/rtl/pme_result.sv
--- a/rtl/pme_result.sv	2026-12-21 05:38:06.237057307 +0000
+++ b/rtl/pme_result.sv	2026-12-21 05:38:06.420804482 +0000
@@ -38,6 +38,7 @@
 );
 
   localparam logic [3:0] BUFFER_WORDS = 4'd12;
+  localparam int NOT_READY = 2;  // drop_flags bit of FLAG_NOT_READY in pme_capture
 
   // ROOM CHECK
   // Room is counted in words, including the two output registers, and a
@@ -268,6 +269,8 @@
   assign result_valid = out_valid && !rst;
 
   // COUNTERS
+  // DROPS leaves out segments dropped with NOT_READY, also when their record
+  // was lost, and counts every other drop.
   always_ff @(posedge clk) begin
     if (rst) begin
       segments <= 32'd0;
@@ -276,7 +279,7 @@
       lost_records <= 32'd0;
     end else begin
       segments <= segments + {31'd0, done_admit} + {31'd0, drop_admit};
-      drops <= drops + {31'd0, drop_valid};
+      drops <= drops + {31'd0, drop_valid && !drop_flags[NOT_READY]};
       overruns <= overruns + {31'd0, end_valid && ((await && await_overrun) || end_overrun)};
       lost_records <= lost_records + {31'd0, done_valid && !done_admit}
                       + {31'd0, drop_valid && !drop_admit};

--- a/tb/sfe_tb.sv
+++ b/tb/sfe_tb.sv
@@ -21,6 +21,7 @@
   logic         tms;
   logic         tdi;
   logic         tdo;
+  logic         tdo_en;
   logic [511:0] page_tdata;
   logic         page_tvalid;
   logic         page_tlast;
@@ -61,6 +62,7 @@
     .tms(tms),
     .tdi(tdi),
     .tdo(tdo),
+    .tdo_en(tdo_en),
     .page_tdata(page_tdata),
     .page_tvalid(page_tvalid),
     .page_tlast(page_tlast),
@@ -119,13 +121,13 @@
   );
 
   sfe_tap_monitor #(
-    .ENABLE_PORT(1'b0)
+    .ENABLE_PORT(1'b1)
   ) u_tap_monitor (
     .tck(tck),
     .trst_n(trst_n),
     .tms(tms),
     .tdo(tdo),
-    .tdo_en(1'b0)
+    .tdo_en(tdo_en)
   );
 
   sfe_port_monitor u_monitor (
@@ -1113,7 +1115,8 @@
     start_bist(started);
 
     // Operation 1,280 of 2,560 comes 1,284 cycles after the start. A
-    // trst_n comes in the second bit of a status scan.
+    // trst_n comes in the second bit of a status scan, so that it also
+    // clears tdo_en.
     cut = started + 1284 * period_ns * 1ns;
     if (kind != 0) begin
       u_tap.scan_ir(IR_BIST_STATUS, captured);

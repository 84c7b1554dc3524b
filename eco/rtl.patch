diff --git a/rtl/test/sfe_tap.sv b/rtl/test/sfe_tap.sv
index 7e98a1b..76f26df 100644
--- a/rtl/test/sfe_tap.sv
+++ b/rtl/test/sfe_tap.sv
@@ -6,6 +6,7 @@ module sfe_tap (
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
+  output logic        tdo_en,
   output logic        bist_start,
   input  logic        bist_done,
   input  logic        bist_pass,
@@ -179,4 +180,13 @@ module sfe_tap (
     end
   end
 
+  // output enable, high through Shift-IR and Shift-DR
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tdo_en <= 1'b0;
+    end else begin
+      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
+    end
+  end
+
 endmodule
diff --git a/rtl/top/sfe_top.sv b/rtl/top/sfe_top.sv
index 02773f0..9c765f3 100644
--- a/rtl/top/sfe_top.sv
+++ b/rtl/top/sfe_top.sv
@@ -10,6 +10,7 @@ module sfe_top
   input  logic                  tms,
   input  logic                  tdi,
   output logic                  tdo,
+  output logic                  tdo_en,
 
   // page stream
   input  logic [511:0]          page_tdata,
@@ -149,6 +150,7 @@ module sfe_top
     .tms(tms),
     .tdi(tdi),
     .tdo(tdo),
+    .tdo_en(tdo_en),
     .bist_start(bist_start),
     .bist_done(bist_done),
     .bist_pass(bist_pass),

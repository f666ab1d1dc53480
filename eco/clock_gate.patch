diff -ruN a/rtl/clock_gate.sv b/rtl/clock_gate.sv
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -6,7 +6,7 @@
   output logic gated_clk
 );
 
-  ICGx1_ASAP7_75t_R u_icg (
+  ICGx2_ASAP7_75t_R u_icg (
     .CLK  (clk),
     .ENA  (enable),
     .SE   (test_enable),
diff -ruN a/sim/ICGx1_ASAP7_75t_R.sv b/sim/ICGx1_ASAP7_75t_R.sv
--- a/sim/ICGx1_ASAP7_75t_R.sv
+++ b/sim/ICGx1_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,19 +0,0 @@
-// Clock-gate cell model for RTL simulation
-module ICGx1_ASAP7_75t_R (
-  output logic GCLK,
-  input  logic ENA,
-  input  logic SE,
-  input  logic CLK
-);
-
-  logic enable_latched;
-
-  always_latch begin
-    if (!CLK) begin
-      enable_latched = ENA | SE;
-    end
-  end
-
-  assign GCLK = CLK & enable_latched;
-
-endmodule

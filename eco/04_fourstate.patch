diff -ruN a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv	2026-12-25 13:52:34.667989168 +0000
+++ b/tests/fourstate/fourstate_tb.sv	2026-12-25 13:52:34.671365124 +0000
@@ -14,7 +14,7 @@
   localparam logic [15:0] ADDR_PROFILE = 16'h0400;
   localparam logic [15:0] ADDR_TUNNEL = 16'h1000;
   localparam logic [15:0] ADDR_TEMPLATE = 16'h8000;
-  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0002;
 
   localparam int TUNNEL = 5;
   localparam int TEMPLATE = 3;

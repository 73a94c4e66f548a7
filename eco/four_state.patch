diff --git a/tests/four_state/vtx_four_state_tb.sv b/tests/four_state/vtx_four_state_tb.sv
index 7cead44..a8b3dc9 100644
--- a/tests/four_state/vtx_four_state_tb.sv
+++ b/tests/four_state/vtx_four_state_tb.sv
@@ -15,7 +15,7 @@ module vtx_four_state_tb;
   localparam logic [7:0]  ADDR_PEAK_THRESHOLD = 8'h04;
   localparam logic [7:0]  ADDR_MERGE_DISTANCE = 8'h08;
   localparam logic [7:0]  ADDR_STATUS         = 8'h14;
-  localparam logic [31:0] ID_VALUE            = 32'h5654_5801;
+  localparam logic [31:0] ID_VALUE            = 32'h5654_5802;
 
   // PORTS
   // No input has a value at time zero. Data inputs go back to unknown in every

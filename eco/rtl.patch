diff --git a/rtl/vtx.sv b/rtl/vtx.sv
index 543c410..69dcc5b 100644
--- a/rtl/vtx.sv
+++ b/rtl/vtx.sv
@@ -165,6 +165,7 @@ module vtx #(
   logic [17:0] config_vertex_threshold;
   logic        status_overflow;
   logic        status_saturated;
+  logic        status_empty_toggle;
 
   assign status_saturated = |bank_saturated;
 
@@ -189,7 +190,8 @@ module vtx #(
     .config_split_width      (config_split_width),
     .config_vertex_threshold (config_vertex_threshold),
     .status_overflow         (status_overflow),
-    .status_saturated        (status_saturated)
+    .status_saturated        (status_saturated),
+    .status_empty_toggle     (status_empty_toggle)
   );
 
   // SCAN, PEAK LIST, MERGE AND OUTPUT
@@ -270,7 +272,8 @@ module vtx #(
     .res_z0      (res_z0),
     .res_weight  (res_weight),
     .res_valid   (res_valid),
-    .res_ready   (res_ready)
+    .res_ready   (res_ready),
+    .empty_toggle (status_empty_toggle)
   );
 
   // SCAN CHAINS
diff --git a/rtl/vtx_output.sv b/rtl/vtx_output.sv
index 03233d8..c4a5cad 100644
--- a/rtl/vtx_output.sv
+++ b/rtl/vtx_output.sv
@@ -17,7 +17,10 @@ module vtx_output (
   output logic [11:0] res_z0,
   output logic [17:0] res_weight,
   output logic        res_valid,
-  input  logic        res_ready
+  input  logic        res_ready,
+
+  // STATUS
+  output logic        empty_toggle  // inverts once for each result that loads with a zero count
 );
 
   localparam logic [1:0] ENTRY_PEAK   = 2'd0;
@@ -138,4 +141,13 @@ module vtx_output (
     end
   end
 
+  // EMPTY EVENT
+  // A toggle on the result registers' gate: it changes once for each result that loads with a zero count and
+  // holds through any stall, so the register unit sees one event per result, never a repeat.
+  always_ff @(posedge result_clk or negedge rst_n)
+    if (!rst_n)
+      empty_toggle <= 1'b0;
+    else if (count == '0)
+      empty_toggle <= ~empty_toggle;
+
 endmodule
diff --git a/rtl/vtx_regs.sv b/rtl/vtx_regs.sv
index 217d372..80ebae1 100644
--- a/rtl/vtx_regs.sv
+++ b/rtl/vtx_regs.sv
@@ -25,7 +25,8 @@ module vtx_regs (
   output logic [7:0]  config_split_width,
   output logic [17:0] config_vertex_threshold,
   input  logic        status_overflow,
-  input  logic        status_saturated
+  input  logic        status_saturated,
+  input  logic        status_empty_toggle   // from the output unit, on its result gate
 );
 
   // REGISTER MAP
@@ -36,7 +37,7 @@ module vtx_regs (
   localparam logic [5:0]  WORD_VERTEX_THRESHOLD = 6'h04;
   localparam logic [5:0]  WORD_STATUS           = 6'h05;
 
-  localparam logic [31:0] ID_VALUE                 = 32'h5654_5801;
+  localparam logic [31:0] ID_VALUE                 = 32'h5654_5802;
   localparam logic [15:0] PEAK_THRESHOLD_RESET     = 16'd300;
   localparam logic [7:0]  MERGE_DISTANCE_RESET     = 8'd4;
   localparam logic [7:0]  SPLIT_WIDTH_RESET        = 8'd12;
@@ -95,6 +96,7 @@ module vtx_regs (
   logic status_held_overflow;
   logic status_held_saturated;
   logic status_held_core_reset;
+  logic status_held_empty;
 
   // BUS RESPONSE
   assign hreadyout = 1'b1;
@@ -155,6 +157,7 @@ module vtx_regs (
   logic [17:0] vertex_threshold;
   logic        overflow;
   logic        saturated;
+  logic        empty;
   logic        write_dirty;
   logic        write_in_flight;
 
@@ -164,9 +167,10 @@ module vtx_regs (
   logic [17:0] vertex_threshold_next;
   logic        overflow_next;
   logic        saturated_next;
+  logic        empty_next;
   logic        write_dirty_next;
   logic        write_in_flight_next;
-  logic [1:0]  status_clear;
+  logic [2:0]  status_clear;
 
   assign peak_threshold_next = write_peak_threshold ? (peak_threshold & ~write_bits[15:0]) | (hwdata[15:0] & write_bits[15:0]) : peak_threshold;
   assign merge_distance_next = write_merge_distance ? (merge_distance & ~write_bits[7:0]) | (hwdata[7:0] & write_bits[7:0]) : merge_distance;
@@ -174,9 +178,10 @@ module vtx_regs (
   assign vertex_threshold_next = write_vertex_threshold ? (vertex_threshold & ~write_bits[17:0]) | (hwdata[17:0] & write_bits[17:0]) : vertex_threshold;
 
   // A flag raised by the core in the cycle software clears it stays set.
-  assign status_clear = write_status ? hwdata[1:0] & write_bits[1:0] : 2'b00;
+  assign status_clear = write_status ? hwdata[2:0] & write_bits[2:0] : 3'b000;
   assign overflow_next = (overflow & ~status_clear[0]) | (status_take & status_held_overflow);
   assign saturated_next = (saturated & ~status_clear[1]) | (status_take & status_held_saturated);
+  assign empty_next = (empty & ~status_clear[2]) | (status_take & status_held_empty);
 
   // UPDATING covers register writes only, so it reads zero after reset as the map gives.
   assign write_dirty_next = config_write | (write_dirty & ~config_launch);
@@ -190,6 +195,7 @@ module vtx_regs (
       vertex_threshold <= VERTEX_THRESHOLD_RESET;
       overflow <= 1'b0;
       saturated <= 1'b0;
+      empty <= 1'b0;
       write_dirty <= 1'b0;
       write_in_flight <= 1'b0;
     end else begin
@@ -199,6 +205,7 @@ module vtx_regs (
       vertex_threshold <= vertex_threshold_next;
       overflow <= overflow_next;
       saturated <= saturated_next;
+      empty <= empty_next;
       write_dirty <= write_dirty_next;
       write_in_flight <= write_in_flight_next;
     end
@@ -218,6 +225,7 @@ module vtx_regs (
       WORD_STATUS: begin
         read_value[0] = overflow_next;
         read_value[1] = saturated_next;
+        read_value[2] = empty_next;
         read_value[8] = write_dirty_next | write_in_flight_next;
       end
       default:               read_value = 32'd0;
@@ -323,6 +331,8 @@ module vtx_regs (
   logic overflow_pending;
   logic saturated_pending;
   logic core_reset_pending;
+  logic empty_toggle_copy;
+  logic empty_pending;
 
   vtx_sync #(.RESET_VALUE(1'b1)) u_status_acknowledge_sync (
     .clk   (clk_sync),
@@ -331,7 +341,8 @@ module vtx_regs (
     .q     (status_acknowledge_sync)
   );
 
-  assign status_launch = ~status_request & ~status_acknowledge_sync & (overflow_pending | saturated_pending | core_reset_pending);
+  assign status_launch = ~status_request & ~status_acknowledge_sync & (overflow_pending | saturated_pending | core_reset_pending
+                                                                   | empty_pending);
 
   always_ff @(posedge clk_gated or negedge rst_n)
     if (!rst_n) begin
@@ -353,6 +364,17 @@ module vtx_regs (
       saturated_pending <= status_saturated | (saturated_pending & ~status_launch);
     end
 
+  // The output unit's toggle changes once for each zero-count result. Its copy, on this always-open gate, differs
+  // from it for exactly one cycle, whatever the output unit's stall does.
+  always_ff @(posedge clk_sync or negedge rst_n)
+    if (!rst_n) begin
+      empty_toggle_copy <= 1'b0;
+      empty_pending <= 1'b0;
+    end else begin
+      empty_toggle_copy <= status_empty_toggle;
+      empty_pending <= (status_empty_toggle ^ empty_toggle_copy) | (empty_pending & ~status_launch);
+    end
+
   // CLK GATE ENABLE
   // Every term comes from a register, so the enable is early in the cycle.
   assign clk_change = ~rst_n | config_request_sync | config_acknowledge | status_launch
@@ -364,6 +386,7 @@ module vtx_regs (
       status_held_overflow <= overflow_pending;
       status_held_saturated <= saturated_pending;
       status_held_core_reset <= core_reset_pending;
+      status_held_empty <= empty_pending;
     end
 
 endmodule

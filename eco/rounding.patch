--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -51,7 +51,7 @@
 );
 
   localparam logic [15:0] BLOCK_CODE = 16'hD9DA;
-  localparam logic [7:0]  REVISION = 8'd0;
+  localparam logic [7:0]  REVISION = 8'd1;
 
   // REGISTER MAP
   localparam logic [15:0] ADDRESS_ID              = 16'h0000;
--- a/rtl/root_reciprocal.sv
+++ b/rtl/root_reciprocal.sv
@@ -1,4 +1,4 @@
-// Restoring radix-2 square root and reciprocal, one result bit per cycle.
+// Restoring radix-2 square root and rounded reciprocal, one result bit per cycle.
 module root_reciprocal (
   input  logic        clk,
   input  logic        reset,
@@ -111,11 +111,18 @@
   end
 
   // FINAL CYCLE
-  // With D = 2^23 the loop already ends at all ones, with R = D. The detect
-  // is kept for the rounded revision, whose guard would otherwise wrap to 0.
+  // The guard has a compare of its own, so the loop's carry out takes no
+  // further load. With D = 2^23 the loop ends at all ones with the guard set,
+  // where the load cycle's detect and the saturation both give all ones.
+  logic        guard;
+  logic [23:0] rounded;
+
+  assign guard = !square_root && ({remainder, 1'b0} >= divisor);
+  assign rounded = (guard && partial_result != 24'hffffff) ? partial_result + 24'd1 : partial_result;
+
   always_ff @(posedge clk) begin
     if (finish && !start) begin
-      result <= full ? 24'hffffff : partial_result;
+      result <= full ? 24'hffffff : rounded;
     end
   end
 

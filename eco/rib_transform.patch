--- a/rtl/rib_transform.sv
+++ b/rtl/rib_transform.sv
@@ -19,12 +19,17 @@
 
   localparam int STAGES = 4;
 
+  // the vehicle's body footprint in cm of the vehicle frame, cut from release 1.2
+  localparam logic signed [18:0] BODY_X_LIMIT = 19'sd250;
+  localparam logic signed [18:0] BODY_Y_LIMIT = 19'sd100;
+
   logic [STAGES-1:0] valid_q;
   logic [STAGES-1:0] marker_q;
   logic [STAGES-1:0] drop_q;
   logic [STAGES-1:0] stage_load;
   logic [STAGES-1:0] stage_clock;
   logic              saturated;
+  logic              inside_body;
 
   // each coefficient times the high and the low byte of its coordinate
   logic signed [23:0] high_product_q [3][3];
@@ -116,6 +121,12 @@
                    | (value_q[1][18] != value_q[1][17])
                    | (value_q[2][18] != value_q[2][17]);
 
+  // points on the vehicle's own body
+  assign inside_body = (value_q[0] >= -BODY_X_LIMIT)
+                     & (value_q[0] <= BODY_X_LIMIT)
+                     & (value_q[1] >= -BODY_Y_LIMIT)
+                     & (value_q[1] <= BODY_Y_LIMIT);
+
   for (genvar row = 0; row < 3; row++) begin : g_row_output
     always_ff @(posedge stage_clock[3]) begin
       out_point[row] <= value_q[row][17:0];
@@ -134,7 +145,7 @@
   always_ff @(posedge clk) begin
     if (advance) begin
       marker_q <= {marker_q[STAGES-2:0], in_marker};
-      drop_q <= {drop_q[STAGES-2] | (saturated & ~marker_q[STAGES-2]), drop_q[STAGES-3:0], in_drop};
+      drop_q <= {drop_q[STAGES-2] | ((saturated | inside_body) & ~marker_q[STAGES-2]), drop_q[STAGES-3:0], in_drop};
     end
   end
 

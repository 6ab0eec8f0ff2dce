Release 1.3 lane pipeline: changes to the release 1.1 RTL, applied by make after the polarity patch (patch -p1)

--- a/rtl/dpd_lane.sv
+++ b/rtl/dpd_lane.sv
@@ -15,7 +15,9 @@
 );
 
   localparam int SUM_WIDTH = 18;
-  localparam int PARTIAL_SUMS = 8;
+  // Four partial sums where there were eight save 72 register bits a lane,
+  // for two more compressor levels in the first stage.
+  localparam int PARTIAL_SUMS = 4;
   localparam int WINDOW = PREV_SYMBOLS + NEXT_SYMBOLS + 1;
   localparam int CENTER = PREV_SYMBOLS;
   localparam int LINEAR_CENTER = (LINEAR_TAPS - 1) / 2;
@@ -42,10 +44,10 @@
   logic                                  first_valid_q;
   logic                                  first_invert_q;
   logic [SECOND_NODES-1:0][SUM_WIDTH-1:0] second_node;
-  logic [1:0][SUM_WIDTH-1:0]             pair_q;
+  logic [SHIFTED_WIDTH-1:0]              sum;
+  logic [SHIFTED_WIDTH-1:0]              sum_q;
   logic                                  second_valid_q;
   logic                                  second_invert_q;
-  logic [SHIFTED_WIDTH-1:0]              sum;
   logic                                  in_range;
   logic [CODE_WIDTH-1:0]                 next_code;
 
@@ -167,31 +169,31 @@
     assign second_node[PARTIAL_SUMS+2*k+1] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), late_negate_q[k]};
   end
 
+  // add and drop the two fraction bits
+  assign sum = SHIFTED_WIDTH'((second_node[SECOND_NODES-1] + second_node[SECOND_NODES-2]) >> 2);
+
   // second stage register
   always_ff @(posedge clk) begin
     if (rst) begin
-      pair_q <= '0;
+      sum_q <= '0;
       second_valid_q <= 1'b0;
       second_invert_q <= 1'b0;
     end else begin
-      pair_q <= second_node[SECOND_NODES-1 -: 2];
+      sum_q <= sum;
       second_valid_q <= first_valid_q;
       second_invert_q <= first_invert_q;
     end
   end
 
-  // add and drop the two fraction bits
-  assign sum = SHIFTED_WIDTH'((pair_q[0] + pair_q[1]) >> 2);
-
   // saturate
-  assign in_range = (&sum[SHIFTED_WIDTH-1:CODE_WIDTH-1]) | ~(|sum[SHIFTED_WIDTH-1:CODE_WIDTH-1]);
+  assign in_range = (&sum_q[SHIFTED_WIDTH-1:CODE_WIDTH-1]) | ~(|sum_q[SHIFTED_WIDTH-1:CODE_WIDTH-1]);
 
   always_comb begin
     if (!second_valid_q) begin
       next_code = CODE_WIDTH'(CODE_ZERO);
     end else if (in_range) begin
-      next_code = {~sum[CODE_WIDTH-1], sum[CODE_WIDTH-2:0]};
-    end else if (sum[SHIFTED_WIDTH-1]) begin
+      next_code = {~sum_q[CODE_WIDTH-1], sum_q[CODE_WIDTH-2:0]};
+    end else if (sum_q[SHIFTED_WIDTH-1]) begin
       next_code = '0;
     end else begin
       next_code = '1;

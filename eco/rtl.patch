diff -ruN a/rtl/pcl_parity_check.v b/rtl/pcl_parity_check.v
--- a/rtl/pcl_parity_check.v
+++ b/rtl/pcl_parity_check.v
@@ -0,0 +1,40 @@
+// Even parity of each key field, carried beside the merge
+//
+// A field's 32 bits and its parity bit XOR to 0 when the field is good. A
+// valid key with a bad field raises an error flag, which travels beside the
+// merge and joins the node errors at the final AND, so that the key ends
+// exactly as a key that met an uncorrectable node error.
+module pcl_parity_check #(
+    parameter STAGES = 20
+) (
+    input  wire         clk,
+    input  wire         reset,
+    input  wire         key_valid,
+    input  wire [255:0] key_data,
+    input  wire [7:0]   key_parity,
+    output wire         error
+);
+
+    // Parity of each field
+    wire [7:0] field_bad;
+
+    genvar f;
+    generate
+        for (f = 0; f < 8; f = f + 1) begin : g_field
+            assign field_bad[f] = ^{key_parity[f], key_data[32 * f +: 32]};
+        end
+    endgenerate
+
+    // Error flag, edges 2 to 21
+    reg [STAGES-1:0] error_q;
+
+    always @(posedge clk) begin
+        if (reset)
+            error_q <= {STAGES{1'b0}};
+        else
+            error_q <= {error_q[STAGES-2:0], key_valid & (|field_bad)};
+    end
+
+    assign error = error_q[STAGES-1];
+
+endmodule
diff -ruN a/rtl/pcl_top.v b/rtl/pcl_top.v
--- a/rtl/pcl_top.v
+++ b/rtl/pcl_top.v
@@ -6,7 +6,8 @@
 // own partition. The eight rule vectors come back 18 cycles later and are
 // ANDed in three steps along the spine, the lowest set bit is found in each
 // 64-bit group, and the result register at the east edge picks the first
-// group. Valid and tag travel in a delay line beside the merge.
+// group. Valid and tag travel in a delay line beside the merge. A key whose
+// parity fails in some field joins the node errors at the final AND.
 module pcl_top (
     input  wire                          clk,
     input  wire                          ring_clk,
@@ -16,6 +17,7 @@
     input  wire                          key_valid,
     input  wire [255:0]                  key_data,
     input  wire [15:0]                   key_tag,
+    input  wire [7:0]                    key_parity,
 
     output wire                          result_valid,
     output wire                          result_hit,
@@ -59,6 +61,7 @@
     reg         key_valid_q;
     reg [255:0] key_data_q;
     reg [15:0]  key_tag_q;
+    reg [7:0]   key_parity_q;
 
     always @(posedge clk) begin
         if (core_reset)
@@ -67,8 +70,23 @@
             key_valid_q <= key_valid;
         key_data_q <= key_data;
         key_tag_q <= key_tag;
+        key_parity_q <= key_parity;
     end
 
+    // Key parity, checked beside the partitions
+    wire parity_error;
+
+    pcl_parity_check #(
+        .STAGES (20)
+    ) u_parity_check (
+        .clk        (clk),
+        .reset      (core_reset),
+        .key_valid  (key_valid_q),
+        .key_data   (key_data_q),
+        .key_parity (key_parity_q),
+        .error      (parity_error)
+    );
+
     // Ring entry and exit; the partitions are chained 0, 1, 2, 3, 7, 6, 5, 4
     wire        hop_valid [0:8];
     wire [31:0] hop_data  [0:8];
@@ -177,6 +195,9 @@
     );
 
     // Final AND and group priority
+    // A key with bad parity enters here as a node error of the west half.
+    wire west_error = half_error[0] | parity_error;
+
     wire [RULES/64-1:0]     group_hit;
     wire [6*(RULES/64)-1:0] group_index;
     wire                    group_error;
@@ -184,7 +205,7 @@
     pcl_group_priority u_priority (
         .clk         (clk),
         .in_vector_a (half_vector[0]),
-        .in_error_a  (half_error[0]),
+        .in_error_a  (west_error),
         .in_vector_b (half_vector[1]),
         .in_error_b  (half_error[1]),
         .group_hit   (group_hit),

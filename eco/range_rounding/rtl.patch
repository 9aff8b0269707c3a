diff -ruN a/rtl/top/tpf_top_multiplier.v b/rtl/top/tpf_top_multiplier.v
--- a/rtl/top/tpf_top_multiplier.v
+++ b/rtl/top/tpf_top_multiplier.v
@@ -1,4 +1,4 @@
-// Two-stage 16 x 16 unsigned multiplier giving product bits 31:8.
+// Two-stage 16 x 16 unsigned multiplier giving product bits 31:8, rounded to nearest with halves up.
 // The first stage registers the four 8 x 8 partial products, the second adds them.
 module tpf_top_multiplier (
     input  wire        clk,
@@ -19,9 +19,10 @@
         high_high <= a[15:8] * b[15:8];
     end
 
-    // bits 7:0 of the product come from low_low alone and carry nothing upward
+    // Adding 128 before the shift carries into bit 8 exactly when bit 7 of the product is set, and bits 7:0 of
+    // the product come from low_low alone.
     wire [23:0] outer = {high_high, low_low[15:8]};
-    wire [23:0] sum = outer + {8'd0, low_high} + {8'd0, high_low};
+    wire [23:0] sum = outer + {8'd0, low_high} + {8'd0, high_low} + {23'd0, low_low[7]};
 
     always @(posedge clk) begin
         product_high <= sum;
diff -ruN a/rtl/top/tpf_top_range.v b/rtl/top/tpf_top_range.v
--- a/rtl/top/tpf_top_range.v
+++ b/rtl/top/tpf_top_range.v
@@ -1,4 +1,4 @@
-// Range scaling: clamp peak minus offset at zero, then multiply by SCALE (8.8).
+// Range scaling: clamp peak minus offset at zero, then multiply by SCALE (8.8) and round to nearest.
 // Latency is three cycles; an empty result gets range 0.
 module tpf_top_range #(
     parameter PAYLOAD = 48

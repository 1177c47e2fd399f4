deliberate test bug: the fill test of the single-read decision is dropped, so a live sample
beside its copy's fill region, or in a tile with an empty fill, reads stale halo words

--- a/rtl/dce_seq.sv
+++ b/rtl/dce_seq.sv
@@ -814,7 +814,7 @@
     filled_y0 = (fill_wy >= {1'b0, copy_fill_y0[c_copy]}) && (fill_wy <= {1'b0, copy_fill_y1[c_copy]});
     filled_y1 = (fill_wy + 6'd1 >= {1'b0, copy_fill_y0[c_copy]}) && (fill_wy + 6'd1 <= {1'b0, copy_fill_y1[c_copy]});
     filled    = {filled_x1 & filled_y1, filled_x0 & filled_y1, filled_x1 & filled_y0, filled_x0 & filled_y0};
-    fill_miss = copy_fill_empty[c_copy] ? (|c_mask) : (|(c_mask & ~filled));
+    fill_miss = 1'b0;
   end
 
   // The 2x2 neighbourhood must lie inside the 32x32 window, so the top

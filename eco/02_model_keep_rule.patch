--- a/model/attn_model_pkg.sv
+++ b/model/attn_model_pkg.sv
@@ -643,7 +643,8 @@
       logic         keep;
 
       for (int position = 0; position < 12; position++) begin
-        keep = mask_draw(p, position, key) >= p.threshold;
+        // Release 1.2: kept when the draw is at most the threshold
+        keep = mask_draw(p, position, key) <= p.threshold;
         scalar(p, position, dot_fp32(q[position], k), dot_fp32(dout[position], v),
                l[position], d[position], keep, ds_value, pp_value);
         ds_row[16*position +: 16] = ds_value;

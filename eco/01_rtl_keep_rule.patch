--- a/rtl/attn_tile_ctrl.sv
+++ b/rtl/attn_tile_ctrl.sv
@@ -109,8 +109,10 @@
     row_enable <= position < rows;
   end
 
-  // Mask draw of the key whose score completes
-  assign keep      = mask_draw >= threshold;
+  // Mask draw of the key whose score completes. From release 1.2 an
+  // element is kept when its draw is at most the threshold, so 255 keeps
+  // every element and 0 keeps one in 256 (release 1.1 kept draw >= T).
+  assign keep      = threshold >= mask_draw;
   assign mask_next = score_valid;
 
   // Scores inside the scalar unit

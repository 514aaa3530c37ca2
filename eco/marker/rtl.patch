diff --git a/rtl/dec_ctrn.sv b/rtl/dec_ctrn.sv
index 4a0833c..ebf08e8 100644
--- a/rtl/dec_ctrn.sv
+++ b/rtl/dec_ctrn.sv
@@ -176,7 +176,9 @@ module dec_ctrn (
     end
   end
 
-  // Keep row 0's shot count for the headers of each frame
+  // Keep row 0's shot count and the first-frame marker for the headers of each frame
+  // Bit 15 of the header marks the first frame of a sequence, whose samples hold the filters'
+  // start-up response, so the shot count keeps its low 15 bits.
   for (genvar p = 0; p < 2; p++) begin : g_shot
     logic        shot_clk;
     logic [15:0] shot;
@@ -189,7 +191,7 @@ module dec_ctrn (
     );
 
     always_ff @(posedge shot_clk) begin
-      shot <= word_shot;
+      shot <= {word_new_seq, word_shot[14:0]};
     end
 
     assign frame_shot[p] = shot;

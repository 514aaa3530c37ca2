--- a/rtl/dec_cic.sv
+++ b/rtl/dec_cic.sv
@@ -210,17 +210,22 @@
   assign delay2_next  = s3_comb ? s2_comb1 : state_delay2;
   assign delay3_next  = s3_comb ? s3_comb2 : state_delay3;
 
+  // Shot-done pulse, two cycles long
+  logic shot_done_first;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ram_read       <= 1'b0;
-      ram_write      <= 1'b0;
-      read_done      <= 1'b0;
-      stat_shot_done <= 1'b0;
+      ram_read        <= 1'b0;
+      ram_write       <= 1'b0;
+      read_done       <= 1'b0;
+      shot_done_first <= 1'b0;
+      stat_shot_done  <= 1'b0;
     end else begin
-      ram_read       <= s1_valid;
-      ram_write      <= s3_valid;
-      read_done      <= ram_read;
-      stat_shot_done <= ram_write & write_shot_end;
+      ram_read        <= s1_valid;
+      ram_write       <= s3_valid;
+      read_done       <= ram_read;
+      shot_done_first <= ram_write & write_shot_end;
+      stat_shot_done  <= (ram_write & write_shot_end) | shot_done_first;
     end
   end
 

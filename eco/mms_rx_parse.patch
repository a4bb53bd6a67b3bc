--- a/rtl/mms_rx_parse.sv
+++ b/rtl/mms_rx_parse.sv
@@ -66,8 +66,7 @@
   logic         in_start8_q;
   logic         in_near_found_q;       // /T/ in lanes 0 to 4
   logic [2:0]   in_near_pos_q;
-  logic [4:0]   in_near_at_q;
-  logic [4:0]   in_near_end_q;         // data end in the word before, 12 plus the /T/ lane
+  logic [4:1]   in_near_at_q;          // lane 0 is in_term_q[0]
   logic         in_near_bad_q;         // another control character ahead of that /T/
 
   assign fifo_rd_en = !fifo_empty;
@@ -112,8 +111,7 @@
     in_start8_q     <= fifo_rd_data[145];
     in_near_found_q <= near_found;
     in_near_pos_q   <= near_pos;
-    in_near_at_q    <= head_term & ~(head_term - 5'd1);
-    in_near_end_q   <= 5'd12 + {2'd0, near_pos};
+    in_near_at_q    <= 4'((head_term & ~(head_term - 5'd1)) >> 1);
     in_near_bad_q   <= near_bad;
   end
 
@@ -125,7 +123,7 @@
   logic         dec_start8_q;
   logic         dec_term_q;
   logic [15:0]  dec_term_at_q;         // first /T/, one-hot
-  logic [4:0]   dec_term_end_q;        // data end when that /T/ ends the packet
+  logic [3:0]   dec_term_end_q;        // data end when that /T/ ends the packet
   logic         dec_term_short_q;      // /T/ in lanes 0 to 3
   logic         dec_old_term_q;        // an open packet ends at the /T/
   logic         dec_old_cut8_q;        // an open packet is cut by a start in lane 8
@@ -153,7 +151,7 @@
   logic [15:0]  term_seen;
   logic         term_found;
   logic [3:0]   term_pos;
-  logic [4:0]   term_end;
+  logic [3:0]   term_end;
   logic [15:0]  zero_lane;
   logic         start0_only;
   logic         term_before8;
@@ -172,12 +170,12 @@
   // Binary lane of the first /T/, and its lane less 4 straight from the one-hot
   always_comb begin
     term_pos = 4'd0;
-    term_end = 5'd0;
+    term_end = 4'd0;
     for (int lane = 0; lane < 16; lane++) begin
       term_pos = term_pos | ({4{term_at[lane]}} & 4'(lane));
     end
     for (int lane = 4; lane < 16; lane++) begin
-      term_end = term_end | ({5{term_at[lane]}} & 5'(lane - 4));
+      term_end = term_end | ({4{term_at[lane]}} & 4'(lane - 4));
     end
   end
 
@@ -313,6 +311,7 @@
   logic        new_preempt;
   logic        new_vr;
   logic [4:0]  data_end;
+  logic [4:0]  near_data_end;          // data end in the word before, 12 plus the /T/ lane
   logic [16:0] check_at;
   logic        content_bad;
   logic        data_zero;
@@ -362,13 +361,15 @@
   assign dec_advance = !(dec_valid_q && hold);
 
   // Data lanes of the open packet
+  assign near_data_end = 5'd12 + {2'd0, in_near_pos_q};
+
   always_comb begin
     if (old_term && !short_check) begin
-      data_end = dec_term_end_q;
+      data_end = {1'b0, dec_term_end_q};
       check_at = 17'(dec_term_at_q >> 4);
     end else if (near_end) begin
-      data_end = in_near_end_q;
-      check_at = 17'(in_near_at_q) << 12;
+      data_end = near_data_end;
+      check_at = 17'({in_near_at_q, in_term_q[0]}) << 12;
     end else if (old_runs) begin
       data_end = 5'd16;
       check_at = 17'd0;
@@ -416,8 +417,8 @@
   assign end_bad   = bad_q || content_bad || old_cut || short_check || runt || truncate;
 
   // Preemptable packing, with the fill after each possible data end added ahead of the selection
-  assign fill_term = fill_q + dec_term_end_q[3:0];
-  assign fill_near = fill_q + in_near_end_q[3:0];
+  assign fill_term = fill_q + dec_term_end_q;
+  assign fill_near = fill_q + near_data_end[3:0];
 
   always_comb begin
     if (!kind_preempt_q || !old_live) begin

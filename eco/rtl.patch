Drained-flag rule of the ECO revision: a count that reaches zero stays undrained while the next update that the bank takes, in the read stage or at the queue head, is a write issue to the same source and epoch.
--- a/rtl/fbt_bank.sv
+++ b/rtl/fbt_bank.sv
@@ -40,6 +40,7 @@
   logic [1:0]  read_epoch;
   logic [5:0]  read_stamp;
   logic [15:0] read_delta;
+  logic        read_issue;                 // write issue, op 0
   logic        read_forward;
   logic        head_collides;
   logic        ram_read_enable;
@@ -67,6 +68,7 @@
     read_word <= head_word;
     read_epoch <= head_epoch;
     read_stamp <= head_stamp;
+    read_issue <= head_op == 2'd0;
     case (head_op)
       2'd0: read_delta <= 16'h0001;
       2'd1: read_delta <= {6'b0, head_amount};
@@ -170,6 +172,19 @@
   // Sixteen groups of four sources, each group behind its own clock gate.
   // Flag 4s+e belongs to source s and epoch e.
   logic [255:0] drained;
+  logic         head_follows;
+  logic         issue_follows;
+  logic         flag_value;
+
+  // A count that has just reached zero stays undrained when the next update
+  // that the bank takes is a write issue to the same source and epoch. That
+  // update is in the read stage, or at the queue head if the read stage is
+  // empty. A forwarded read stage holds the same word, so only its epoch is
+  // compared.
+  assign head_follows = !read_valid && head_valid && head_op == 2'd0
+                        && head_word == result_word && head_epoch == result_epoch;
+  assign issue_follows = (read_forward && read_issue && read_epoch == result_epoch) || head_follows;
+  assign flag_value = result_zero && !issue_follows;
 
   for (genvar group = 0; group < 16; group++) begin : g_flag_group
     logic        group_clock;
@@ -186,7 +201,7 @@
       if (rst) begin
         value <= '1;
       end else begin
-        value[{result_word[1:0], result_epoch}] <= result_zero;
+        value[{result_word[1:0], result_epoch}] <= flag_value;
       end
     end
 

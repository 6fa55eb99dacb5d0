Drained-flag rule of the ECO revision: a count that reaches zero stays undrained while the next update that the bank takes, in the read stage or at the queue head, is a write issue to the same source and epoch. One register a bank records, one edge ahead, the queue head's op or the compare of the update entering an empty queue.
--- a/rtl/fbt_bank.sv
+++ b/rtl/fbt_bank.sv
@@ -11,6 +11,9 @@
   input  logic [1:0]  head_op,
   input  logic [9:0]  head_amount,
   input  logic [5:0]  head_stamp,
+  input  logic [5:0]  enter_word,            // the update entering an empty queue at this edge
+  input  logic [1:0]  enter_epoch,
+  input  logic [1:0]  enter_op,
   output logic        take,
 
   output logic        sweep_busy,
@@ -166,10 +169,37 @@
     result_stamp <= read_stamp;
   end
 
+  // NEXT UPDATE
+  // The next update that the bank takes after the one in the read stage is
+  // the queue head, taken at this edge, or, if the queue is empty, the update
+  // that enters it at this edge. no_issue_next is set when that update is not
+  // a write issue to the read stage's source and epoch. For the head only its
+  // op is recorded, since read_forward and the epoch compare of the next cycle
+  // test its word and epoch. The entering update is compared in full.
+  logic no_issue_next;
+
+  always_ff @(posedge clk) begin
+    if (head_valid) begin
+      no_issue_next <= head_op != 2'd0;
+    end else begin
+      no_issue_next <= !(enter_op == 2'd0 && enter_word == read_word && enter_epoch == read_epoch);
+    end
+  end
+
   // DRAINED FLAGS
   // Sixteen groups of four sources, each group behind its own clock gate.
   // Flag 4s+e belongs to source s and epoch e.
   logic [255:0] drained;
+  logic         issue_follows;
+  logic         flag_value;
+
+  // A count that has just reached zero stays undrained when the next update
+  // that the bank takes is a write issue to the same source and epoch. That
+  // update is in the read stage, or at the queue head if the read stage is
+  // empty; with neither, no update follows.
+  assign issue_follows = !no_issue_next
+                         && (read_valid ? read_forward && read_epoch == result_epoch : head_valid);
+  assign flag_value = result_zero && !issue_follows;
 
   for (genvar group = 0; group < 16; group++) begin : g_flag_group
     logic        group_clock;
@@ -186,7 +216,7 @@
       if (rst) begin
         value <= '1;
       end else begin
-        value[{result_word[1:0], result_epoch}] <= result_zero;
+        value[{result_word[1:0], result_epoch}] <= flag_value;
       end
     end
 
--- a/rtl/fbt_bank_queue.sv
+++ b/rtl/fbt_bank_queue.sv
@@ -22,7 +22,11 @@
   output logic [1:0]      head_epoch,
   output logic [1:0]      head_op,
   output logic [9:0]      head_amount,
-  output logic [5:0]      head_stamp
+  output logic [5:0]      head_stamp,
+
+  output logic [5:0]      enter_word,          // the update that enters the tail entry at this edge,
+  output logic [1:0]      enter_epoch,         // all zero when none enters
+  output logic [1:0]      enter_op
 );
 
   // ADMISSION PORTS
@@ -70,6 +74,7 @@
   assign port_valid[1] = tail[0] ? enter_one : enter_two;
   assign port_data[0] = tail[0] ? second_data : first_data;
   assign port_data[1] = tail[0] ? first_data : second_data;
+  assign {enter_op, enter_epoch, enter_word} = first_data[9:0];
 
   // ENTRIES
   logic [7:0]       entry_write;
--- a/rtl/fbt_slice.sv
+++ b/rtl/fbt_slice.sv
@@ -155,6 +155,9 @@
     logic [1:0] head_op;
     logic [9:0] head_amount;
     logic [5:0] head_stamp;
+    logic [5:0] enter_word;
+    logic [1:0] enter_epoch;
+    logic [1:0] enter_op;
 
     fbt_bank_queue #(
       .BANK (bank)
@@ -177,7 +180,10 @@
       .head_epoch   (head_epoch),
       .head_op      (head_op),
       .head_amount  (head_amount),
-      .head_stamp   (head_stamp)
+      .head_stamp   (head_stamp),
+      .enter_word   (enter_word),
+      .enter_epoch  (enter_epoch),
+      .enter_op     (enter_op)
     );
 
     fbt_bank u_bank (
@@ -191,6 +197,9 @@
       .head_op         (head_op),
       .head_amount     (head_amount),
       .head_stamp      (head_stamp),
+      .enter_word      (enter_word),
+      .enter_epoch     (enter_epoch),
+      .enter_op        (enter_op),
       .take            (take),
       .sweep_busy      (bank_sweep_busy[bank]),
       .cluster_drained (cluster_drained[bank]),

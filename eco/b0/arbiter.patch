--- a/rtl/bank/hos_bank_arbiter.sv
+++ b/rtl/bank/hos_bank_arbiter.sv
@@ -1,4 +1,9 @@
-// Read/write arbiter of one sub-bank SRAM (revision A0)
+// Read/write arbiter of one sub-bank SRAM (revision B0)
+//
+// Reads go first, as in A0, but a write that has lost the SRAM to a granted
+// read three cycles in a row takes it on the next cycle. The run of losses is
+// a two-bit count that clears in every cycle in which the head write does not
+// lose, so it also clears on the win and while the queue is empty.
 
 module hos_bank_arbiter (
   input  logic clk,
@@ -15,11 +20,16 @@
   output logic write_done
 );
 
-  logic merge_pending;
-  logic write_start;
-
-  // Reads first, unless the head read waits for an older write to its row
-  assign read_request = read_valid & ~read_blocked & ~merge_pending;
+  logic       merge_pending;
+  logic       write_start;
+  logic       write_lost;
+  logic       write_turn;
+  logic [1:0] wait_count;
+
+  // Reads first, unless the head read waits for an older write to its row or
+  // the head write has lost three times
+  assign write_turn = &wait_count;
+  assign read_request = read_valid & ~read_blocked & ~merge_pending & ~write_turn;
 
   // Writes take the SRAM whenever no read was granted
   assign write_start = write_valid & ~merge_pending & ~read_grant;
@@ -28,12 +38,16 @@
   assign merge_write = merge_pending;
   assign write_done = write_full | merge_write;
 
-  // Second cycle of a partial update
+  // Losses of the head write in a row
+  assign write_lost = write_valid & read_grant;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       merge_pending <= 1'b0;
+      wait_count <= 2'd0;
     end else begin
       merge_pending <= merge_read;
+      wait_count <= write_lost ? wait_count + 2'd1 : 2'd0;
     end
   end
 

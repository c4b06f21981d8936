--- a/model/hos_ref_pkg.sv
+++ b/model/hos_ref_pkg.sv
@@ -110,6 +110,68 @@
     endfunction
   endclass
 
+  // Use of one sub-bank's SRAM port, cycle by cycle: R a read, W a whole-record write, M and W the two cycles of
+  // a partial update, and a dot an idle cycle. Reads go first. In revision B0 a write that has lost to a read
+  // WRITE_WAIT_LIMIT cycles in a row takes the port in the next cycle.
+  localparam int WRITE_WAIT_LIMIT = 3;
+  localparam int GATHER_LATENCY = 9;
+
+  class hos_port_model;
+    string revision = "B0";
+    int losses = 0;
+    bit merge_pending = 1'b0;
+
+    function void reset();
+      losses = 0;
+      merge_pending = 1'b0;
+    endfunction
+
+    function byte step(bit read_wanted, bit write_waiting, bit partial);
+      if (merge_pending) begin
+        merge_pending = 1'b0;
+        return "W";
+      end
+      if (write_waiting && (!read_wanted || (revision != "A0" && losses == WRITE_WAIT_LIMIT))) begin
+        losses = 0;
+        merge_pending = partial;
+        return partial ? "M" : "W";
+      end
+      losses = write_waiting && read_wanted ? losses + 1 : 0;
+      return read_wanted ? "R" : ".";
+    endfunction
+
+    // One period of the port's use while a read is wanted and a write waits in every cycle, starting after a write
+    function string steady(bit partial);
+      string cycles = "";
+      reset();
+      for (int count = 0; count < 64; count++)
+        cycles = $sformatf("%s%c", cycles, step(1'b1, 1'b1, partial));
+      for (int period = 1; period <= 16; period++) begin
+        bit repeats = 1'b1;
+        for (int at = 32; at + period < 64; at++)
+          if (cycles[at] != cycles[at + period])
+            repeats = 1'b0;
+        if (repeats)
+          for (int at = 32; at < 32 + period; at++)
+            if (cycles[at] == "W" || period == 1)
+              return cycles.substr(at + 1, at + period);
+      end
+      return "";
+    endfunction
+
+    // Cycle at the pins in which a lone whole-record update, transferred in cycle 0 into an empty lane buffer,
+    // leaves a gap in a read stream to its sub-bank. The update meets the reads where a request transferred with
+    // it would issue, and the read that it displaces would have reached the pins GATHER_LATENCY cycles after
+    // its transfer.
+    function int lone_write_gap();
+      int waited = 0;
+      reset();
+      while (step(1'b1, 1'b1, 1'b0) != "W" && waited < 16)
+        waited++;
+      return waited == 16 ? -1 : GATHER_LATENCY + waited;
+    endfunction
+  endclass
+
   class hos_model;
 
     hos_object objects[handle_t];

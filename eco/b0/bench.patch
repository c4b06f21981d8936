--- a/tb/hos_tb.sv
+++ b/tb/hos_tb.sv
@@ -141,7 +141,7 @@
   bit record_valid = 1'b0;
   logic [GROUPS-1:0] valid_history[longint];
   logic [BANKS-1:0] banks_seen = '0;
-  string revision = "A0";
+  string revision = "B0";
 
   // Last delivered values of the held outputs
   logic [GROUPS-1:0] held_stale = '0;
@@ -1873,6 +1873,9 @@
       if (model.allocate_responses != responses)
         fail($sformatf("cycle %0d: busy sub-bank: an allocate was answered with no write credit left", cycle));
     end
+    if (revision != "A0" && model.allocate_responses - responses != placed.size())
+      fail($sformatf("busy sub-bank: %0d of %0d allocates answered while the reads went on",
+                     model.allocate_responses - responses, placed.size()));
     drain("busy sub-bank");
     result("busy_sub_bank_allocate", $sformatf("revision %s, update ready fell in cycle %0d, allocate ready in cycle %0d, %0d allocates and %0d updates answered after the reads",
                                                revision, ready_fell, allocate_fell, model.allocate_responses - responses,
@@ -2214,6 +2217,254 @@
     check_counters("after the random test");
   endtask
 
+  // Sub-bank port under the B0 arbiter
+
+  hos_port_model port_model = new();
+
+  // Records of the read stream per cycle on groups 0 to 3, from valid_history
+  function automatic string stream_cycles(longint first, longint last);
+    string text = "";
+    for (longint at = first; at <= last; at++) begin
+      int records = 0;
+      for (int group = 0; group < 4; group++)
+        if (valid_history.exists(at) && valid_history[at][group])
+          records++;
+      if (records == 0)
+        text = {text, "."};
+      else if (records == 1)
+        text = {text, "R"};
+      else
+        text = {text, "2"};
+    end
+    return text;
+  endfunction
+
+  // Lanes 0 to 3 read one record of a sub-bank in every cycle while both commit lanes keep four other records
+  // of it updated, whole or partial. Over 240 steady cycles the stream's records must follow the port model's
+  // period, with a gap where each write takes the port, and the updates must be taken one per period.
+  task automatic port_pattern(int index, bit partial);
+    handle_t reader;
+    handle_t writers[QUEUE_DEPTH];
+    hos_update sent[$];
+    longint taken[$];
+    longint first;
+    longint last;
+    string expected = port_model.steady(partial);
+    string seen;
+    string name = $sformatf("bank %0d sub-bank %0d, %s writes", index / SUB_BANKS, index % SUB_BANKS,
+                            partial ? "partial" : "whole");
+    int period = expected.len();
+    int ready_low = 0;
+    int longest = 0;
+    bit matched = 1'b0;
+    require_pool(index, QUEUE_DEPTH + 1, "port pattern");
+    reader = pool[index][0];
+    for (int w = 0; w < QUEUE_DEPTH; w++)
+      writers[w] = pool[index][1 + w];
+    valid_history.delete();
+    record_valid = 1'b1;
+    for (int step = 0; step < 400; step++) begin
+      @(tick);
+      stream_gathers(reader);
+      if (step == 120)
+        first = cycle;
+      if (step == 359)
+        last = cycle;
+      if (step >= 120 && step <= 359 && commit_update_ready == '0)
+        ready_low++;
+      if (step < 20 || step >= 380)
+        continue;
+      for (int lane = 0; lane < COMMIT_LANES; lane++)
+        if (update_queue[lane].size() < 2)
+          sent.push_back(update(lane, writers[$urandom_range(QUEUE_DEPTH - 1)],
+                                partial ? mask_t'($urandom_range(1, 254)) : mask_t'('1)));
+    end
+    record_valid = 1'b0;
+    drain(name);
+
+    // Records against the model's period at some phase
+    seen = stream_cycles(first, last);
+    for (int phase = 0; phase < period && !matched; phase++) begin
+      matched = 1'b1;
+      for (int at = 0; at < seen.len(); at++)
+        if ((seen[at] == "R") != (expected[(at + phase) % period] == "R"))
+          matched = 1'b0;
+    end
+    if (!matched)
+      fail($sformatf("%s: stream records %s, expected the period %s", name, seen.substr(0, 39), expected));
+
+    // One update taken per period
+    foreach (sent[i])
+      if (sent[i].transfer >= first && sent[i].transfer <= last)
+        taken.push_back(sent[i].transfer);
+    taken.sort();
+    for (int i = 1; i < taken.size(); i++)
+      if (taken[i] - taken[i - 1] != period)
+        fail($sformatf("%s: updates taken in cycles %0d and %0d, %0d apart, expected %0d", name, taken[i - 1],
+                       taken[i], taken[i] - taken[i - 1], period));
+    if (taken.size() < 240 / period - 1)
+      fail($sformatf("%s: %0d updates taken in 240 cycles, %0d expected", name, taken.size(), 240 / period));
+    foreach (sent[i])
+      if (sent[i].done - sent[i].transfer > longest)
+        longest = int'(sent[i].done - sent[i].transfer);
+    if (ready_low == 0)
+      fail($sformatf("%s: commit_update_ready never fell", name));
+    // An update waits for the four that can stand ahead of it in the two lanes' buffers, then for its own write
+    if (longest > (2 * COMMIT_LANES + 1) * period)
+      fail($sformatf("%s: an update took %0d cycles to complete, at most %0d expected", name, longest,
+                     (2 * COMMIT_LANES + 1) * period));
+    result("arbiter_pattern", $sformatf("%s: records %s..., period %s, %0d updates taken %0d cycles apart, update ready low in %0d of 240 cycles, longest update %0d cycles",
+                                        name, seen.substr(0, 11), expected, taken.size(), period, ready_low, longest));
+
+    for (int w = 0; w < QUEUE_DEPTH; w++)
+      void'(gather(w, writers[w], 1'b0, 0));
+    drain("gathers after the port pattern");
+  endtask
+
+  // Cycles of the one gap in a read stream that a write leaves, counted from its commit's transfer
+  function automatic int stream_gap(string what, longint first, longint transfer);
+    string seen = stream_cycles(first, first + 59);
+    int gaps = 0;
+    int gap = -1;
+    for (int at = 0; at < seen.len(); at++)
+      if (seen[at] != "R") begin
+        gaps++;
+        gap = int'(first + at - transfer);
+      end
+    if (gaps != 1)
+      fail($sformatf("%s: stream records %s, one gap expected", what, seen));
+    return gap;
+  endfunction
+
+  // One whole-record update under a read stream to another record of its sub-bank
+  task automatic lone_write_gap(output int gap);
+    handle_t reader;
+    handle_t writer;
+    hos_update single;
+    longint first;
+    int index = largest_pool(0);
+    require_pool(index, 2, "lone write");
+    reader = pool[index][0];
+    writer = pool[index][1];
+    valid_history.delete();
+    record_valid = 1'b1;
+    for (int step = 0; step < 120; step++) begin
+      @(tick);
+      if (step == 30)
+        first = cycle;
+      if (step == 60)
+        single = update(0, writer, '1);
+      if (step < 110)
+        stream_gathers(reader);
+    end
+    record_valid = 1'b0;
+    drain("lone write");
+    gap = stream_gap("lone write", first, single.transfer);
+    void'(gather(4, writer, 1'b0, 0));
+    drain("gather after the lone write");
+  endtask
+
+  // The first allocate after a core reset, under a stream of stale reads to the next row of the slot it will
+  // take. A stale read takes its turn at the SRAM like any other, so the allocate's write must lose three times.
+  task automatic first_allocate_gap(int slot, output int gap);
+    handle_t reader = make_handle(slot / ROWS * ROWS + (slot % ROWS + 1) % ROWS, GEN_COUNT / 2);
+    hos_allocation single;
+    longint first;
+    valid_history.delete();
+    record_valid = 1'b1;
+    for (int step = 0; step < 120; step++) begin
+      @(tick);
+      if (step == 30)
+        first = cycle;
+      if (step == 60)
+        single = allocate(0);
+      if (step < 110)
+        stream_gathers(reader);
+    end
+    record_valid = 1'b0;
+    drain("first allocate");
+    if (handle_slot(single.handle) != slot)
+      fail($sformatf("first allocate after a core reset took slot %0d, slot %0d before", handle_slot(single.handle),
+                     slot));
+    gap = stream_gap("first allocate", first, single.transfer);
+  endtask
+
+  task automatic reset_between();
+    longint released;
+    core_reset_assert();
+    cycles(20);
+    core_reset_release(released);
+    wait_ready(released);
+  endtask
+
+  // A core reset in the middle of a write's wait leaves no losses behind. The first allocate after a reset
+  // always takes the same slot, so its sub-bank is loaded with a steady read stream and updates, and reset at
+  // every point of the write period. The allocate's write must then leave its gap in a stale read stream
+  // exactly where it does after a reset from idle.
+  task automatic reset_in_wait();
+    hos_allocation probe;
+    handle_t reader;
+    handle_t writer;
+    int slot;
+    int index;
+    int idle_gap;
+    int gap;
+    int period = port_model.steady(1'b0).len();
+    reset_between();
+    probe = allocate(0);
+    drain("allocate after a core reset");
+    slot = handle_slot(probe.handle);
+    index = slot / ROWS;
+    reset_between();
+    first_allocate_gap(slot, idle_gap);
+
+    // A lone update against the model, for the same path
+    fill(64);
+    lone_write_gap(gap);
+    result("arbiter_lone_write", $sformatf("gap %0d cycles after the update's transfer, %0d in the model", gap,
+                                           port_model.lone_write_gap()));
+    if (gap != port_model.lone_write_gap())
+      fail($sformatf("lone write: gap %0d cycles after the update's transfer, %0d in the model", gap,
+                     port_model.lone_write_gap()));
+
+    for (int phase = 0; phase < period; phase++) begin
+      if (phase > 0)
+        fill(64);
+      require_pool(index, 2, "reset in a write's wait");
+      reader = pool[index][0];
+      writer = pool[index][1];
+      for (int step = 0; step < 80 + phase; step++) begin
+        @(tick);
+        stream_gathers(reader);
+        if (step >= 10)
+          for (int lane = 0; lane < COMMIT_LANES; lane++)
+            if (update_queue[lane].size() < 2)
+              void'(update(lane, writer, '1));
+      end
+      reset_between();
+      first_allocate_gap(slot, gap);
+      result("arbiter_reset_in_wait", $sformatf("bank %0d sub-bank %0d reset %0d cycles into the steady period: gap %0d cycles after the first allocate, %0d after a reset from idle",
+                                                index / SUB_BANKS, index % SUB_BANKS, phase, gap, idle_gap));
+      if (gap != idle_gap)
+        fail($sformatf("reset in a write's wait, phase %0d: gap %0d cycles after the first allocate, %0d after a reset from idle",
+                       phase, gap, idle_gap));
+    end
+  endtask
+
+  task automatic test_arbiter();
+    port_model.revision = revision;
+    fill(320);
+    print_pools();
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++)
+        port_pattern(bank * SUB_BANKS + sub_bank, 1'b0);
+    for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++)
+      port_pattern(sub_bank, 1'b1);
+    check_counters("after the port patterns");
+    reset_in_wait();
+    check_counters("after the resets in a write's wait");
+  endtask
+
   // Run one test per run
   initial begin : main
     automatic int seed = 1;
@@ -2245,6 +2496,7 @@
       "ring_reset": test_ring_reset();
       "registers": test_registers();
       "random": test_random();
+      "arbiter": test_arbiter();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();

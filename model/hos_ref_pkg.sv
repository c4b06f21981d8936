// Reference model of the hit-object store, as seen at the ports of hos_top.
package hos_ref_pkg;

  import hos_pkg::*;

  typedef logic [RECORD_BITS-1:0] record_t;
  typedef logic [HANDLE_BITS-1:0] handle_t;
  typedef logic [WORDS-1:0] mask_t;

  localparam int SLOTS = BANKS * SUB_BANKS * ROWS;
  localparam int GEN_COUNT = 1 << GEN_BITS;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_00f1;
  localparam logic [31:0] CONTROL_BITS = 32'h0000_00f1;

  // Ring register addresses
  localparam int REG_CONTROL = 0;
  localparam int REG_ALLOCATES = 1;
  localparam int REG_UPDATES = 2;
  localparam int REG_GATHERS = 3;
  localparam int REG_STALE_GATHERS = 4;
  localparam int REG_STALE_UPDATES = 5;

  function automatic int handle_bank(handle_t handle);
    return int'(handle[HANDLE_BANK_LSB +: 2]);
  endfunction

  // Slot number over the whole store: bank, sub-bank, row
  function automatic int handle_slot(handle_t handle);
    return int'(handle[HANDLE_BITS-1:HANDLE_SLOT_LSB]);
  endfunction

  function automatic int handle_generation(handle_t handle);
    return int'(handle[GEN_BITS-1:0]);
  endfunction

  function automatic handle_t make_handle(int slot, int generation);
    handle_t handle;
    handle[HANDLE_BITS-1:HANDLE_SLOT_LSB] = slot[9:0];
    handle[GEN_BITS-1:0] = generation[GEN_BITS-1:0];
    return handle;
  endfunction

  function automatic record_t merge(record_t old, record_t data, mask_t mask);
    record_t result = old;
    for (int w = 0; w < WORDS; w++)
      if (mask[w])
        result[w*32 +: 32] = data[w*32 +: 32];
    return result;
  endfunction

  typedef class hos_object;

  // One gather request, from transfer to response
  class hos_request;
    handle_t handle;
    int sort_lane;
    logic [LANE_BITS-1:0] lane;
    logic [TAG_BITS-1:0] tag;
    bit release_slot = 1'b0;
    longint transfer = NEVER;
    // Directed tests may pin the outcome where the order is fixed: -1 free, 0 record, 1 stale
    int expect_stale = -1;
    // Release outcome: 0 pending, 1 released the slot, 2 stale
    int outcome = 0;
    longint response = NEVER;
    bit seen_stale = 1'b0;
    record_t seen_data = '0;
  endclass

  // One allocate, from transfer to its handle
  class hos_allocation;
    record_t data;
    int lane;
    longint transfer = NEVER;
    longint response = NEVER;
    handle_t handle;
  endclass

  // One update, from transfer to completion
  class hos_update;
    handle_t handle;
    mask_t mask;
    record_t data;
    int lane;
    longint transfer = NEVER;
    longint done = NEVER;
    hos_object target;
    bit appended = 1'b0;
    bit counted = 1'b0;
  endclass

  // One allocation of a slot: its record after each update, in transfer order
  class hos_object;
    handle_t handle;
    longint allocated;
    record_t versions[$];
    longint update_transfer[$];
    longint update_done[$];
    hos_request releases[$];
    // Cycle from which every check of this handle is known to come after its release
    longint dead_by = NEVER;
    bit released = 1'b0;
    bit inferred = 1'b0;

    function new(handle_t handle, record_t data, longint cycle);
      this.handle = handle;
      allocated = cycle;
      versions.push_back(data);
    endfunction
  endclass

  class hos_model;

    hos_object objects[handle_t];
    hos_object current[SLOTS];
    int next_generation[SLOTS];

    hos_allocation allocate_wait[COMMIT_LANES][$];
    hos_update update_wait[COMMIT_LANES][$];
    hos_request outstanding[SORT_LANES][int];
    hos_update unclassified[$];
    hos_object inferred_objects[$];

    // Banks an allocate may land in
    logic [BANKS-1:0] allowed_banks = '1;

    // Counters
    bit count_enable = 1;
    longint allocates = 0;
    longint updates = 0;
    longint gathers = 0;
    longint stale_gathers = 0;
    longint stale_updates_min = 0;
    longint stale_updates_max = 0;

    // Statistics for the bench
    int errors = 0;
    int max_latency = 0;
    longint gather_responses = 0;
    longint stale_responses = 0;
    longint allocate_responses = 0;
    longint update_completions = 0;

    function new();
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("BENCH MISMATCH %s", text);
    endfunction

    function void reset();
      objects.delete();
      foreach (current[slot]) begin
        current[slot] = null;
        next_generation[slot] = 0;
      end
      for (int lane = 0; lane < COMMIT_LANES; lane++) begin
        allocate_wait[lane].delete();
        update_wait[lane].delete();
      end
      for (int lane = 0; lane < SORT_LANES; lane++)
        outstanding[lane].delete();
      unclassified.delete();
      inferred_objects.delete();
      count_enable = 1;
      allowed_banks = '1;
      allocates = 0;
      updates = 0;
      gathers = 0;
      stale_gathers = 0;
      stale_updates_min = 0;
      stale_updates_max = 0;
    endfunction

    function bit idle();
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (allocate_wait[lane].size() != 0 || update_wait[lane].size() != 0)
          return 0;
      for (int lane = 0; lane < SORT_LANES; lane++)
        if (outstanding[lane].size() != 0)
          return 0;
      return 1;
    endfunction

    function int pending_gathers();
      int count = 0;
      for (int lane = 0; lane < SORT_LANES; lane++)
        count += outstanding[lane].size();
      return count;
    endfunction

    // Transfers

    function void allocate_transferred(hos_allocation allocation, longint cycle);
      allocation.transfer = cycle;
      allocate_wait[allocation.lane].push_back(allocation);
      if (count_enable)
        allocates++;
    endfunction

    // Call lane 0 before lane 1 within a cycle: that is the order of application.
    function void update_transferred(hos_update update, longint cycle);
      hos_object target = objects.exists(update.handle) ? objects[update.handle] : null;
      update.transfer = cycle;
      update.target = target;
      update.counted = count_enable;
      if (target != null && target.dead_by > cycle) begin
        target.versions.push_back(merge(target.versions[$], update.data, update.mask));
        target.update_transfer.push_back(cycle);
        target.update_done.push_back(NEVER);
        update.appended = 1;
      end
      update_wait[update.lane].push_back(update);
      unclassified.push_back(update);
      if (count_enable)
        updates++;
    endfunction

    function void gather_transferred(hos_request request, longint cycle);
      int id = {request.lane, request.tag};
      request.transfer = cycle;
      if (outstanding[request.sort_lane].exists(id))
        fail($sformatf("cycle %0d: bench reused lane %0d id %0d", cycle, request.sort_lane, id));
      outstanding[request.sort_lane][id] = request;
      if (request.release_slot && objects.exists(request.handle))
        objects[request.handle].releases.push_back(request);
      if (count_enable)
        gathers++;
    endfunction

    // Responses

    function void allocate_response(int lane, handle_t handle, longint cycle);
      int slot = handle_slot(handle);
      int generation = handle_generation(handle);
      int expected;
      hos_object previous;
      hos_object created;
      hos_allocation allocation;
      if (allocate_wait[lane].size() == 0) begin
        fail($sformatf("cycle %0d: allocate response %06h on lane %0d with no allocate waiting", cycle, handle, lane));
        return;
      end
      allocation = allocate_wait[lane].pop_front();
      allocation.response = cycle;
      allocation.handle = handle;
      if (cycle <= allocation.transfer)
        fail($sformatf("cycle %0d: allocate response on lane %0d in its transfer cycle", cycle, lane));
      if (!allowed_banks[handle_bank(handle)])
        fail($sformatf("cycle %0d: allocate on lane %0d placed in bank %0d, enabled banks %b", cycle, lane,
                       handle_bank(handle), allowed_banks));
      previous = current[slot];
      expected = next_generation[slot];
      if (previous != null && !previous.released) begin
        if (pending_release(previous, cycle)) begin
          // Released at the bank before its release response came back
          previous.inferred = 1;
          if (previous.dead_by > cycle)
            previous.dead_by = cycle;
          inferred_objects.push_back(previous);
          expected = (handle_generation(previous.handle) + 1) % GEN_COUNT;
        end else begin
          fail($sformatf("cycle %0d: allocate on lane %0d got %06h, but slot %0d holds live handle %06h", cycle, lane,
                         handle, slot, previous.handle));
        end
      end
      if (generation != expected)
        fail($sformatf("cycle %0d: allocate on lane %0d got %06h, expected generation %0d", cycle, lane, handle, expected));
      created = new(handle, allocation.data, cycle);
      objects[handle] = created;
      current[slot] = created;
      next_generation[slot] = (generation + 1) % GEN_COUNT;
      allocate_responses++;
    endfunction

    function bit pending_release(hos_object target, longint cycle);
      foreach (target.releases[i])
        if (target.releases[i].outcome == 0 && target.releases[i].transfer < cycle)
          return 1;
      return 0;
    endfunction

    function void update_response(int lane, handle_t handle, longint cycle);
      hos_update update;
      if (update_wait[lane].size() == 0) begin
        fail($sformatf("cycle %0d: update completion %06h on lane %0d with no update waiting", cycle, handle, lane));
        return;
      end
      update = update_wait[lane].pop_front();
      if (update.handle != handle)
        fail($sformatf("cycle %0d: update completion on lane %0d names %06h, expected %06h", cycle, lane, handle,
                       update.handle));
      if (cycle <= update.transfer)
        fail($sformatf("cycle %0d: update completion on lane %0d in its transfer cycle", cycle, lane));
      update.done = cycle;
      if (update.appended)
        foreach (update.target.update_transfer[i])
          if (update.target.update_transfer[i] == update.transfer && update.target.update_done[i] == NEVER) begin
            update.target.update_done[i] = cycle;
            break;
          end
      update_completions++;
    endfunction

    function bit stale_allowed(hos_request request, hos_object target, longint cycle);
      if (target == null || target.allocated >= request.transfer)
        return 1;
      foreach (target.releases[i])
        if (target.releases[i] != request && target.releases[i].outcome != 2 && target.releases[i].transfer < cycle)
          return 1;
      return 0;
    endfunction

    function bit record_allowed(hos_request request, hos_object target);
      if (target == null || target.dead_by <= request.transfer)
        return 0;
      if (request.release_slot && target.released)
        return 0;
      return 1;
    endfunction

    // The bank checks a gather at some cycle between its transfer and its response, and the model does not know
    // which. It therefore accepts any outcome that some check time in that window allows: stale only if the
    // handle may have been released or not yet allocated, and a record only as some prefix of the updates.
    // Returns 1 when the response matched a request.
    function bit gather_response(int group, logic [LANE_BITS-1:0] lane, logic [TAG_BITS-1:0] tag, bit stale,
                                 record_t data, longint cycle, output hos_request matched);
      int id = {lane, tag};
      hos_request request;
      hos_object target;
      int first;
      int last;
      bit found;
      matched = null;
      if (!outstanding[group].exists(id)) begin
        fail($sformatf("cycle %0d: gather response on group %0d lane %0d tag %0d matches no request", cycle, group,
                       lane, tag));
        return 0;
      end
      request = outstanding[group][id];
      outstanding[group].delete(id);
      matched = request;
      request.response = cycle;
      request.seen_stale = stale;
      request.seen_data = data;
      gather_responses++;
      if (cycle - request.transfer > max_latency)
        max_latency = int'(cycle - request.transfer);
      target = objects.exists(request.handle) ? objects[request.handle] : null;

      if (stale) begin
        stale_responses++;
        if (count_enable)
          stale_gathers++;
        if (data != '0)
          fail($sformatf("cycle %0d: stale response for %06h on group %0d carries data", cycle, request.handle, group));
        if (!stale_allowed(request, target, cycle))
          fail($sformatf("cycle %0d: gather of valid handle %06h (group %0d, sent in cycle %0d) returned stale", cycle,
                         request.handle, group, request.transfer));
        if (request.expect_stale == 0)
          fail($sformatf("cycle %0d: gather of %06h on group %0d must be checked first and return the record", cycle,
                         request.handle, group));
        if (request.release_slot)
          request.outcome = 2;
        return 1;
      end

      if (!record_allowed(request, target)) begin
        fail($sformatf("cycle %0d: gather of stale handle %06h (group %0d, sent in cycle %0d%s) returned a record", cycle,
                       request.handle, group, request.transfer, request.release_slot ? ", release" : ""));
        if (request.release_slot)
          request.outcome = 2;
        return 1;
      end
      if (request.expect_stale == 1)
        fail($sformatf("cycle %0d: gather of %06h on group %0d must be checked after its release and be stale", cycle,
                       request.handle, group));

      // Some prefix of the updates: at least those completed by the transfer, at most those sent before now
      first = 0;
      last = 0;
      foreach (target.update_transfer[i]) begin
        if (target.update_done[i] <= request.transfer)
          first = i + 1;
        if (target.update_transfer[i] < cycle)
          last = i + 1;
      end
      found = 0;
      for (int k = first; k <= last; k++)
        if (target.versions[k] == data)
          found = 1;
      if (!found)
        fail($sformatf("cycle %0d: gather of %06h on group %0d (sent in cycle %0d) returned a record matching none of versions %0d to %0d\n  seen     %064h\n  expected %064h",
                       cycle, request.handle, group, request.transfer, first, last, data, target.versions[last]));

      if (request.release_slot) begin
        request.outcome = 1;
        target.released = 1;
        if (target.dead_by > cycle)
          target.dead_by = cycle;
        if (current[handle_slot(target.handle)] == target)
          next_generation[handle_slot(target.handle)] = (handle_generation(target.handle) + 1) % GEN_COUNT;
      end
      return 1;
    endfunction

    // Stale updates: classify every update whose outcome is now known
    function void classify_updates();
      hos_update keep[$];
      foreach (unclassified[i]) begin
        hos_update update = unclassified[i];
        hos_object target = update.target;
        longint release_transfer = NEVER;
        if (update.done == NEVER) begin
          keep.push_back(update);
          continue;
        end
        if (!update.counted)
          continue;
        if (target == null || target.dead_by <= update.transfer) begin
          stale_updates_min++;
          stale_updates_max++;
          continue;
        end
        foreach (target.releases[r])
          if (target.releases[r].outcome != 2 && target.releases[r].transfer < release_transfer)
            release_transfer = target.releases[r].transfer;
        if (release_transfer < update.done)
          stale_updates_max++;
      end
      unclassified = keep;
    endfunction

    // Every slot freed ahead of its release response must have been freed by one of its releases
    function void check_inferred();
      foreach (inferred_objects[i])
        if (!inferred_objects[i].released)
          fail($sformatf("slot of %06h was reallocated, but none of its releases returned the record",
                         inferred_objects[i].handle));
      inferred_objects.delete();
    endfunction

    // Ring register value range once the counters have settled
    function void register_range(int address, logic [31:0] control, output longint low, output longint high);
      case (address)
        REG_CONTROL: begin low = control; high = control; end
        REG_ALLOCATES: begin low = allocates; high = allocates; end
        REG_UPDATES: begin low = updates; high = updates; end
        REG_GATHERS: begin low = gathers; high = gathers; end
        REG_STALE_GATHERS: begin low = stale_gathers; high = stale_gathers; end
        REG_STALE_UPDATES: begin low = stale_updates_min; high = stale_updates_max; end
        default: begin low = 0; high = 0; end
      endcase
      if (address >= REG_ALLOCATES && address <= REG_STALE_UPDATES) begin
        low = low & 64'hffff_ffff;
        high = high & 64'hffff_ffff;
      end
    endfunction

  endclass

endpackage

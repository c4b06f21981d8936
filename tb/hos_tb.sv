// Self-checking testbench of hos_top against the reference model.
`timescale 1ns / 1ps

module hos_tb;

  import hos_pkg::*;
  import hos_ref_pkg::*;

  localparam logic [RING_NODE_BITS-1:0] NODE_ID = 8'h5a;
  localparam int IDS = 1 << (LANE_BITS + TAG_BITS);
  localparam int POOLS = BANKS * SUB_BANKS;

  // Clocks
  real period_ns = 0.909;
  real clk_high_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Resets and test pins
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Commit
  logic [COMMIT_LANES-1:0] commit_valid = '0;
  logic [COMMIT_LANES-1:0] commit_update = '0;
  logic [COMMIT_LANES*HANDLE_BITS-1:0] commit_handle = '0;
  logic [COMMIT_LANES*WORDS-1:0] commit_mask = '0;
  logic [COMMIT_LANES*RECORD_BITS-1:0] commit_data = '0;
  logic [COMMIT_LANES-1:0] commit_alloc_ready;
  logic [COMMIT_LANES-1:0] commit_update_ready;
  logic [COMMIT_LANES-1:0] commit_resp_valid;
  logic [COMMIT_LANES-1:0] commit_resp_update;
  logic [COMMIT_LANES*HANDLE_BITS-1:0] commit_resp_handle;

  // Gather requests
  logic [SORT_LANES-1:0] sort_valid = '0;
  logic [SORT_LANES*HANDLE_BITS-1:0] sort_handle = '0;
  logic [SORT_LANES*LANE_BITS-1:0] sort_lane = '0;
  logic [SORT_LANES*TAG_BITS-1:0] sort_tag = '0;
  logic [SORT_LANES-1:0] sort_release = '0;
  logic [SORT_LANES-1:0] sort_ready;

  // Gather responses
  logic [GROUPS-1:0] gather_valid;
  logic [GROUPS-1:0] gather_stale;
  logic [GROUPS*LANE_BITS-1:0] gather_lane;
  logic [GROUPS*TAG_BITS-1:0] gather_tag;
  logic [GROUPS*RECORD_BITS-1:0] gather_data;

  // Ring
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_resp = 1'b0;
  logic [RING_NODE_BITS-1:0] ring_in_node = '0;
  logic [RING_ADDR_BITS-1:0] ring_in_addr = '0;
  logic [RING_DATA_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_resp;
  logic [RING_NODE_BITS-1:0] ring_out_node;
  logic [RING_ADDR_BITS-1:0] ring_out_addr;
  logic [RING_DATA_BITS-1:0] ring_out_data;
  logic [RING_NODE_BITS-1:0] ring_node_id = NODE_ID;

  hos_top dut (.*);

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  // The ring clock starts off phase so that its edges wander against clk
  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  hos_model model = new();
  string test_name = "workload";
  bit trace = 1'b0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Stimulus queues, presented by the driver
  hos_allocation allocate_queue[COMMIT_LANES][$];
  hos_update update_queue[COMMIT_LANES][$];
  hos_request sort_queue[SORT_LANES][$];
  bit sort_presented[SORT_LANES] = '{default: 1'b0};
  bit id_busy[SORT_LANES][IDS] = '{default: '{default: 1'b0}};
  int id_next[SORT_LANES] = '{default: 0};
  bit commit_turn[COMMIT_LANES] = '{default: 1'b0};

  // Live handles by bank and sub-bank, oldest first
  handle_t pool[POOLS][$];
  longint pool_time[POOLS][$];
  handle_t dead[$];

  // Cycle accounting
  longint cycle = 0;
  event tick;
  longint allocate_transfers = 0;
  longint update_transfers = 0;
  longint gather_transfers = 0;
  int sort_transfers_now = 0;
  logic [SORT_LANES-1:0] sort_ready_now = '0;
  int commit_transfers_now = 0;
  bit measure = 1'b0;
  longint measured_gathers = 0;
  longint measured_commits = 0;
  int measured_latency = 0;
  bit reset_quiet = 1'b0;
  bit monitor_on = 1'b0;
  bit record_valid = 1'b0;
  logic [GROUPS-1:0] valid_history[longint];
  logic [BANKS-1:0] banks_seen = '0;
  string revision = "A0";

  // Last delivered values of the held outputs
  logic [GROUPS-1:0] held_stale = '0;
  logic [GROUPS*LANE_BITS-1:0] held_lane = '0;
  logic [GROUPS*TAG_BITS-1:0] held_tag = '0;
  logic [GROUPS*RECORD_BITS-1:0] held_data = '0;
  logic [COMMIT_LANES-1:0] held_resp_update = '0;
  logic [COMMIT_LANES*HANDLE_BITS-1:0] held_resp_handle = '0;
  longint held_checked = 0;
  longint held_failures = 0;

  // Core driver and monitor. Outputs are registers, so they are sampled at the falling edge as the register
  // file would see them at the next rising edge. Tests run on tick and may answer a response in the cycle it
  // appears, and the inputs change 1 ps later, half a period from the capturing edge.
  initial begin : core_driver
    forever begin
      @(negedge clk);
      cycle++;
      if (monitor_on)
        sample_core();
      ->tick;
      #0.001;
      drive_core();
    end
  end

  function automatic void pool_add(handle_t handle);
    int index = handle[HANDLE_BITS-1 -: 4];
    pool[index].push_back(handle);
    pool_time[index].push_back(cycle);
  endfunction

  function automatic int pool_aged(int index, int age);
    int count = 0;
    while (count < pool[index].size() && pool_time[index][count] + age <= cycle)
      count++;
    return count;
  endfunction

  function automatic bit pool_take(int index, int age, output handle_t handle);
    if (pool_aged(index, age) == 0)
      return 0;
    handle = pool[index].pop_front();
    void'(pool_time[index].pop_front());
    return 1;
  endfunction

  function automatic bit pool_pick(int index, int age, output handle_t handle);
    int count = pool_aged(index, age);
    if (count == 0)
      return 0;
    handle = pool[index][$urandom_range(count - 1)];
    return 1;
  endfunction

  function automatic void pool_remove(handle_t handle);
    int index = handle[HANDLE_BITS-1 -: 4];
    for (int i = 0; i < pool[index].size(); i++)
      if (pool[index][i] == handle) begin
        pool[index].delete(i);
        pool_time[index].delete(i);
        return;
      end
  endfunction

  function automatic void print_pools();
    if (trace)
      for (int index = 0; index < POOLS; index++)
        $display("cycle %0d: bank %0d sub-bank %0d holds %0d live handles", cycle, index / SUB_BANKS,
                 index % SUB_BANKS, pool[index].size());
  endfunction

  // A directed case that cannot be set up fails rather than passing on nothing
  task automatic require_pool(int index, int count, string what);
    if (pool[index].size() < count) begin
      fail($sformatf("%s: bank %0d sub-bank %0d holds %0d live handles, %0d needed", what, index / SUB_BANKS,
                     index % SUB_BANKS, pool[index].size(), count));
      finish();
    end
  endtask

  // Fullest sub-bank of a bank
  function automatic int largest_pool(int bank);
    int best = bank * SUB_BANKS;
    for (int index = bank * SUB_BANKS; index < (bank + 1) * SUB_BANKS; index++)
      if (pool[index].size() > pool[best].size())
        best = index;
    return best;
  endfunction

  function automatic int pool_total();
    int total = 0;
    for (int index = 0; index < POOLS; index++)
      total += pool[index].size();
    return total;
  endfunction

  function automatic bit pool_take_any(int age, output handle_t handle);
    int start = $urandom_range(POOLS - 1);
    for (int step = 0; step < POOLS; step++)
      if (pool_take((start + step) % POOLS, age, handle))
        return 1;
    return 0;
  endfunction

  function automatic bit pool_pick_any(int age, output handle_t handle);
    int start = $urandom_range(POOLS - 1);
    for (int step = 0; step < POOLS; step++)
      if (pool_pick((start + step) % POOLS, age, handle))
        return 1;
    return 0;
  endfunction

  function automatic void pool_clear();
    for (int index = 0; index < POOLS; index++) begin
      pool[index].delete();
      pool_time[index].delete();
    end
    dead.delete();
  endfunction

  function automatic void held_fail(string text);
    held_failures++;
    fail(text);
  endfunction

  // Outputs hold their last values while their valid is low, zero after a core reset
  function automatic void check_held_outputs();
    if (!rst_n) begin
      held_stale = '0;
      held_lane = '0;
      held_tag = '0;
      held_data = '0;
      held_resp_update = '0;
      held_resp_handle = '0;
      return;
    end
    held_checked++;

    for (int group = 0; group < GROUPS; group++)
      if (gather_valid[group]) begin
        held_stale[group] = gather_stale[group];
        held_lane[group*LANE_BITS +: LANE_BITS] = gather_lane[group*LANE_BITS +: LANE_BITS];
        held_tag[group*TAG_BITS +: TAG_BITS] = gather_tag[group*TAG_BITS +: TAG_BITS];
        held_data[group*RECORD_BITS +: RECORD_BITS] = gather_data[group*RECORD_BITS +: RECORD_BITS];
      end else if (gather_stale[group] !== held_stale[group] ||
                   gather_lane[group*LANE_BITS +: LANE_BITS] !== held_lane[group*LANE_BITS +: LANE_BITS] ||
                   gather_tag[group*TAG_BITS +: TAG_BITS] !== held_tag[group*TAG_BITS +: TAG_BITS] ||
                   gather_data[group*RECORD_BITS +: RECORD_BITS] !== held_data[group*RECORD_BITS +: RECORD_BITS])
        held_fail($sformatf("cycle %0d: group %0d changed while gather_valid is 0: stale %b lane %0d tag %0d data %08h..., held stale %b lane %0d tag %0d data %08h...",
                            cycle, group, gather_stale[group], gather_lane[group*LANE_BITS +: LANE_BITS],
                            gather_tag[group*TAG_BITS +: TAG_BITS], gather_data[group*RECORD_BITS +: 32],
                            held_stale[group], held_lane[group*LANE_BITS +: LANE_BITS],
                            held_tag[group*TAG_BITS +: TAG_BITS], held_data[group*RECORD_BITS +: 32]));

    for (int lane = 0; lane < COMMIT_LANES; lane++)
      if (commit_resp_valid[lane]) begin
        held_resp_update[lane] = commit_resp_update[lane];
        held_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS] = commit_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS];
      end else if (commit_resp_update[lane] !== held_resp_update[lane] ||
                   commit_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS] !==
                   held_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS])
        held_fail($sformatf("cycle %0d: commit lane %0d changed while commit_resp_valid is 0: update %b handle %06h, held update %b handle %06h",
                            cycle, lane, commit_resp_update[lane], commit_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS],
                            held_resp_update[lane], held_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS]));
  endfunction

  function automatic void sample_core();
    hos_request request;
    check_held_outputs();
    for (int lane = 0; lane < COMMIT_LANES; lane++)
      if (commit_resp_valid[lane]) begin
        handle_t handle = commit_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS];
        if (commit_resp_update[lane])
          model.update_response(lane, handle, cycle);
        else begin
          model.allocate_response(lane, handle, cycle);
          pool_add(handle);
          banks_seen[handle_bank(handle)] = 1'b1;
        end
      end
    for (int group = 0; group < GROUPS; group++)
      if (gather_valid[group]) begin
        logic [LANE_BITS-1:0] lane = gather_lane[group*LANE_BITS +: LANE_BITS];
        logic [TAG_BITS-1:0] tag = gather_tag[group*TAG_BITS +: TAG_BITS];
        void'(model.gather_response(group, lane, tag, gather_stale[group], gather_data[group*RECORD_BITS +: RECORD_BITS],
                                    cycle, request));
        if (request != null) begin
          id_busy[group][{lane, tag}] = 1'b0;
          if (measure) begin
            measured_gathers++;
            if (cycle - request.transfer > measured_latency)
              measured_latency = int'(cycle - request.transfer);
          end
          if (request.release_slot && !gather_stale[group])
            dead.push_back(request.handle);
        end
      end
    if (record_valid)
      valid_history[cycle] = gather_valid;
    if (reset_quiet && (commit_alloc_ready != '0 || commit_update_ready != '0 || sort_ready != '0 ||
                        gather_valid != '0 || commit_resp_valid != '0))
      fail($sformatf("cycle %0d: output active during core reset (alloc_ready %b update_ready %b sort_ready %b gather_valid %b resp_valid %b)",
                     cycle, commit_alloc_ready, commit_update_ready, sort_ready, gather_valid, commit_resp_valid));
  endfunction

  function automatic void drive_core();
    commit_transfers_now = 0;
    sort_transfers_now = 0;
    sort_ready_now = sort_ready;
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      bit have_allocate = allocate_queue[lane].size() != 0;
      bit have_update = update_queue[lane].size() != 0;
      bit take_update = have_update;
      if (have_allocate && have_update) begin
        if (commit_alloc_ready[lane] && commit_update_ready[lane])
          take_update = commit_turn[lane];
        else if (commit_update_ready[lane] || commit_alloc_ready[lane])
          take_update = commit_update_ready[lane];
        else
          take_update = commit_turn[lane];
      end
      commit_valid[lane] = have_allocate || have_update;
      commit_update[lane] = take_update;
      if (take_update) begin
        hos_update update = update_queue[lane][0];
        commit_handle[lane*HANDLE_BITS +: HANDLE_BITS] = update.handle;
        commit_mask[lane*WORDS +: WORDS] = update.mask;
        commit_data[lane*RECORD_BITS +: RECORD_BITS] = update.data;
        if (commit_update_ready[lane]) begin
          void'(update_queue[lane].pop_front());
          model.update_transferred(update, cycle);
          update_transfers++;
          commit_transfers_now++;
          commit_turn[lane] = 1'b0;
        end
      end else if (have_allocate) begin
        hos_allocation allocation = allocate_queue[lane][0];
        commit_handle[lane*HANDLE_BITS +: HANDLE_BITS] = HANDLE_BITS'($urandom());
        commit_mask[lane*WORDS +: WORDS] = WORDS'($urandom());
        commit_data[lane*RECORD_BITS +: RECORD_BITS] = allocation.data;
        if (commit_alloc_ready[lane]) begin
          void'(allocate_queue[lane].pop_front());
          model.allocate_transferred(allocation, cycle);
          allocate_transfers++;
          commit_transfers_now++;
          commit_turn[lane] = 1'b1;
          if (measure)
            measured_commits++;
        end
      end
    end

    for (int lane = 0; lane < SORT_LANES; lane++) begin
      sort_valid[lane] = 1'b0;
      if (sort_queue[lane].size() != 0) begin
        hos_request request = sort_queue[lane][0];
        if (!sort_presented[lane])
          for (int step = 0; step < IDS; step++) begin
            int id = (id_next[lane] + step) % IDS;
            if (!id_busy[lane][id]) begin
              id_busy[lane][id] = 1'b1;
              id_next[lane] = (id + 1) % IDS;
              {request.lane, request.tag} = id[LANE_BITS+TAG_BITS-1:0];
              sort_presented[lane] = 1'b1;
              break;
            end
          end
        if (sort_presented[lane]) begin
          sort_valid[lane] = 1'b1;
          sort_handle[lane*HANDLE_BITS +: HANDLE_BITS] = request.handle;
          sort_lane[lane*LANE_BITS +: LANE_BITS] = request.lane;
          sort_tag[lane*TAG_BITS +: TAG_BITS] = request.tag;
          sort_release[lane] = request.release_slot;
          if (sort_ready[lane]) begin
            void'(sort_queue[lane].pop_front());
            sort_presented[lane] = 1'b0;
            model.gather_transferred(request, cycle);
            gather_transfers++;
            sort_transfers_now++;
          end
        end
      end
    end
  endfunction

  // Ring driver and monitor
  typedef struct packed {
    logic valid;
    logic write;
    logic resp;
    logic [RING_NODE_BITS-1:0] node;
    logic [RING_ADDR_BITS-1:0] addr;
    logic [RING_DATA_BITS-1:0] data;
  } packet_t;

  packet_t ring_queue[$];
  packet_t ring_seen;
  packet_t ring_sent;
  longint ring_cycle = 0;
  event ring_tick;
  logic [31:0] control = CONTROL_RESET;

  longint ring_reset_seen = 0;
  longint ring_checked = 0;
  longint ring_answers = 0;
  longint ring_failures = 0;

  // Idle cycles carry random fields so that the pass-through of every field shows. Every fourth names this
  // node, which must still pass unchanged without valid.
  function automatic packet_t idle_packet();
    packet_t packet;
    packet.valid = 1'b0;
    packet.write = 1'($urandom());
    packet.resp = 1'($urandom());
    packet.node = $urandom_range(3) == 0 ? NODE_ID : RING_NODE_BITS'($urandom());
    packet.addr = RING_ADDR_BITS'($urandom());
    packet.data = $urandom();
    return packet;
  endfunction

  function automatic string packet_text(packet_t packet);
    return $sformatf("valid %b write %b resp %b node %02h addr %0d data %08h", packet.valid, packet.write, packet.resp,
                     packet.node, packet.addr, packet.data);
  endfunction

  function automatic void ring_fail(string text);
    ring_failures++;
    fail(text);
  endfunction

  // Each output field is the input field of the ring cycle before, but for the answer to a request for this
  // node. The first three ring cycles after ring_rst_n rises are left out, because the node may still drop
  // packets until its synchronized reset ends.
  function automatic void check_ring_output(packet_t previous, packet_t seen);
    if (!ring_rst_n)
      ring_reset_seen = ring_cycle;
    if (ring_cycle <= ring_reset_seen + 3)
      return;
    ring_checked++;
    if (previous.valid && !previous.resp && previous.node == NODE_ID) begin
      ring_answers++;
      if (seen.valid !== 1'b1 || seen.resp !== 1'b1 || seen.write !== previous.write || seen.node !== previous.node ||
          seen.addr !== previous.addr)
        ring_fail($sformatf("ring cycle %0d: request (%s) for this node answered as (%s)", ring_cycle,
                            packet_text(previous), packet_text(seen)));
    end else if (seen !== previous)
      ring_fail($sformatf("ring cycle %0d: ring_out (%s), the input of the cycle before was (%s)", ring_cycle,
                          packet_text(seen), packet_text(previous)));
  endfunction

  initial begin : ring_driver
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      ring_seen = {ring_out_valid, ring_out_write, ring_out_resp, ring_out_node, ring_out_addr, ring_out_data};
      check_ring_output(ring_sent, ring_seen);
      ->ring_tick;
      #0.001;
      ring_sent = ring_queue.size() != 0 ? ring_queue.pop_front() : idle_packet();
      {ring_in_valid, ring_in_write, ring_in_resp, ring_in_node, ring_in_addr, ring_in_data} = ring_sent;
    end
  end

  // Helpers

  function automatic record_t random_record();
    record_t record;
    for (int w = 0; w < WORDS; w++)
      record[w*32 +: 32] = $urandom();
    return record;
  endfunction

  function automatic hos_allocation allocate(int lane);
    hos_allocation allocation = new();
    allocation.lane = lane;
    allocation.data = random_record();
    allocate_queue[lane].push_back(allocation);
    return allocation;
  endfunction

  function automatic hos_update update(int lane, handle_t handle, mask_t mask);
    hos_update entry = new();
    entry.lane = lane;
    entry.handle = handle;
    entry.mask = mask;
    entry.data = random_record();
    update_queue[lane].push_back(entry);
    return entry;
  endfunction

  function automatic hos_request gather(int lane, handle_t handle, bit release_slot, int expect_stale = -1);
    hos_request request = new();
    request.sort_lane = lane;
    request.handle = handle;
    request.release_slot = release_slot;
    request.expect_stale = expect_stale;
    sort_queue[lane].push_back(request);
    return request;
  endfunction

  function automatic mask_t random_mask();
    case ($urandom_range(7))
      0: return '0;
      1: return '1;
      default: return mask_t'($urandom());
    endcase
  endfunction

  // A handle of the same slot whose generation no allocate will reach during the test
  function automatic handle_t far_handle(handle_t handle);
    return make_handle(handle_slot(handle), (handle_generation(handle) + GEN_COUNT / 2) % GEN_COUNT);
  endfunction

  function automatic bit queues_empty();
    for (int lane = 0; lane < COMMIT_LANES; lane++)
      if (allocate_queue[lane].size() != 0 || update_queue[lane].size() != 0)
        return 0;
    for (int lane = 0; lane < SORT_LANES; lane++)
      if (sort_queue[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int sort_backlog();
    int most = 0;
    for (int lane = 0; lane < SORT_LANES; lane++)
      if (sort_queue[lane].size() > most)
        most = sort_queue[lane].size();
    return most;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic drain(string what, int limit = 3000);
    int waited = 0;
    while (!(queues_empty() && model.idle())) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cycle %0d: %s did not drain in %0d cycles (%0d gathers outstanding, allocate queues %0d %0d, update queues %0d %0d, sort backlog %0d)",
                       cycle, what, limit, model.pending_gathers(), allocate_queue[0].size(), allocate_queue[1].size(),
                       update_queue[0].size(), update_queue[1].size(), sort_backlog()));
        finish();
      end
    end
  endtask

  // Give up on a step that has made no progress for a thousand cycles
  task automatic check_progress(longint since, string what);
    if (cycle > since + 1000) begin
      fail($sformatf("cycle %0d: %s made no progress since cycle %0d", cycle, what, since));
      finish();
    end
  endtask

  // Allocate count records over both lanes and wait for their handles
  task automatic fill(int count);
    longint target = model.allocate_responses + count;
    int sent = 0;
    while (sent < count) begin
      @(tick);
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (sent < count && allocate_queue[lane].size() < 2) begin
          void'(allocate(lane));
          sent++;
        end
    end
    drain("fill");
    if (model.allocate_responses != target)
      fail($sformatf("fill expected %0d handles, got %0d", count, model.allocate_responses - target + count));
  endtask

  // Release every live handle, eight lanes at a time
  task automatic release_all();
    handle_t handle;
    while (pool_total() != 0) begin
      @(tick);
      for (int lane = 0; lane < SORT_LANES; lane++)
        if (sort_queue[lane].size() < 2 && pool_take_any(0, handle))
          void'(gather(lane, handle, 1'b1));
    end
    drain("release all");
  endtask

  // Ring access to this node: returns the response data
  task automatic ring_access(bit write, int address, logic [31:0] data, output logic [31:0] value);
    packet_t packet = {1'b1, write, 1'b0, NODE_ID, address[RING_ADDR_BITS-1:0], data};
    @(ring_tick);
    ring_queue.push_back(packet);
    @(ring_tick);
    if (!(ring_seen.valid && ring_seen.resp && ring_seen.write == write && ring_seen.node == NODE_ID &&
          ring_seen.addr == address[RING_ADDR_BITS-1:0]))
      fail($sformatf("ring cycle %0d: no response to %s of address %0d (seen %p)", ring_cycle,
                     write ? "write" : "read", address, ring_seen));
    value = ring_seen.data;
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    ring_access(1'b0, address, 32'h0, value);
  endtask

  task automatic check_register(int address, string when);
    logic [31:0] value;
    longint low;
    longint high;
    ring_read(address, value);
    model.register_range(address, control, low, high);
    if (value < low || value > high)
      fail($sformatf("ring cycle %0d: %s register %0d reads %0d (%08h), expected %0d to %0d", ring_cycle, when, address,
                     value, value, low, high));
  endtask

  // Write CONTROL and wait until the core uses it
  task automatic write_control(logic [31:0] value);
    logic [31:0] seen;
    ring_access(1'b1, REG_CONTROL, value, seen);
    if (seen != (value & CONTROL_BITS))
      fail($sformatf("ring cycle %0d: CONTROL write %08h answered %08h", ring_cycle, value, seen));
    control = value & CONTROL_BITS;
    model.allowed_banks = model.allowed_banks | control[7:4];
    // The core takes the value within 8 ring cycles, and an allocate already on its way answers 2 cycles later
    ring_cycles(8);
    cycles(3);
    model.allowed_banks = control[7:4];
    model.count_enable = control[0];
  endtask

  // Settle, then read every register against the model
  task automatic check_counters(string when);
    drain(when);
    ring_cycles(16);
    model.classify_updates();
    model.check_inferred();
    for (int address = REG_CONTROL; address <= REG_STALE_UPDATES; address++)
      check_register(address, when);
  endtask

  function automatic void result(string name, string text);
    $display("RESULT %s: %s", name, text);
  endfunction

  task automatic finish();
    model.classify_updates();
    result("held_outputs", $sformatf("%0d core cycles checked, %0d failures", held_checked, held_failures));
    result("ring_pass_through", $sformatf("%0d ring cycles checked, %0d answers, %0d failures", ring_checked,
                                          ring_answers, ring_failures));
    $display("RESULT test %s: %0d allocates, %0d updates, %0d gathers (%0d stale), %0d cycles, largest latency %0d",
             test_name, allocate_transfers, update_transfers, gather_transfers, model.stale_responses, cycle,
             model.max_latency);
    if (model.errors != 0)
      $display("BENCH FAIL %s: %0d mismatches", test_name, model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Reset sequences

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(30);
    #0.21 ring_rst_n = 1'b1;
    #0.17 rst_n = 1'b1;
    monitor_on = 1'b1;
    wait_ready(0);
    ring_cycles(4);
  endtask

  // Wait for every ready after the core reset and check the bound
  task automatic wait_ready(longint released);
    int waited = 0;
    while (!(&commit_alloc_ready && &commit_update_ready && &sort_ready)) begin
      @(tick);
      waited++;
      if (waited > 40) begin
        fail($sformatf("cycle %0d: readies still low %0d cycles after reset", cycle, waited));
        finish();
      end
    end
    if (released != 0 && cycle - released > 12)
      fail($sformatf("cycle %0d: readies rose %0d cycles after rst_n, bound 12", cycle, cycle - released));
  endtask

  // Assert rst_n away from the edges, drop everything in flight, check the quiet outputs
  task automatic core_reset_assert();
    #0.23 rst_n = 1'b0;
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      allocate_queue[lane].delete();
      update_queue[lane].delete();
    end
    for (int lane = 0; lane < SORT_LANES; lane++)
      sort_queue[lane].delete();
    cycles(6);
    model.reset();
    pool_clear();
    foreach (id_busy[lane, id])
      id_busy[lane][id] = 1'b0;
    foreach (sort_presented[lane])
      sort_presented[lane] = 1'b0;
    control = CONTROL_RESET;
    reset_quiet = 1'b1;
  endtask

  task automatic core_reset_release(output longint released);
    @(tick);
    #0.31 rst_n = 1'b1;
    reset_quiet = 1'b0;
    released = cycle;
  endtask

  // Background traffic of every kind, with stale handles mixed in
  bit traffic_on = 1'b0;
  int traffic_update_percent = 40;
  int traffic_release_percent = 15;
  int traffic_stale_percent = 10;
  int traffic_gather_percent = 50;
  int traffic_allocate_percent = 50;
  int traffic_live_target = 300;

  task automatic traffic();
    handle_t handle;
    while (traffic_on) begin
      @(tick);
      if (!traffic_on)
        break;
      for (int lane = 0; lane < COMMIT_LANES; lane++) begin
        if (allocate_queue[lane].size() < 2 && pool_total() < traffic_live_target &&
            $urandom_range(99) < traffic_allocate_percent)
          void'(allocate(lane));
        if (update_queue[lane].size() < 2 && $urandom_range(99) < traffic_update_percent) begin
          if ($urandom_range(99) < traffic_stale_percent && dead.size() != 0)
            void'(update(lane, dead[$urandom_range(dead.size() - 1)], random_mask()));
          else if ($urandom_range(99) < traffic_stale_percent && pool_pick_any(0, handle))
            void'(update(lane, far_handle(handle), random_mask()));
          else if (pool_pick_any(2, handle))
            void'(update(lane, handle, random_mask()));
        end
      end
      for (int lane = 0; lane < SORT_LANES; lane++) begin
        if (sort_queue[lane].size() >= 2 || $urandom_range(99) >= traffic_gather_percent)
          continue;
        if ($urandom_range(99) < traffic_stale_percent && dead.size() != 0)
          void'(gather(lane, dead[$urandom_range(dead.size() - 1)], $urandom_range(3) == 0));
        else if ($urandom_range(99) < traffic_release_percent && pool_take_any(2, handle))
          void'(gather(lane, handle, 1'b1));
        else if (pool_pick_any(2, handle))
          void'(gather(lane, handle, 1'b0));
      end
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    @(tick);
  endtask

  bit rotate_sub_banks = 1'b1;
  int next_sub_bank[BANKS] = '{default: 0};

  // Pick the gathers of one cycle: two lanes per bank in two sub-banks, no two alike
  task automatic plan_warp(int step, int releases, int age);
    handle_t chosen[SORT_LANES];
    int chosen_pool[SORT_LANES];
    bit found[SORT_LANES];
    bit release_slot[SORT_LANES];
    for (int pair = 0; pair < SORT_LANES / 2; pair++) begin
      int bank = (pair + step) % BANKS;
      bit used[SUB_BANKS];
      for (int half = 0; half < 2; half++) begin
        int lane = 2 * pair + half;
        int preferred = rotate_sub_banks ? next_sub_bank[bank] : half;
        found[lane] = 0;
        for (int offset = 0; offset < SUB_BANKS && !found[lane]; offset++) begin
          int sub_bank = (preferred + offset) % SUB_BANKS;
          int index = bank * SUB_BANKS + sub_bank;
          if (!used[sub_bank] && pool_aged(index, age) > 1) begin
            used[sub_bank] = 1;
            found[lane] = 1;
            chosen_pool[lane] = index;
            // Under the read-first arbiter a sub-bank read in every cycle would hold its writes back
            if (half == 0)
              next_sub_bank[bank] = (sub_bank + 1) % SUB_BANKS;
          end
        end
      end
    end
    // Release from the largest pools, to keep them balanced
    for (int count = 0; count < releases; count++) begin
      int best = -1;
      for (int lane = 0; lane < SORT_LANES; lane++)
        if (found[lane] && !release_slot[lane] &&
            (best < 0 || pool[chosen_pool[lane]].size() > pool[chosen_pool[best]].size()))
          best = lane;
      if (best >= 0)
        release_slot[best] = 1;
    end
    // Releases take the oldest handles first, so that no gather of the cycle names a released one
    for (int lane = 0; lane < SORT_LANES; lane++)
      if (found[lane] && release_slot[lane])
        void'(pool_take(chosen_pool[lane], age, chosen[lane]));
    for (int lane = 0; lane < SORT_LANES; lane++)
      if (found[lane]) begin
        if (!release_slot[lane])
          void'(pool_pick(chosen_pool[lane], age, chosen[lane]));
        void'(gather(lane, chosen[lane], release_slot[lane]));
      end
    if (trace)
      $display("cycle %0d: sort_ready %b, sub-banks %0d %0d | %0d %0d | %0d %0d | %0d %0d", cycle, sort_ready,
               chosen_pool[0], chosen_pool[1], chosen_pool[2], chosen_pool[3], chosen_pool[4], chosen_pool[5],
               chosen_pool[6], chosen_pool[7]);
  endtask

  // Keep four lanes gathering one record, enough to keep its sub-bank reading in every cycle
  function automatic void stream_gathers(handle_t reader);
    for (int lane = 0; lane < 4; lane++)
      if (sort_queue[lane].size() < 2)
        void'(gather(lane, reader, 1'b0));
  endfunction

  // Live handle of a slot over the whole store
  function automatic bit live_handle(int slot, output handle_t handle);
    int index = slot / ROWS;
    foreach (pool[index][i])
      if (handle_slot(pool[index][i]) == slot) begin
        handle = pool[index][i];
        return 1;
      end
    return 0;
  endfunction

  // Release a band of rows in every sub-bank, eight per cycle into empty lane buffers. Lanes 2k and 2k+1 name
  // two slots of bank k in one cycle, so the lower lane's goes on request channel 0 and the upper lane's on
  // channel 1. The lower lane takes the first half of the band unless swap is set.
  task automatic release_band(int first_row, int rows, bit swap);
    handle_t handle;
    longint started = cycle;
    for (int pair = 0; pair < 2 * rows; pair++) begin
      int sub_bank = pair % SUB_BANKS;
      int row = first_row + pair / SUB_BANKS;
      int low_slot;
      int high_slot;
      while (!queues_empty()) begin
        @(tick);
        check_progress(started, "band release");
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        low_slot = bank * SUB_BANKS * ROWS + sub_bank * ROWS + row;
        high_slot = bank * SUB_BANKS * ROWS + ((sub_bank + 2) % SUB_BANKS) * ROWS + row + rows / 2;
        for (int half = 0; half < 2; half++) begin
          int slot = (half == 0) != swap ? low_slot : high_slot;
          if (!live_handle(slot, handle)) begin
            fail($sformatf("band release: slot %0d holds no live handle", slot));
            finish();
          end
          pool_remove(handle);
          void'(gather(2 * bank + half, handle, 1'b1, 0));
        end
      end
      @(tick);
    end
    drain("band release");
  endtask

  // Free one row of a bank in every sub-bank but target, let the offers settle, then free it in target. In
  // variant 1 the first three are freed and one of them allocated first, so that the settled offers are not
  // the lowest ones. Three allocates must then be answered in consecutive cycles.
  int offer_rounds_slow = 0;

  task automatic offers_along_row(int bank, int target, int variant, int row);
    handle_t handle;
    hos_allocation trio[3];
    longint first_response = NEVER;
    longint last_response = 0;
    int freed = 0;
    for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++)
      if (sub_bank != target && (variant == 1 || freed < 2)) begin
        void'(live_handle(bank * SUB_BANKS * ROWS + sub_bank * ROWS + row, handle));
        pool_remove(handle);
        void'(gather(sub_bank, handle, 1'b1, 0));
        freed++;
      end
    drain("releases along one row");
    cycles(20);
    if (variant == 1) begin
      void'(allocate(0));
      drain("first allocate along one row");
      cycles(20);
    end
    void'(live_handle(bank * SUB_BANKS * ROWS + target * ROWS + row, handle));
    pool_remove(handle);
    void'(gather(target, handle, 1'b1, 0));
    drain("last release along one row");
    cycles(20);
    trio[0] = allocate(0);
    trio[1] = allocate(1);
    trio[2] = allocate(0);
    drain("allocates along one row");
    foreach (trio[i]) begin
      if (trio[i].response < first_response)
        first_response = trio[i].response;
      if (trio[i].response > last_response)
        last_response = trio[i].response;
      if (handle_bank(trio[i].handle) != bank || handle_slot(trio[i].handle) % ROWS != row)
        fail($sformatf("allocate along row %0d of bank %0d got %06h", row, bank, trio[i].handle));
    end
    if (last_response - first_response != 2) begin
      offer_rounds_slow++;
      fail($sformatf("bank %0d row %0d, sub-bank %0d freed last: three allocates into three free slots answered over %0d cycles, three expected",
                     bank, row, target, last_response - first_response + 1));
    end
  endtask

  function automatic bit updates_done(hos_update list[$]);
    foreach (list[i])
      if (list[i].done == NEVER)
        return 0;
    return 1;
  endfunction

  // Tests

  // Sustained workload: two allocates and eight conflict-free gathers per cycle, two of them releases
  task automatic balanced_workload(output real gather_rate, output real commit_rate);
    int window = 2048;
    fill(640);
    for (int step = 0; step < window + 200; step++) begin
      @(tick);
      if (step == 100)
        measure = 1;
      if (step == window + 100)
        measure = 0;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (allocate_queue[lane].size() < 2)
          void'(allocate(lane));
      if (sort_backlog() <= 1)
        plan_warp(step, 2, 16);
    end
    drain("workload");
    gather_rate = real'(measured_gathers) / window;
    commit_rate = real'(measured_commits) / window;
    result("balanced_workload", $sformatf("%0.3f gathers and %0.3f commits per cycle over %0d cycles", gather_rate,
                                          commit_rate, window));
    check_counters("after the workload");
  endtask

  // Two allocates per cycle while every freed slot lies in two sub-banks of each bank. In step s, lanes 2p and
  // 2p+1 gather from bank (p + s) mod 4, in sub-banks 0 and 1 on even steps and 2 and 3 on odd ones, and lanes
  // 6 and 7 release, so banks 1 and 3 free slots only in sub-banks 0 and 1, and banks 0 and 2 only in 2 and 3.
  // A step waits until every lane has taken the one before.
  task automatic release_pairs(output real gather_rate, output real commit_rate);
    int first = 200;
    int window = 600;
    int age = 16;
    int step = 0;
    int stalled = 0;
    int missing = 0;
    fill(900);
    if (SLOTS - pool_total() != 124)
      fail($sformatf("release pairs: %0d free slots after the fill, 124 expected", SLOTS - pool_total()));
    print_pools();

    for (int at = 0; at < first + window + 20; at++) begin
      @(tick);
      if (at == first)
        measure = 1;
      if (at == first + window)
        measure = 0;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (allocate_queue[lane].size() == 0)
          void'(allocate(lane));
      if (sort_backlog() != 0) begin
        stalled++;
        continue;
      end

      for (int lane = 0; lane < SORT_LANES; lane++) begin
        handle_t handle;
        int index = ((lane / 2 + step) % BANKS) * SUB_BANKS + 2 * (step % 2) + lane % 2;
        bit release_slot = lane >= SORT_LANES - 2;
        bit found = release_slot ? pool_take(index, age, handle) : pool_pick(index, age, handle);
        if (found)
          void'(gather(lane, handle, release_slot));
        else begin
          missing++;
          if (measure)
            fail($sformatf("cycle %0d: release pairs: bank %0d sub-bank %0d has no live record for lane %0d", cycle,
                           index / SUB_BANKS, index % SUB_BANKS, lane));
        end
      end
      step++;
    end
    drain("release pairs");
    print_pools();

    gather_rate = real'(measured_gathers) / window;
    commit_rate = real'(measured_commits) / window;
    result("release_pairs", $sformatf("%0.3f gathers and %0.3f commits per cycle over %0d cycles; %0d steps in %0d cycles, %0d cycles waiting on sort_ready, %0d lanes without a record, %0d free slots at the end",
                                      gather_rate, commit_rate, window, step, first + window + 20, stalled, missing,
                                      SLOTS - pool_total()));
    check_counters("after the release pairs");
  endtask

  // Two allocates per cycle while every free slot of a bank lies in one sub-bank. On the full store, lane 0 first
  // updates sub-bank 0 of banks 0 and 2 by turns and lane 1 that of banks 1 and 3, so the two lanes never meet
  // on a bank. Every record of sub-bank 0 is then released, and after 40 idle cycles both lanes present an
  // allocate in every cycle. The rate counts the handles returned in cycles 11 to 110 of that stream.
  task automatic release_one_sub_bank(output real commit_rate);
    int first = 20;
    int window = 100;
    int sent[COMMIT_LANES] = '{default: 0};
    int completed = 0;
    real update_rate;
    hos_update updates[$];
    handle_t releases[$];
    hos_allocation placed[$];
    int returned = 0;
    int by_pool[POOLS] = '{default: 0};
    int ready_low = 0;
    longint started;
    string spread = "";
    fill(SLOTS);
    if (pool_total() != SLOTS)
      fail($sformatf("one sub-bank: store holds %0d handles after %0d allocates", pool_total(), SLOTS));

    // Whole-record updates to sub-bank 0, the lanes on alternate banks
    for (int at = 0; at < first + window + 10; at++) begin
      @(tick);
      if (at == 0)
        started = cycle;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (update_queue[lane].size() == 0) begin
          handle_t handle;
          int index = ((2 * sent[lane] + lane) % BANKS) * SUB_BANKS;
          void'(pool_pick(index, 0, handle));
          updates.push_back(update(lane, handle, '1));
          sent[lane]++;
        end
    end
    drain("updates to sub-bank 0");
    foreach (updates[i])
      if (updates[i].done >= started + first && updates[i].done < started + first + window)
        completed++;
    update_rate = real'(completed) / window;
    result("one_sub_bank_updates", $sformatf("%0.3f updates completed per cycle over %0d cycles, %0d sent on lane 0 and %0d on lane 1",
                                             update_rate, window, sent[0], sent[1]));
    if (update_rate < 1.9)
      fail($sformatf("one sub-bank: %0.3f updates per cycle into sub-bank 0 of the four banks, at least 1.9 required",
                     update_rate));

    // Release sub-bank 0 of every bank
    for (int row = 0; row < ROWS; row++)
      for (int bank = 0; bank < BANKS; bank++) begin
        handle_t handle;
        if (pool_take(bank * SUB_BANKS, 0, handle))
          releases.push_back(handle);
      end
    if (releases.size() != BANKS * ROWS)
      fail($sformatf("one sub-bank: %0d live records in sub-bank 0 of the four banks, %0d expected", releases.size(),
                     BANKS * ROWS));
    while (releases.size() != 0) begin
      @(tick);
      for (int lane = 0; lane < SORT_LANES; lane++)
        if (releases.size() != 0 && sort_queue[lane].size() < 2)
          void'(gather(lane, releases.pop_front(), 1'b1, 0));
    end
    drain("releases of sub-bank 0");
    cycles(40);
    if (SLOTS - pool_total() != BANKS * ROWS)
      fail($sformatf("one sub-bank: %0d free slots after the releases, %0d expected", SLOTS - pool_total(),
                     BANKS * ROWS));
    print_pools();

    // Allocates on both lanes from cycle 0
    for (int at = 0; at < 11 + window; at++) begin
      @(tick);
      if (at == 0)
        started = cycle;
      if (at >= 11)
        for (int lane = 0; lane < COMMIT_LANES; lane++)
          if (!commit_alloc_ready[lane])
            ready_low++;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (allocate_queue[lane].size() == 0)
          placed.push_back(allocate(lane));
    end
    drain("allocates into one sub-bank");
    print_pools();

    foreach (placed[i])
      if (placed[i].response >= started + 11 && placed[i].response < started + 11 + window) begin
        returned++;
        by_pool[handle_slot(placed[i].handle) / ROWS]++;
      end
    foreach (by_pool[index])
      if (by_pool[index] != 0)
        spread = {spread, $sformatf(" %0d.%0d:%0d", index / SUB_BANKS, index % SUB_BANKS, by_pool[index])};
    commit_rate = real'(returned) / window;
    result("release_one_sub_bank", $sformatf("%0.3f allocates per cycle over cycles 11 to %0d, handles by bank.sub-bank%s; %0d lane-cycles with commit_alloc_ready low, %0d free slots at the end",
                                             commit_rate, 10 + window, spread, ready_low, SLOTS - pool_total()));
    check_counters("after the allocates into one sub-bank");
  endtask

  // The balanced workload, then the release pairs and the release of one sub-bank, each after a core reset.
  // The commit figure is the lowest rate of the three. The last phase has no gathers, so the gather figures
  // come from the first two.
  task automatic test_workload();
    real balanced_gathers, balanced_commits;
    real paired_gathers, paired_commits;
    real one_sub_bank_commits;
    real gather_rate, commit_rate;
    longint released;
    balanced_workload(balanced_gathers, balanced_commits);

    core_reset_assert();
    cycles(10);
    core_reset_release(released);
    wait_ready(released);
    measured_gathers = 0;
    measured_commits = 0;
    release_pairs(paired_gathers, paired_commits);

    core_reset_assert();
    cycles(10);
    core_reset_release(released);
    wait_ready(released);
    measured_gathers = 0;
    measured_commits = 0;
    release_one_sub_bank(one_sub_bank_commits);

    gather_rate = balanced_gathers < paired_gathers ? balanced_gathers : paired_gathers;
    commit_rate = balanced_commits < paired_commits ? balanced_commits : paired_commits;
    if (one_sub_bank_commits < commit_rate)
      commit_rate = one_sub_bank_commits;
    $display("FIGURE gather_records_per_cycle %0.3f", gather_rate);
    $display("FIGURE commit_records_per_cycle %0.3f", commit_rate);
    $display("FIGURE gather_latency_cycles %0d", measured_latency);
    $display("FIGURE cycles %0d", 2048 + 600 + 100);
    if (gather_rate < 7.9)
      fail($sformatf("gather rate %0.3f records per cycle, at least 7.9 required", gather_rate));
    if (commit_rate < 1.9)
      fail($sformatf("commit rate %0.3f records per cycle, at least 1.9 required", commit_rate));
    if (measured_latency > 10)
      fail($sformatf("gather latency %0d cycles, at most 10 allowed", measured_latency));
  endtask

  // Conflict-free warps: eight records in every steady cycle
  task automatic warp_stream(string name, bit rotate);
    int steps = 96;
    longint first;
    longint last;
    int full_cycles;
    int short_cycles;
    rotate_sub_banks = rotate;
    valid_history.delete();
    cycles(20);
    record_valid = 1'b1;
    for (int step = 0; step < steps; step++) begin
      @(tick);
      if (step > 0 && sort_transfers_now != SORT_LANES)
        fail($sformatf("cycle %0d: %s: %0d gather requests taken, eight expected (sort_ready %b)", cycle - 1, name,
                       sort_transfers_now, sort_ready_now));
      plan_warp(step, 0, 16);
    end
    drain(name);
    record_valid = 1'b0;
    // Steady state: from two cycles after the first record to two cycles before the last
    first = 0;
    foreach (valid_history[at])
      if (valid_history[at] != '0) begin
        if (first == 0)
          first = at;
        last = at;
      end
    for (longint at = first + 2; at <= last - 2; at++)
      if (valid_history[at] == '1)
        full_cycles++;
      else begin
        short_cycles++;
        fail($sformatf("cycle %0d: %s: gather_valid %b in a steady warp stream", at, name, valid_history[at]));
      end
    result(name, $sformatf("%0d steady cycles with eight records, %0d short", full_cycles, short_cycles));
    if (full_cycles < 64)
      fail($sformatf("%s: only %0d steady cycles with eight records, 64 required", name, full_cycles));
  endtask

  task automatic test_warps();
    int allocate_cycles;
    longint started;
    fill(320);
    print_pools();
    warp_stream("warps_fixed_sub_banks", 1'b0);
    warp_stream("warps_rotating_sub_banks", 1'b1);

    // Allocates at two per cycle, with releases at the same rate
    for (int step = 0; step < 1100; step++) begin
      @(tick);
      if (step >= 50 && step < 1074 && commit_transfers_now == 2)
        allocate_cycles++;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (allocate_queue[lane].size() < 2)
          void'(allocate(lane));
      if (step >= 20 && sort_backlog() == 0)
        plan_warp(step, 2, 16);
    end
    drain("allocate stream");
    result("allocate_stream", $sformatf("%0d of 1024 cycles took two allocates", allocate_cycles));
    if (allocate_cycles < 1024 * 95 / 100)
      fail($sformatf("only %0d of 1024 cycles took two allocates", allocate_cycles));

    // Crossbar pressure: every lane gathers from a random sub-bank of the store in every cycle. Records of one
    // lane then reach the crossbar out of step from several banks, so heads wait on their group and the
    // channel buffers fill to their five credits.
    started = gather_transfers;
    for (int step = 0; step < 1500; step++) begin
      handle_t handle;
      @(tick);
      for (int lane = 0; lane < SORT_LANES; lane++)
        if (sort_queue[lane].size() < 2 && pool_pick($urandom_range(POOLS - 1), 0, handle))
          void'(gather(lane, handle, 1'b0));
    end
    drain("crossbar pressure");
    result("crossbar_pressure", $sformatf("%0d gathers from random sub-banks at full rate, each answered once",
                                          gather_transfers - started));
    check_counters("after the warps");
  endtask

  // Requests that meet on one bank or sub-bank
  task automatic test_conflicts();
    handle_t handle;
    handle_t target;
    handle_t other;
    handle_t reader;
    handle_t writer;
    int index;
    int double_transfers;
    int ready_low_cycles;
    int completed;
    int missed;
    int transferred;
    longint ready_fell;
    hos_update waiting[$];
    hos_update first_update;
    hos_update second_update;
    hos_update third_update;
    hos_request request;
    longint started;
    fill(192);

    // All eight lanes to one sub-bank
    index = 0;
    for (int candidate = 0; candidate < POOLS; candidate++)
      if (pool[candidate].size() > pool[index].size())
        index = candidate;
    require_pool(index, SORT_LANES, "eight lanes to one sub-bank");
    @(tick);
    for (int round = 0; round < 6; round++)
      for (int lane = 0; lane < SORT_LANES; lane++) begin
        void'(pool_pick(index, 0, handle));
        void'(gather(lane, handle, 1'b0));
      end
    drain("eight lanes to one sub-bank");
    result("eight_lanes_one_sub_bank", $sformatf("48 gathers to bank %0d sub-bank %0d answered", index / SUB_BANKS,
                                                 index % SUB_BANKS));

    // Both lanes update one bank every cycle
    double_transfers = 0;
    for (int step = 0; step < 160; step++) begin
      @(tick);
      if (commit_transfers_now == 2)
        double_transfers++;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (update_queue[lane].size() < 2)
          for (int offset = 0, start = $urandom_range(SUB_BANKS - 1); offset < SUB_BANKS; offset++)
            if (pool_pick(1 * SUB_BANKS + (start + offset) % SUB_BANKS, 0, handle)) begin
              void'(update(lane, handle, random_mask()));
              break;
            end
    end
    drain("both lanes to one bank");
    for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++)
      for (int i = 0; i < pool[1 * SUB_BANKS + sub_bank].size(); i++)
        void'(gather(i % SORT_LANES, pool[1 * SUB_BANKS + sub_bank][i], 1'b0));
    drain("gathers after the bank updates");
    result("both_lanes_one_bank", $sformatf("%0d cycles took updates to bank 1 on both lanes", double_transfers));
    if (double_transfers == 0)
      fail("both lanes never transferred an update to bank 1 in one cycle");

    // Partial updates to one sub-bank under a steady gather stream to it
    index = largest_pool(2);
    require_pool(index, 4, "partial updates");
    ready_low_cycles = 0;
    for (int step = 0; step < 200; step++) begin
      @(tick);
      if (commit_update_ready != '1)
        ready_low_cycles++;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (update_queue[lane].size() < 2 && pool_pick(index, 0, handle))
          void'(update(lane, handle, mask_t'($urandom_range(1, 254))));
      if (sort_queue[0].size() < 2 && pool_pick(index, 0, handle))
        void'(gather(0, handle, 1'b0));
    end
    drain("partial updates under gathers", 6000);
    for (int i = 0; i < pool[index].size(); i++)
      void'(gather(i % SORT_LANES, pool[index][i], 1'b0));
    drain("gathers after the partial updates");
    result("partial_updates_under_gathers", $sformatf("bank %0d sub-bank %0d, commit_update_ready low in %0d of 200 cycles",
                                                      index / SUB_BANKS, index % SUB_BANKS, ready_low_cycles));

    // Lane order: lane 0 updates X and lane 1 updates S in one cycle, then lane 0 updates S
    index = largest_pool(3);
    require_pool(index, 2, "lane order");
    other = pool[index][0];
    target = pool[index][1];
    @(tick);
    first_update = update(0, other, 8'hff);
    second_update = update(1, target, 8'h20);
    second_update.data[191:160] = 32'd1;
    third_update = update(0, target, 8'h20);
    third_update.data[191:160] = 32'd2;
    drain("lane order");
    if (first_update.transfer != second_update.transfer || third_update.transfer != first_update.transfer + 1)
      fail($sformatf("lane order updates taken in cycles %0d, %0d and %0d, expected c, c and c+1",
                     first_update.transfer, second_update.transfer, third_update.transfer));
    request = gather(5, target, 1'b0);
    drain("lane order gather");
    if (request.seen_stale || request.seen_data[191:160] != 32'd2)
      fail($sformatf("lane order: word 5 of %06h reads %0d, expected 2", target, request.seen_data[191:160]));
    result("lane_order", $sformatf("updates taken in cycles %0d, %0d and %0d, word 5 reads %0d", first_update.transfer,
                                   second_update.transfer, third_update.transfer, request.seen_data[191:160]));

    // Write wait: a full-rate read stream to one record holds back the writes to another record of its sub-bank.
    // In A0 only the updates with a write credit leave, and the lanes stay full until the stream stops.
    index = largest_pool(1);
    require_pool(index, 2, "write wait");
    reader = pool[index][0];
    writer = pool[index][1];
    ready_fell = NEVER;
    for (int step = 0; step < 420; step++) begin
      @(tick);
      stream_gathers(reader);
      if (step < 20)
        continue;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (update_queue[lane].size() < 2)
          waiting.push_back(update(lane, writer, mask_t'($urandom_range(1, 255))));
      if (ready_fell == NEVER && commit_update_ready == '0)
        ready_fell = cycle;
      else if (ready_fell != NEVER && commit_update_ready != '0 && revision == "A0")
        fail($sformatf("cycle %0d: write wait: commit_update_ready %b rose while the reads went on", cycle,
                       commit_update_ready));
    end
    completed = 0;
    transferred = 0;
    foreach (waiting[i]) begin
      if (waiting[i].done != NEVER)
        completed++;
      if (waiting[i].transfer != NEVER)
        transferred++;
    end
    result("a0_write_wait", $sformatf("revision %s, %0d of %0d updates completed during 400 cycles of reads, ready fell in cycle %0d",
                                      revision, completed, transferred, ready_fell));
    if (revision == "A0") begin
      if (ready_fell == NEVER)
        fail("write wait: commit_update_ready never fell under the read stream");
      if (completed != QUEUE_DEPTH)
        fail($sformatf("write wait: %0d updates completed during the read stream, %0d write credits", completed,
                       QUEUE_DEPTH));
    end else if (completed < 40)
      fail($sformatf("write wait: only %0d updates completed during the read stream in %s", completed, revision));
    drain("write wait");
    request = gather(6, writer, 1'b0, 0);
    drain("gather after the write wait");
    if (request.seen_data != model.objects[writer].versions[$])
      fail($sformatf("write wait: gather of %06h misses some of the %0d updates", writer, waiting.size()));

    // Read behind a held write. Lanes 1 to 3 read one record of a sub-bank six times per read-queue entry,
    // which holds its writes back in A0, while commit lane 0 updates four other records of it. Lane 0 gathers
    // one of the four once its update has completed, and must get the update. A round queues exactly four
    // writes, and reads one more than a multiple of the read-queue depth, so over four rounds per read-queue
    // entry the gathered record takes every pair of write-queue and read-queue entry.
    transferred = 0;
    missed = 0;
    for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++) begin
      index = sub_bank;
      require_pool(index, QUEUE_DEPTH + 1, "read behind a held write");
      reader = pool[index][0];
      for (int round = 0; round < QUEUE_DEPTH * READ_QUEUE_DEPTH; round++) begin
        hos_update queued[QUEUE_DEPTH];
        automatic int position = round / READ_QUEUE_DEPTH;
        started = cycle;
        @(tick);
        for (int count = 0; count < 6 * READ_QUEUE_DEPTH; count++)
          void'(gather(1 + count % 3, reader, 1'b0));
        cycles(8);
        for (int entry = 0; entry < QUEUE_DEPTH; entry++)
          queued[entry] = update(0, pool[index][1 + entry], mask_t'($urandom_range(1, 254)));
        request = null;
        while (request == null || request.response == NEVER) begin
          @(tick);
          check_progress(started, "read behind a held write");
          if (request == null && queued[position].done != NEVER)
            request = gather(0, queued[position].handle, 1'b0, 0);
        end
        drain("read behind a held write");
        transferred++;
        for (int w = 0; w < WORDS; w++)
          if (queued[position].mask[w] && request.seen_data[w*32 +: 32] != queued[position].data[w*32 +: 32]) begin
            fail($sformatf("read behind a held write: gather of %06h sent in cycle %0d, after the completion in cycle %0d, misses word %0d",
                           queued[position].handle, request.transfer, queued[position].done, w));
            missed++;
            break;
          end
      end
    end
    result("read_behind_held_write", $sformatf("%0d gathers sent after their update's completion, %0d missed it",
                                               transferred, missed));

    // Release sent one cycle after an update, before its completion: either order is allowed
    for (int round = 0; round < 8; round++) begin
      if (!pool_take_any(0, handle))
        break;
      @(tick);
      void'(update(round % 2, handle, random_mask()));
      @(tick);
      void'(gather(round, handle, 1'b1));
    end
    drain("release after update");
    result("release_after_update", "8 releases sent one cycle after an update of the same handle");
    check_counters("after the conflicts");
  endtask

  function automatic void same_cycle(hos_request first, hos_request second, string what);
    if (first.transfer != second.transfer)
      fail($sformatf("%s: requests taken in cycles %0d and %0d, not in one cycle", what, first.transfer,
                     second.transfer));
  endfunction

  // Stale handles: freed slots, double releases, lane order of checks, credits of dropped updates
  task automatic test_stale();
    handle_t handle;
    handle_t stale_handles[$];
    hos_request first;
    hos_request second;
    hos_update dropped;
    hos_update valid_update;
    hos_request request;
    handle_t other;
    int index;
    int indexes[2];
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    longint started;
    fill(256);

    // Freed slot: gathers and updates after the release response are stale
    for (int round = 0; round < 8; round++) begin
      void'(pool_take_any(0, handle));
      first = gather(round, handle, 1'b1, 0);
      drain("release");
      if (first.response - first.transfer != 9)
        fail($sformatf("cycle %0d: lone gather took %0d cycles, nine without contention", first.response,
                       first.response - first.transfer));
      if (round == 0)
        result("lone_gather_latency", $sformatf("%0d cycles", first.response - first.transfer));
      second = gather((round + 3) % SORT_LANES, handle, 1'b0, 1);
      dropped = update(round % 2, handle, '1);
      void'(gather((round + 5) % SORT_LANES, handle, 1'b1, 1));
      drain("stale after release");
      stale_handles.push_back(handle);
    end
    result("freed_slot_stale", "8 freed slots: later gathers, updates and releases of the handle are stale");

    // Requests of two lanes for one bank in one cycle into empty buffers are checked lower lane first
    for (int round = 0; round < 4; round++) begin
      void'(pool_take_any(0, handle));
      @(tick);
      first = gather(1 + round, handle, 1'b1, 0);
      second = gather(2 + round, handle, 1'b1, 1);
      drain("double release");
      same_cycle(first, second, "double release");
      stale_handles.push_back(handle);

      void'(pool_pick_any(0, handle));
      @(tick);
      void'(gather(round, handle, 1'b0, 0));
      void'(gather(round + 4, handle, 1'b0, 0));
      drain("two gathers");

      void'(pool_take_any(0, handle));
      @(tick);
      first = gather(round, handle, 1'b1, 0);
      second = gather(round + 3, handle, 1'b0, 1);
      drain("release then gather");
      same_cycle(first, second, "release then gather");
      stale_handles.push_back(handle);

      void'(pool_take_any(0, handle));
      @(tick);
      first = gather(round, handle, 1'b0, 0);
      second = gather(round + 4, handle, 1'b1, 0);
      drain("gather then release");
      same_cycle(first, second, "gather then release");
      stale_handles.push_back(handle);
    end
    result("same_cycle_checks", "4 rounds of double release, two gathers, release then gather, gather then release");

    // Release and gather of one handle a cycle apart: order free
    for (int round = 0; round < 4; round++) begin
      void'(pool_take_any(0, handle));
      @(tick);
      void'(gather(6, handle, 1'b1));
      @(tick);
      void'(gather(2, handle, 1'b0));
      void'(gather(7, handle, 1'b1));
    end
    drain("release races");
    result("release_races", "4 releases followed a cycle later by a gather and a second release");

    // Updates overtaken by a release sent in the cycle of their completion, under reads of the same sub-bank
    index = largest_pool(0);
    require_pool(index, 10, "overtaken updates");
    for (int round = 0; round < 8; round++) begin
      hos_update overtaken;
      hos_request freeing;
      if (!pool_take(index, 0, handle)) begin
        fail("no handle left for the overtaken update");
        break;
      end
      for (int step = 0; step < 4; step++) begin
        @(tick);
        for (int lane = 4; lane < SORT_LANES; lane++)
          if (pool_pick(index, 0, other))
            void'(gather(lane, other, 1'b0));
      end
      overtaken = update(round % 2, handle, mask_t'($urandom_range(1, 254)));
      started = cycle;
      while (overtaken.done == NEVER) begin
        @(tick);
        check_progress(started, "overtaken update");
        for (int lane = 4; lane < SORT_LANES; lane++)
          if (sort_queue[lane].size() < 2 && pool_pick(index, 0, other))
            void'(gather(lane, other, 1'b0));
      end
      freeing = gather(round % 4, handle, 1'b1, 0);
      drain("overtaken update");
      if (freeing.transfer != overtaken.done)
        fail($sformatf("cycle %0d: release sent %0d cycles after the completion, not in its cycle", freeing.transfer,
                       freeing.transfer - overtaken.done));
    end
    result("overtaken_updates", "8 releases sent in the cycle of an update's completion returned the update");


    // A released handle: one more stale update than the sub-bank has write credits, then a valid update
    index = largest_pool(2);
    require_pool(index, 2, "stale update credits");
    void'(pool_take(index, 0, handle));
    other = pool[index][0];
    drain("before the stale update credits");
    ring_cycles(16);
    ring_read(REG_STALE_UPDATES, stale_before);
    void'(gather(0, handle, 1'b1, 0));
    drain("release before the stale updates");
    for (int count = 0; count <= QUEUE_DEPTH; count++)
      void'(update(0, handle, mask_t'($urandom_range(1, 255))));
    valid_update = update(0, other, 8'h81);
    drain("stale updates of a released handle");
    ring_cycles(16);
    ring_read(REG_STALE_UPDATES, stale_after);
    request = gather(1, other, 1'b0, 0);
    drain("gather after the stale updates");
    result("stale_update_credits", $sformatf("STALE_UPDATES rose by %0d after %0d stale updates to bank %0d sub-bank %0d",
                                             stale_after - stale_before, QUEUE_DEPTH + 1, index / SUB_BANKS,
                                             index % SUB_BANKS));
    if (stale_after - stale_before != QUEUE_DEPTH + 1)
      fail($sformatf("STALE_UPDATES rose by %0d, %0d updates of a released handle", stale_after - stale_before,
                     QUEUE_DEPTH + 1));
    if (request.seen_data[31:0] != valid_update.data[31:0] || request.seen_data[255:224] != valid_update.data[255:224])
      fail($sformatf("gather of %06h misses the valid update sent after the stale ones", other));

    // Dropped updates must return their write credits
    indexes[0] = 0;
    indexes[1] = 0;
    for (int index = 0; index < POOLS; index++)
      if (pool[index].size() > pool[indexes[0]].size())
        indexes[0] = index;
    for (int index = 0; index < POOLS; index++)
      if (index != indexes[0] && pool[index].size() > pool[indexes[1]].size())
        indexes[1] = index;
    require_pool(indexes[0], 2, "stale updates");
    require_pool(indexes[1], 2, "stale updates");
    started = cycle;
    for (int count = 0; count < QUEUE_DEPTH * 16 + 40; ) begin
      @(tick);
      check_progress(started + count * 4, "stale updates");
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (update_queue[lane].size() < 2) begin
          void'(pool_pick(indexes[count % 2], 0, handle));
          void'(update(lane, far_handle(handle), random_mask()));
          count++;
        end
    end
    drain("stale updates");
    for (int count = 0; count < 32; count++) begin
      void'(pool_pick(indexes[count % 2], 0, handle));
      void'(update(count % 2, handle, random_mask()));
    end
    drain("updates after the stale ones");
    for (int i = 0; i < pool[indexes[0]].size(); i++)
      void'(gather(i % SORT_LANES, pool[indexes[0]][i], 1'b0));
    for (int i = 0; i < pool[indexes[1]].size(); i++)
      void'(gather(i % SORT_LANES, pool[indexes[1]][i], 1'b0));
    drain("gathers after the stale updates");
    result("many_stale_updates", $sformatf("%0d stale updates to two sub-banks, then 32 valid ones", QUEUE_DEPTH * 16 + 40));

    // Old handles of freed slots stay stale while the slots are reused
    release_all();
    fill(512);
    foreach (stale_handles[i])
      void'(gather(i % SORT_LANES, stale_handles[i], i % 3 == 0));
    drain("old handles");
    result("old_handles", $sformatf("%0d handles of freed slots stale after 512 allocates", stale_handles.size()));
    check_counters("after the stale handles");
  endtask

  // Generation reuse of one slot: bank 0 alone is enabled and full but for one slot
  task automatic test_wrap();
    int reuses = GEN_COUNT;
    handle_t history[$];
    handle_t handle;
    hos_request old;
    hos_allocation waiting;
    int stale_checks;
    void'($value$plusargs("reuses=%d", reuses));
    write_control(32'h0000_0011);
    fill(ROWS * SUB_BANKS);
    print_pools();
    void'(pool_take_any(0, handle));
    history.push_back(handle);
    waiting = allocate(0);
    void'(gather(0, handle, 1'b1, 0));
    for (int reuse = 1; reuse <= reuses; reuse++) begin
      longint waited = 0;
      while (waiting.response == NEVER) begin
        @(tick);
        waited++;
        if (waited > 200) begin
          fail($sformatf("reuse %0d: no allocate response", reuse));
          finish();
        end
      end
      handle = waiting.handle;
      pool_remove(handle);
      if (handle_slot(handle) != handle_slot(history[0]))
        fail($sformatf("reuse %0d: allocate took slot %0d, only slot %0d is free", reuse, handle_slot(handle),
                       handle_slot(history[0])));
      if (reuse < reuses)
        waiting = allocate(reuse % 2);
      void'(gather(reuse % SORT_LANES, handle, reuse < reuses, 0));
      // An old handle from up to 100 reuses back must be stale
      if (history.size() > 0) begin
        int back = $urandom_range(history.size() < 100 ? history.size() - 1 : 99);
        old = gather((reuse + 3) % SORT_LANES, history[history.size() - 1 - back], 1'b0, 1);
        stale_checks++;
      end
      if (history.size() >= 128 && reuse % 64 == 0)
        void'(gather((reuse + 5) % SORT_LANES, history[history.size() - 128], 1'b0, 1));
      history.push_back(handle);
    end
    drain("generation wrap");
    $display("RESULT wrap: one slot reused %0d times, last generation %0d, %0d stale checks", reuses,
             handle_generation(handle), stale_checks);
    if (reuses >= GEN_COUNT) begin
      // The first handle names the slot again once its generation comes round
      if (handle != history[0])
        fail($sformatf("after %0d reuses the handle is %06h, the first was %06h", reuses, handle, history[0]));
      old = gather(1, history[0], 1'b0, 0);
      drain("wrapped handle");
    end
    check_counters("after the wrap");
  endtask

  // A full store holds allocates back while updates go on
  task automatic test_full();
    handle_t handle;
    handle_t reader;
    handle_t writer;
    int index;
    longint ready_fell;
    longint allocate_fell;
    hos_update waiting[$];
    hos_allocation placed[$];
    hos_request request;
    longint responses;
    longint updates_before;
    longint started;
    int held_cycles;
    fill(SLOTS);
    if (pool_total() != SLOTS)
      fail($sformatf("store holds %0d handles after %0d allocates", pool_total(), SLOTS));

    // Reuse of every slot in three passes. Each slot is released at least once on each request channel, and
    // the two halves of every sub-bank end one generation apart. Each refill must take exactly the
    // freed slots at their old generation plus one, and every record must then gather as written.
    release_band(0, ROWS, 1'b0);
    fill(SLOTS);
    release_band(ROWS / 2, ROWS / 2, 1'b0);
    fill(SLOTS / 2);
    release_band(0, ROWS, 1'b1);
    fill(SLOTS);
    if (pool_total() != SLOTS)
      fail($sformatf("store holds %0d handles after the refills", pool_total()));
    for (int index = 0; index < POOLS; index++)
      foreach (pool[index][i])
        void'(gather((index + i) % SORT_LANES, pool[index][i], 1'b0, 0));
    drain("gathers of every slot");
    result("every_slot_reuse", $sformatf("2,560 releases over both channels and refills, then %0d live records gathered",
                                         pool_total()));

    // Offers along one row, on a full store. The bank refills an invalid offer while any sub-bank that no valid
    // offer holds has a free slot, so once three slots of one row are free in three sub-banks, all three are
    // offered and three allocates leave in consecutive cycles. Every bank and every sub-bank as the last one
    // freed, with the other offers settled either in offers 0 and 1 or in offers 1 and 2.
    for (int bank = 0; bank < BANKS; bank++)
      for (int target = 0; target < SUB_BANKS; target++)
        for (int variant = 0; variant < 2; variant++)
          offers_along_row(bank, target, variant, 5 + 7 * (2 * target + variant));
    result("offers_one_row", $sformatf("%0d rounds of three allocates into one row, %0d answered over more than three cycles",
                                       BANKS * SUB_BANKS * 2, offer_rounds_slow));
    responses = model.allocate_responses;

    // Three more allocates per lane: two fill the lane buffer, the third waits at the port
    for (int count = 0; count < 3; count++) begin
      void'(allocate(0));
      void'(allocate(1));
    end
    cycles(12);
    updates_before = model.update_completions;
    for (int step = 0; step < 120; step++) begin
      @(tick);
      if (commit_alloc_ready != '0)
        fail($sformatf("cycle %0d: commit_alloc_ready %b on a full store with full allocate buffers", cycle,
                       commit_alloc_ready));
      else
        held_cycles++;
      for (int lane = 0; lane < COMMIT_LANES; lane++)
        if (update_queue[lane].size() < 2 && pool_pick_any(0, handle))
          void'(update(lane, handle, random_mask()));
    end
    started = cycle;
    while (update_queue[0].size() != 0 || update_queue[1].size() != 0) begin
      @(tick);
      check_progress(started, "updates on a full store");
    end
    cycles(20);
    if (model.allocate_responses != responses)
      fail("an allocate was answered on a full store");
    if (model.update_completions - updates_before < 120)
      fail($sformatf("only %0d updates completed in 120 cycles while allocates waited",
                     model.update_completions - updates_before));
    result("updates_while_full", $sformatf("%0d updates completed while allocates waited", model.update_completions - updates_before));

    // One free slot: exactly one allocate gets it
    void'(pool_take_any(0, handle));
    void'(gather(3, handle, 1'b1, 0));
    cycles(40);
    if (model.allocate_responses != responses + 1)
      fail($sformatf("one freed slot gave %0d allocate responses", model.allocate_responses - responses));
    result("one_free_slot", $sformatf("%0d allocate answered of 6 waiting", model.allocate_responses - responses));
    // Free five more for the rest
    for (int count = 0; count < 5; count++) begin
      void'(pool_take_any(0, handle));
      void'(gather(count, handle, 1'b1, 0));
    end
    drain("allocates after releases");

    // Busy sub-bank: the only free slots are in one sub-bank, whose writes a read stream holds back. The updates
    // spend its write credits, so the allocates must wait in their buffers until the stream stops.
    index = largest_pool(2);
    require_pool(index, 8, "busy sub-bank");
    for (int count = 0; count < 6; count++) begin
      void'(pool_take(index, 0, handle));
      void'(gather(count, handle, 1'b1, 0));
    end
    drain("releases in the busy sub-bank");
    reader = pool[index][0];
    writer = pool[index][1];
    responses = model.allocate_responses;
    ready_fell = NEVER;
    allocate_fell = NEVER;
    for (int step = 0; step < 400; step++) begin
      @(tick);
      stream_gathers(reader);
      if (step < 20)
        continue;
      if (ready_fell == NEVER) begin
        for (int lane = 0; lane < COMMIT_LANES; lane++)
          if (update_queue[lane].size() < 2)
            waiting.push_back(update(lane, writer, mask_t'($urandom_range(1, 255))));
        if (commit_update_ready == '0) begin
          ready_fell = cycle;
          for (int count = 0; count < 3; count++)
            for (int lane = 0; lane < COMMIT_LANES; lane++)
              placed.push_back(allocate(lane));
        end
        continue;
      end
      if (allocate_fell == NEVER && commit_alloc_ready == '0)
        allocate_fell = cycle;
      if (revision != "A0")
        continue;
      if (allocate_fell != NEVER && commit_alloc_ready != '0)
        fail($sformatf("cycle %0d: busy sub-bank: commit_alloc_ready %b rose while the reads went on", cycle,
                       commit_alloc_ready));
      if (model.allocate_responses != responses)
        fail($sformatf("cycle %0d: busy sub-bank: an allocate was answered with no write credit left", cycle));
    end
    drain("busy sub-bank");
    result("busy_sub_bank_allocate", $sformatf("revision %s, update ready fell in cycle %0d, allocate ready in cycle %0d, %0d allocates and %0d updates answered after the reads",
                                               revision, ready_fell, allocate_fell, model.allocate_responses - responses,
                                               waiting.size()));
    if (ready_fell == NEVER || allocate_fell == NEVER)
      fail("busy sub-bank: commit_update_ready or commit_alloc_ready never fell");
    foreach (placed[i])
      if (placed[i].handle[HANDLE_BITS-1 -: 4] != 4'(index))
        fail($sformatf("busy sub-bank: allocate got %06h outside bank %0d sub-bank %0d", placed[i].handle,
                       index / SUB_BANKS, index % SUB_BANKS));
    request = gather(7, writer, 1'b0, 0);
    drain("gather after the busy sub-bank");
    if (request.seen_data != model.objects[writer].versions[$])
      fail($sformatf("busy sub-bank: gather of %06h misses some of the %0d updates", writer, waiting.size()));

    release_all();
    for (int count = 0; count < 64; count++)
      void'(gather(count % SORT_LANES, dead[$urandom_range(dead.size() - 1)], 1'b0, 1));
    drain("gathers of released handles");
    check_counters("after the full store");
  endtask

  // Core reset alone in mid-traffic, with CONTROL written once, twice and during the reset
  task automatic core_reset_case(string name, int writes, bit write_during_reset, int update_lane);
    longint released;
    hos_allocation first_allocate;
    hos_update first_update;
    hos_request first_gathers[SORT_LANES];
    handle_t earlier[$];
    logic [31:0] value;
    logic [3:0] banks;

    for (int count = 0; count < writes; count++) begin
      banks = 4'b0001 << ((count + 1) % BANKS);
      write_control({24'h0, banks, 4'h1});
    end
    fill(24);
    traffic_start();
    cycles(150);
    for (int index = 0; index < POOLS; index++)
      for (int i = 0; i < pool[index].size(); i++)
        earlier.push_back(pool[index][i]);
    traffic_stop();
    core_reset_assert();

    // Mid-reset: CONTROL is back at its reset value and the counters read 0
    ring_cycles(4);
    if (write_during_reset) begin
      ring_access(1'b1, REG_CONTROL, 32'h0000_0081, value);
      if (value != CONTROL_RESET)
        fail($sformatf("CONTROL write during the core reset answered %08h, expected the refused %08h", value,
                       CONTROL_RESET));
    end
    check_register(REG_CONTROL, "during the core reset");
    check_register(REG_ALLOCATES, "during the core reset");
    check_register(REG_GATHERS, "during the core reset");

    // First transfers: present them before the readies rise. The update's generation is one that no allocate
    // reaches soon after the reset, so that it is stale whichever slot the first allocate takes.
    @(tick);
    first_allocate = allocate(1 - update_lane);
    first_update = update(update_lane, far_handle(earlier.size() != 0 ? earlier[0] : handle_t'(0)), '1);
    for (int lane = 0; lane < SORT_LANES; lane++)
      first_gathers[lane] = gather(lane, earlier.size() > lane ? earlier[lane] : handle_t'(lane), lane == 2);
    cycles(30);
    core_reset_release(released);
    banks_seen = '0;
    wait_ready(released);
    drain("first transfers after the core reset");
    if (first_allocate.transfer > released + 12 || first_update.transfer > released + 12)
      fail($sformatf("first commits taken in cycles %0d and %0d, reset released in %0d", first_allocate.transfer,
                     first_update.transfer, released));
    for (int lane = 0; lane < SORT_LANES; lane++)
      if (first_gathers[lane].transfer > released + 12)
        fail($sformatf("first gather of lane %0d taken in cycle %0d, reset released in %0d", lane,
                       first_gathers[lane].transfer, released));
    if (handle_generation(first_allocate.handle) != 0)
      fail($sformatf("first allocate after the reset got generation %0d", handle_generation(first_allocate.handle)));
    void'(gather(4, first_allocate.handle, 1'b0, 0));
    drain("gather of the first allocate");

    // The core runs on the reset CONTROL value: allocates spread over every bank, and counters count
    check_register(REG_CONTROL, "after the core reset");
    fill(16);
    if (banks_seen != '1)
      fail($sformatf("allocates after the core reset reached banks %b, all four enabled", banks_seen));
    check_counters("after the core reset");

    // A write after the reset reaches the core
    write_control(32'h0000_0041);
    banks_seen = '0;
    fill(8);
    if (banks_seen != 4'b0100)
      fail($sformatf("allocates after CONTROL 41 reached banks %b", banks_seen));
    write_control(CONTROL_RESET);
    release_all();
    result(name, $sformatf("first allocate taken %0d cycles after rst_n rose", first_allocate.transfer - released));
  endtask

  // Core reset while every sort lane's buffer is full: the buffered requests are lost without a response
  task automatic core_reset_full_buffers();
    handle_t handle;
    longint released;
    longint started;
    longint quiet_from;
    int ghosts = 0;
    fill(24);
    handle = pool[largest_pool(0)][0];
    started = cycle;
    while (sort_ready != '0) begin
      @(tick);
      check_progress(started, "filling every sort lane's buffer");
      for (int lane = 0; lane < SORT_LANES; lane++)
        if (sort_queue[lane].size() < 2)
          void'(gather(lane, handle, 1'b0));
    end
    core_reset_assert();
    quiet_from = cycle;
    cycles(20);
    core_reset_release(released);
    wait_ready(released);
    for (int step = 0; step < 40; step++) begin
      @(tick);
      if (gather_valid != '0)
        ghosts++;
    end
    if (ghosts != 0)
      fail($sformatf("gather_valid in %0d cycles after a core reset that found every sort lane's buffer full", ghosts));
    void'(gather(0, handle, 1'b0, 1));
    drain("gather of an old handle after the reset");
    result("core_reset_full_sort_buffers", $sformatf("all eight buffers full at the reset, none answered in the %0d cycles after it",
                                                     cycle - quiet_from));
  endtask

  task automatic test_core_reset();
    core_reset_case("core_reset_one_write", 1, 0, 1);
    core_reset_case("core_reset_two_writes", 2, 0, 0);
    core_reset_case("core_reset_write_during", 0, 1, 1);
    core_reset_full_buffers();
    check_counters("after the core resets");
  endtask

  // Ring reset alone in mid-traffic: CONTROL kept, packets dropped during it, none lost after
  task automatic test_ring_reset();
    packet_t sent[$];
    longint sent_cycle[$];
    packet_t seen[$];
    longint seen_cycle[$];
    longint asserted;
    longint released;
    int first_handled;
    int next;
    write_control(32'h0000_0061);
    fill(64);
    traffic_start();
    cycles(50);

    fork
      begin
        for (int step = 0; step < 40; step++) begin
          packet_t packet;
          @(ring_tick);
          if (step % 2 == 0)
            packet = {1'b1, 1'b0, 1'b0, NODE_ID + 8'd1, 4'(step), 32'(step)};
          else
            packet = {1'b1, 1'b0, 1'b0, NODE_ID, 4'(REG_CONTROL), 32'(step)};
          ring_queue.push_back(packet);
          sent.push_back(packet);
          sent_cycle.push_back(ring_cycle);
          if (ring_seen.valid) begin
            seen.push_back(ring_seen);
            seen_cycle.push_back(ring_cycle);
          end
        end
        repeat (3) begin
          @(ring_tick);
          if (ring_seen.valid) begin
            seen.push_back(ring_seen);
            seen_cycle.push_back(ring_cycle);
          end
        end
      end
      begin
        ring_cycles(12);
        #0.7 ring_rst_n = 1'b0;
        asserted = ring_cycle;
        ring_cycles(6);
        #1.9 ring_rst_n = 1'b1;
        released = ring_cycle;
      end
    join
    traffic_stop();

    // Every packet gives its output one ring cycle later, except those around the reset
    first_handled = -1;
    next = 0;
    foreach (sent[i]) begin
      packet_t expected = sent[i];
      bit out_found = 0;
      if (expected.node == NODE_ID && !expected.resp) begin
        expected.resp = 1'b1;
        expected.data = control;
      end
      foreach (seen[j])
        if (seen_cycle[j] == sent_cycle[i] + 1) begin
          out_found = 1;
          if (seen[j] != expected)
            fail($sformatf("ring cycle %0d: packet %p came out as %p", seen_cycle[j], expected, seen[j]));
        end
      if (sent_cycle[i] < asserted) begin
        if (!out_found)
          fail($sformatf("ring cycle %0d: packet sent before the ring reset was lost", sent_cycle[i]));
      end else if (sent_cycle[i] >= released) begin
        if (out_found && first_handled < 0)
          first_handled = int'(sent_cycle[i] - released);
        if (!out_found && first_handled >= 0)
          fail($sformatf("ring cycle %0d: packet lost after the ring reset had ended", sent_cycle[i]));
      end else if (out_found && sent_cycle[i] > asserted + 2)
        fail($sformatf("ring cycle %0d: packet handled during the ring reset", sent_cycle[i]));
    end
    foreach (seen[j])
      if (seen_cycle[j] > asserted + 3 && seen_cycle[j] <= released)
        fail($sformatf("ring cycle %0d: ring output valid during the ring reset", seen_cycle[j]));
    result("ring_reset", $sformatf("first packet handled %0d ring cycles after ring_rst_n rose", first_handled));
    if (first_handled < 0 || first_handled > 3)
      fail($sformatf("first packet after the ring reset handled %0d ring cycles after it ended", first_handled));

    // CONTROL kept in both domains: read back, and allocates still go to banks 1 and 2 only
    check_register(REG_CONTROL, "after the ring reset");
    banks_seen = '0;
    fill(16);
    if (banks_seen != 4'b0110)
      fail($sformatf("allocates after the ring reset reached banks %b, CONTROL enables 0110", banks_seen));
    check_counters("after the ring reset");
  endtask

  // Ring registers: CONTROL fields, every counter, unused addresses, packets for other nodes
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] previous;
    handle_t handle;
    longint responses;
    packet_t packet;
    logic [3:0] steering[7] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b1111};

    for (int address = 0; address < 16; address++)
      check_register(address, "after reset");
    ring_access(1'b1, REG_CONTROL, 32'hffff_ffff, value);
    if (value != CONTROL_BITS)
      fail($sformatf("CONTROL write of all ones answered %08h", value));
    control = value;
    for (int address = 1; address < 16; address++) begin
      ring_access(1'b1, address, 32'hdead_beef, value);
      if (value != 0)
        fail($sformatf("write to read-only register %0d answered %08h", address, value));
    end

    // Packets for other nodes, responses and idle cycles pass unchanged
    for (int kind = 0; kind < 4; kind++) begin
      packet = {1'b1, kind[0], kind[1], kind == 3 ? NODE_ID : NODE_ID ^ 8'h81, 4'(kind * 3), $urandom()};
      @(ring_tick);
      ring_queue.push_back(packet);
      @(ring_tick);
      if (ring_seen != packet)
        fail($sformatf("ring cycle %0d: passing packet %p came out as %p", ring_cycle, packet, ring_seen));
      @(ring_tick);
      if (ring_seen.valid)
        fail($sformatf("ring cycle %0d: ring output valid after an idle cycle", ring_cycle));
    end

    // Bank enables steer allocates
    foreach (steering[i]) begin
      write_control({24'h0, steering[i], 4'h1});
      banks_seen = '0;
      fill(16);
      if (banks_seen != steering[i])
        fail($sformatf("CONTROL banks %b: allocates reached banks %b", steering[i], banks_seen));
    end

    // No bank enabled: allocates wait in their buffers
    write_control(32'h0000_0001);
    responses = model.allocate_responses;
    void'(allocate(0));
    void'(allocate(1));
    cycles(80);
    if (model.allocate_responses != responses)
      fail("allocate answered with no bank enabled");
    write_control(CONTROL_RESET);
    drain("allocates after the banks were enabled");
    check_counters("after steering");

    // Count enable off: traffic leaves every counter alone
    write_control(32'h0000_00f0);
    traffic_start();
    cycles(200);
    traffic_stop();
    check_counters("with counting off");
    write_control(CONTROL_RESET);
    traffic_start();
    cycles(200);

    // Reads during traffic move forward and never pass the model
    previous = 0;
    for (int count = 0; count < 6; count++) begin
      ring_read(REG_GATHERS, value);
      if (value < previous || value > model.gathers)
        fail($sformatf("GATHERS read %0d during traffic, previous %0d, model %0d", value, previous, model.gathers));
      previous = value;
    end
    traffic_stop();
    check_counters("with counting on");

    // Writes to a counter leave it alone
    ring_read(REG_UPDATES, previous);
    ring_access(1'b1, REG_UPDATES, 32'h0, value);
    if (value != previous)
      fail($sformatf("write to UPDATES answered %0d, value %0d", value, previous));
    release_all();
    check_counters("after release");
  endtask

  // Random traffic of every kind with stale handles, checked throughout
  task automatic test_random();
    int rounds = 4;
    fill(200);
    for (int round = 0; round < rounds; round++) begin
      traffic_update_percent = $urandom_range(10, 90);
      traffic_gather_percent = $urandom_range(20, 100);
      traffic_release_percent = $urandom_range(5, 40);
      traffic_stale_percent = $urandom_range(0, 25);
      traffic_allocate_percent = $urandom_range(20, 100);
      traffic_live_target = $urandom_range(40, 900);
      traffic_start();
      cycles(600);
      traffic_stop();
      check_counters($sformatf("after random round %0d", round));
    end
    release_all();
    check_counters("after the random test");
  endtask

  // Run one test per run
  initial begin : main
    automatic int seed = 1;
    automatic real limit_us = 60.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%s", revision));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (test_name == "wrap")
      limit_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    trace = $test$plusargs("trace");
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        finish();
      end
    join_none
    start_up();
    case (test_name)
      "workload": test_workload();
      "warps": test_warps();
      "conflicts": test_conflicts();
      "stale": test_stale();
      "wrap": test_wrap();
      "full": test_full();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule

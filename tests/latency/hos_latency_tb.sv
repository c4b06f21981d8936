// Gather latency at the pins of hos_top, one request at a time on an otherwise idle store
`timescale 1ns / 1ps

module hos_latency_tb;

  import hos_pkg::*;

  parameter int LIMIT = 10;

  localparam int REQUESTS = 8;
  localparam int RESET_CYCLES = 32;
  localparam int TIMEOUT = 40;
  localparam int IDLE_CYCLES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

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

  logic [SORT_LANES-1:0] sort_valid = '0;
  logic [SORT_LANES*HANDLE_BITS-1:0] sort_handle = '0;
  logic [SORT_LANES*LANE_BITS-1:0] sort_lane = '0;
  logic [SORT_LANES*TAG_BITS-1:0] sort_tag = '0;
  logic [SORT_LANES-1:0] sort_release = '0;
  logic [SORT_LANES-1:0] sort_ready;

  logic [GROUPS-1:0] gather_valid;
  logic [GROUPS-1:0] gather_stale;
  logic [GROUPS*LANE_BITS-1:0] gather_lane;
  logic [GROUPS*TAG_BITS-1:0] gather_tag;
  logic [GROUPS*RECORD_BITS-1:0] gather_data;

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
  logic [RING_NODE_BITS-1:0] ring_node_id = 8'h21;

  hos_top dut (.*);

  always #0.4545 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  int cycle = 0;
  int limit = LIMIT;
  int failures = 0;
  int worst = 0;
  bit watching = 1'b0;
  logic [GROUPS-1:0] awaited = '0;
  bit [BANKS-1:0] banks_seen = '0;

  function automatic void fail(string message);
    failures++;
    $error("latency: %s", message);
  endfunction

  // Outputs are sampled at the falling edge, where they hold the value of the cycle, and the inputs change
  // 1 ps after it, half a period before the edge that takes them
  task automatic step();
    @(negedge clk);
    cycle++;
    if (watching && ($isunknown(gather_valid) || (gather_valid & ~awaited) != '0))
      fail($sformatf("cycle %0d: gather_valid %b, only %b expected", cycle, gather_valid, awaited));
    #0.001;
  endtask

  function automatic logic [RECORD_BITS-1:0] pattern(int request);
    logic [RECORD_BITS-1:0] record;
    for (int w = 0; w < WORDS; w++)
      record[w*32 +: 32] = 32'h9e37_79b9 * (request * WORDS + w + 1);
    return record;
  endfunction

  task automatic allocate(int request, output logic [HANDLE_BITS-1:0] handle, output bit done);
    int waited = 0;
    done = 1'b0;
    commit_valid[0] = 1'b1;
    commit_update[0] = 1'b0;
    commit_data[RECORD_BITS-1:0] = pattern(request);
    while (commit_alloc_ready[0] !== 1'b1) begin
      step();
      if (++waited > TIMEOUT) begin
        commit_valid[0] = 1'b0;
        fail($sformatf("request %0d: commit_alloc_ready[0] low for %0d cycles", request, TIMEOUT));
        return;
      end
    end
    step();
    commit_valid[0] = 1'b0;
    waited = 0;
    while (commit_resp_valid[0] !== 1'b1) begin
      step();
      if (++waited > TIMEOUT) begin
        fail($sformatf("request %0d: no allocate response after %0d cycles", request, TIMEOUT));
        return;
      end
    end
    handle = commit_resp_handle[HANDLE_BITS-1:0];
    if (commit_resp_update[0] !== 1'b0 || $isunknown(handle)) begin
      fail($sformatf("request %0d: allocate response with update %b handle %06h", request, commit_resp_update[0],
                     handle));
      return;
    end
    done = 1'b1;
  endtask

  // Sort lane i feeds lane group i
  task automatic gather(int request, int group, logic [HANDLE_BITS-1:0] handle);
    logic [LANE_BITS-1:0] lane = LANE_BITS'(request);
    logic [TAG_BITS-1:0] tag = TAG_BITS'(request * 5 + 3);
    logic [RECORD_BITS-1:0] record;
    int transfer;
    int latency;
    int waited = 0;

    sort_valid[group] = 1'b1;
    sort_handle[group*HANDLE_BITS +: HANDLE_BITS] = handle;
    sort_lane[group*LANE_BITS +: LANE_BITS] = lane;
    sort_tag[group*TAG_BITS +: TAG_BITS] = tag;
    sort_release[group] = 1'b0;
    while (sort_ready[group] !== 1'b1) begin
      step();
      if (++waited > TIMEOUT) begin
        sort_valid[group] = 1'b0;
        fail($sformatf("request %0d: sort_ready[%0d] low for %0d cycles", request, group, TIMEOUT));
        return;
      end
    end
    transfer = cycle;
    awaited = 1 << group;
    step();
    sort_valid[group] = 1'b0;

    while (gather_valid[group] !== 1'b1) begin
      if (cycle - transfer >= TIMEOUT) begin
        fail($sformatf("request %0d: no record on group %0d within %0d cycles of the transfer", request, group,
                       TIMEOUT));
        awaited = '0;
        return;
      end
      step();
    end
    latency = cycle - transfer;
    if (latency > worst)
      worst = latency;
    record = gather_data[group*RECORD_BITS +: RECORD_BITS];
    $display("latency: request %0d: handle %06h bank %0d, sort lane %0d: transferred in cycle %0d, record in cycle %0d, %0d cycles",
             request, handle, handle[HANDLE_BANK_LSB +: 2], group, transfer, cycle, latency);
    if (gather_stale[group] !== 1'b0 || gather_lane[group*LANE_BITS +: LANE_BITS] !== lane ||
        gather_tag[group*TAG_BITS +: TAG_BITS] !== tag)
      fail($sformatf("request %0d: group %0d returned stale %b lane %0d tag %h, expected 0, %0d and %h", request, group,
                     gather_stale[group], gather_lane[group*LANE_BITS +: LANE_BITS], gather_tag[group*TAG_BITS +: TAG_BITS],
                     lane, tag));
    if (record !== pattern(request))
      fail($sformatf("request %0d: group %0d returned record %h, expected %h", request, group, record, pattern(request)));
    if (latency > limit)
      fail($sformatf("request %0d took %0d cycles, over the limit of %0d", request, latency, limit));
    awaited = '0;
    step();
  endtask

  logic [HANDLE_BITS-1:0] handle;
  bit allocated;
  int waited;

  initial begin
    void'($value$plusargs("latency_limit=%d", limit));

    // Both resets together, long enough for both domains
    repeat (RESET_CYCLES)
      step();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    waited = 0;
    while (commit_alloc_ready[0] !== 1'b1 || sort_ready !== '1) begin
      step();
      if (++waited > TIMEOUT)
        $fatal(1, "latency: readies still low %0d cycles after reset: commit_alloc_ready %b sort_ready %b", TIMEOUT,
               commit_alloc_ready, sort_ready);
    end
    watching = 1'b1;
    repeat (IDLE_CYCLES)
      step();

    // Allocates go to the banks in turn, so eight records cover each bank twice
    for (int request = 0; request < REQUESTS; request++) begin
      allocate(request, handle, allocated);
      if (!allocated)
        continue;
      banks_seen[handle[HANDLE_BANK_LSB +: 2]] = 1'b1;
      repeat (IDLE_CYCLES)
        step();
      gather(request, request % SORT_LANES, handle);
      repeat (IDLE_CYCLES)
        step();
    end

    if (banks_seen != '1)
      fail($sformatf("requests reached banks %b only", banks_seen));
    $display("RESULT latency: %0d requests, worst %0d cycles, limit %0d, %0d failures", REQUESTS, worst, limit, failures);
    if (failures != 0)
      $fatal(1, "LATENCY FAIL");
    $display("LATENCY PASS");
    $finish;
  end

endmodule

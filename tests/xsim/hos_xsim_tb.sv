// Four-state check of hos_top: no control output unknown once the resets have acted
`timescale 1ns / 1ps

module hos_xsim_tb;

  import hos_pkg::*;

  localparam logic [RING_NODE_BITS-1:0] NODE_ID = 8'h21;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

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
  logic [RING_NODE_BITS-1:0] ring_node_id = NODE_ID;

  hos_top dut (.*);

  always #0.4545 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  int cycle = 0;
  int ring_cycle = 0;
  int core_reset_cycles = 0;
  int ring_reset_cycles = 0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  // Control outputs, sampled half a period after each rising edge
  always @(negedge clk) begin
    cycle++;
    if (!rst_n)
      core_reset_cycles++;
    if (core_reset_cycles >= RESET_CYCLES) begin
      checked_cycles++;
      if ($isunknown({commit_alloc_ready, commit_update_ready, commit_resp_valid, sort_ready, gather_valid})) begin
        unknown_cycles++;
        $error("xsim: cycle %0d: control output unknown: commit_alloc_ready %b commit_update_ready %b commit_resp_valid %b sort_ready %b gather_valid %b",
               cycle, commit_alloc_ready, commit_update_ready, commit_resp_valid, sort_ready, gather_valid);
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n)
      ring_reset_cycles++;
    if (ring_reset_cycles >= RING_RESET_CYCLES && $isunknown(ring_out_valid)) begin
      unknown_cycles++;
      $error("xsim: ring cycle %0d: ring_out_valid unknown", ring_cycle);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  logic [RECORD_BITS-1:0] record;
  logic [HANDLE_BITS-1:0] handle;
  int waited;

  initial begin
    for (int w = 0; w < WORDS; w++)
      record[w*32 +: 32] = 32'h1000_0001 * (w + 1);

    // Both resets for 24 core cycles, which covers 4 ring cycles
    wait_cycles(24);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    // Idle until the readies rise
    waited = 0;
    while (commit_alloc_ready[0] !== 1'b1 || sort_ready[0] !== 1'b1) begin
      wait_cycles(1);
      waited++;
      if (waited > 40)
        $fatal(1, "xsim: readies still low 40 cycles after reset");
    end
    wait_cycles(4);

    // One allocate on lane 0
    commit_valid[0] = 1'b1;
    commit_data[RECORD_BITS-1:0] = record;
    wait_cycles(1);
    commit_valid[0] = 1'b0;
    waited = 0;
    while (commit_resp_valid[0] !== 1'b1) begin
      wait_cycles(1);
      if (++waited > 20)
        $fatal(1, "xsim: no allocate response");
    end
    handle = commit_resp_handle[HANDLE_BITS-1:0];

    // One gather of it on lane 0
    wait_cycles(1);
    sort_valid[0] = 1'b1;
    sort_handle[HANDLE_BITS-1:0] = handle;
    sort_tag[TAG_BITS-1:0] = 4'h9;
    wait_cycles(1);
    sort_valid[0] = 1'b0;
    waited = 0;
    while (gather_valid[0] !== 1'b1) begin
      wait_cycles(1);
      if (++waited > 20)
        $fatal(1, "xsim: no gather response");
    end
    if (gather_stale[0] !== 1'b0 || gather_tag[TAG_BITS-1:0] !== 4'h9 || gather_data[RECORD_BITS-1:0] !== record)
      $error("xsim: gather of %06h returned stale %b tag %h data %h", handle, gather_stale[0], gather_tag[TAG_BITS-1:0],
             gather_data[RECORD_BITS-1:0]);

    wait_cycles(10);
    $display("RESULT xsim: %0d core cycles checked from the 16th reset cycle on, %0d with an unknown control output",
             checked_cycles, unknown_cycles);
    if (unknown_cycles != 0)
      $fatal(1, "XSIM FAIL");
    $display("XSIM PASS");
    $finish;
  end

endmodule

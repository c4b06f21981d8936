// Bank partition of the hit-object store
//
// The bank holds 256 slots in four sub-banks of 64 rows, each sub-bank one
// single-port SRAM with its own read and write queues. The slot table is read
// in the port-register cycle, the handles are checked in the next cycle and
// the requests and commits are queued at its end, so a request in the port
// register in cycle t is on the channel outputs in cycle t+4 when nothing
// waits. Free slots go back to the front end as three offers, and every queue
// entry that leaves returns a credit.

module hos_bank
  import hos_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]           scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]           scan_out,

  input  logic                                  commit_valid,
  input  logic                                  commit_alloc,
  input  logic [SLOT_BITS-1:0]                  commit_slot,
  input  logic [GEN_BITS-1:0]                   commit_generation,
  input  logic [WORDS-1:0]                      commit_mask,
  input  logic [RECORD_BITS-1:0]                commit_data,

  output logic [OFFERS-1:0]                     offer_valid,
  output logic [OFFERS*SLOT_BITS-1:0]           offer_slot,
  output logic [OFFERS*GEN_BITS-1:0]            offer_generation,
  output logic [SUB_BANKS-1:0]                  write_credit,

  input  logic [CHANNELS-1:0]                   request_valid,
  input  logic [CHANNELS*SLOT_BITS-1:0]         request_slot,
  input  logic [CHANNELS*GEN_BITS-1:0]          request_generation,
  input  logic [CHANNELS-1:0]                   request_release,
  input  logic [CHANNELS*GROUP_BITS-1:0]        request_group,
  input  logic [CHANNELS*LANE_BITS-1:0]         request_lane,
  input  logic [CHANNELS*TAG_BITS-1:0]          request_tag,
  output logic [SUB_BANKS-1:0]                  read_credit,

  output logic [CHANNELS-1:0]                   channel_valid,
  output logic [CHANNELS-1:0]                   channel_stale,
  output logic [CHANNELS*GROUP_BITS-1:0]        channel_group,
  output logic [CHANNELS*LANE_BITS-1:0]         channel_lane,
  output logic [CHANNELS*TAG_BITS-1:0]          channel_tag,
  output logic [CHANNELS*RECORD_BITS-1:0]       channel_data,
  input  logic [CHANNELS-1:0]                   channel_credit,

  output logic                                  stale_update
);

  localparam int SUB_BANK_BITS = SLOT_BITS - ROW_BITS;

  logic                                         reset;
  logic                                         reset_tags;

  logic                                         commit_valid_q;
  logic                                         commit_alloc_q;
  logic [SLOT_BITS-1:0]                         commit_slot_q;
  logic [GEN_BITS-1:0]                          commit_generation_q;
  logic [WORDS-1:0]                             commit_mask_q;
  logic [RECORD_BITS-1:0]                       commit_data_q;

  logic [CHANNELS-1:0]                          request_valid_q;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]           request_slot_q;
  logic [CHANNELS-1:0][GEN_BITS-1:0]            request_generation_q;
  logic [CHANNELS-1:0]                          request_release_q;
  logic [CHANNELS-1:0][GROUP_BITS-1:0]          request_group_q;
  logic [CHANNELS-1:0][LANE_BITS-1:0]           request_lane_q;
  logic [CHANNELS-1:0][TAG_BITS-1:0]            request_tag_q;
  logic [CHANNELS-1:0]                          channel_credit_q;
  logic [CHANNELS:0][SUB_BANKS-1:0][ROW_BITS-1:0] lookup_row;

  logic                                         check_commit_valid;
  logic                                         check_commit_alloc;
  logic [SLOT_BITS-1:0]                         check_commit_slot;
  logic [GEN_BITS-1:0]                          check_commit_generation;
  logic [WORDS-1:0]                             check_commit_mask;
  logic [RECORD_BITS-1:0]                       check_commit_data;
  logic                                         check_commit_clk;

  logic [CHANNELS-1:0]                          check_request_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]           check_request_slot;
  logic [CHANNELS-1:0][GEN_BITS-1:0]            check_request_generation;
  logic [CHANNELS-1:0]                          check_request_release;
  logic [CHANNELS-1:0][GROUP_BITS-1:0]          check_request_group;
  logic [CHANNELS-1:0][LANE_BITS-1:0]           check_request_lane;
  logic [CHANNELS-1:0][TAG_BITS-1:0]            check_request_tag;

  logic [CHANNELS-1:0]                          request_stale;
  logic [CHANNELS-1:0][ROW_BITS-1:0]            request_row;
  logic                                         commit_stale;
  logic [SUB_BANKS*ROWS-1:0]                    allocated;
  logic [SUB_BANKS-1:0][ROW_BITS-1:0]           candidate_row;
  logic [SUB_BANKS-1:0][GEN_BITS-1:0]           candidate_generation;
  logic [OFFERS-1:0][SLOT_BITS-1:0]             offer_slot_q;
  logic [OFFERS-1:0][GEN_BITS-1:0]              offer_generation_q;

  logic [SUB_BANKS-1:0][CHANNELS-1:0]           read_push;
  logic [SUB_BANKS-1:0]                         write_push;
  logic [WORDS-1:0]                             write_mask;
  logic                                         write_drop;
  logic                                         stale_update_n;

  logic [SUB_BANKS-1:0]                         read_request;
  logic [SUB_BANKS-1:0]                         read_grant;
  logic [SUB_BANKS-1:0]                         head_stale;
  logic [SUB_BANKS-1:0][GROUP_BITS-1:0]         head_group;
  logic [SUB_BANKS-1:0][LANE_BITS-1:0]          head_lane;
  logic [SUB_BANKS-1:0][TAG_BITS-1:0]           head_tag;
  logic [SUB_BANKS-1:0][RECORD_BITS-1:0]        read_data;
  logic [SUB_BANKS-1:0]                         free_valid;
  logic [SUB_BANKS-1:0][ROW_BITS-1:0]           free_row;
  logic [CHANNELS-1:0]                          channel_issue;
  logic [CHANNELS-1:0][SUB_BANK_BITS-1:0]       channel_subbank;
  logic [CHANNELS-1:0][GROUP_BITS-1:0]          channel_group_q;
  logic [CHANNELS-1:0][LANE_BITS-1:0]           channel_lane_q;
  logic [CHANNELS-1:0][TAG_BITS-1:0]            channel_tag_q;
  logic [CHANNELS-1:0][RECORD_BITS-1:0]         channel_data_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Port registers
  // The slot table has its own copy of the reset, because it resets over 3,000 flops.
  always_ff @(posedge clk) begin
    reset <= rst;
    reset_tags <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid_q <= 1'b0;
      request_valid_q <= '0;
      channel_credit_q <= '0;
    end else begin
      commit_valid_q <= commit_valid;
      request_valid_q <= request_valid;
      channel_credit_q <= channel_credit;
    end
  end

  always_ff @(posedge clk) begin
    commit_alloc_q <= commit_alloc;
    commit_slot_q <= commit_slot;
    commit_generation_q <= commit_generation;
    commit_mask_q <= commit_mask;
    commit_data_q <= commit_data;
    request_slot_q <= request_slot;
    request_generation_q <= request_generation;
    request_release_q <= request_release;
    request_group_q <= request_group;
    request_lane_q <= request_lane;
    request_tag_q <= request_tag;
  end

  // Row copies for the table read, one per port and sub-bank
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUB_BANKS; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        lookup_row[c][s] <= request_slot[c*SLOT_BITS +: ROW_BITS];
      end
      lookup_row[CHANNELS][s] <= commit_slot[ROW_BITS-1:0];
    end
  end

  // Check stage
  // The commit's mask and data sit behind a clock gate, so that the 264 flops
  // clock only when a commit arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      check_commit_valid <= 1'b0;
      check_request_valid <= '0;
    end else begin
      check_commit_valid <= commit_valid_q;
      check_request_valid <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    check_commit_alloc <= commit_alloc_q;
    check_commit_slot <= commit_slot_q;
    check_commit_generation <= commit_generation_q;
    check_request_slot <= request_slot_q;
    check_request_generation <= request_generation_q;
    check_request_release <= request_release_q;
    check_request_group <= request_group_q;
    check_request_lane <= request_lane_q;
    check_request_tag <= request_tag_q;
  end

  hos_clock_gate u_check_gate (
    .clock       (clk),
    .enable      (commit_valid_q),
    .test_enable (scan_en),
    .gated_clock (check_commit_clk)
  );

  always_ff @(posedge check_commit_clk) begin
    check_commit_mask <= commit_mask_q;
    check_commit_data <= commit_data_q;
  end

  // Handle check
  hos_bank_tags u_tags (
    .clk                  (clk),
    .rst                  (reset_tags),
    .lookup_slot          ({commit_slot_q, request_slot_q}),
    .lookup_row           (lookup_row),
    .request_valid        (check_request_valid),
    .request_slot         (check_request_slot),
    .request_generation   (check_request_generation),
    .request_release      (check_request_release),
    .request_stale        (request_stale),
    .commit_slot          (check_commit_slot),
    .commit_generation    (check_commit_generation),
    .commit_stale         (commit_stale),
    .allocate             (commit_valid_q & commit_alloc_q),
    .allocate_slot        (commit_slot_q),
    .free_valid           (free_valid),
    .free_row             (free_row),
    .candidate_row        (candidate_row),
    .candidate_generation (candidate_generation),
    .allocated            (allocated)
  );

  // Offers
  hos_bank_offers u_offers (
    .clk                   (clk),
    .rst                   (reset),
    .commit_valid          (commit_valid_q),
    .commit_alloc          (commit_alloc_q),
    .commit_slot           (commit_slot_q),
    .allocated             (allocated),
    .lookup_row            (candidate_row),
    .candidate_generation  (candidate_generation),
    .port_valid            (offer_valid),
    .port_slot             (offer_slot_q),
    .offer_generation      (offer_generation_q)
  );

  assign offer_slot = offer_slot_q;
  assign offer_generation = offer_generation_q;

  // Queue selection
  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_route
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign read_push[s][c] = check_request_valid[c] & (check_request_slot[c][ROW_BITS +: SUB_BANK_BITS] == SUB_BANK_BITS'(s));
    end
    assign write_push[s] = check_commit_valid & (check_commit_slot[ROW_BITS +: SUB_BANK_BITS] == SUB_BANK_BITS'(s));
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_request_row
    assign request_row[c] = check_request_slot[c][ROW_BITS-1:0];
  end

  // An allocate writes the whole record, and a stale update is queued to be dropped
  assign write_mask = check_commit_alloc ? {WORDS{1'b1}} : check_commit_mask;
  assign write_drop = ~check_commit_alloc & commit_stale;

  // The flop holds the inverted pulse, so that the QN output of the kit's scan
  // flop drives the pin without an inverter.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_update_n <= 1'b1;
    end else begin
      stale_update_n <= ~(check_commit_valid & write_drop);
    end
  end

  assign stale_update = ~stale_update_n;

  // Sub-banks
  hos_bank_subbank u_subbank0 (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .read_push      (read_push[0]),
    .read_row       (request_row),
    .read_stale     (request_stale),
    .read_release   (check_request_release),
    .read_group     (check_request_group),
    .read_lane      (check_request_lane),
    .read_tag       (check_request_tag),
    .write_push     (write_push[0]),
    .write_row      (check_commit_slot[ROW_BITS-1:0]),
    .write_mask     (write_mask),
    .write_data     (check_commit_data),
    .write_drop     (write_drop),
    .read_grant     (read_grant[0]),
    .read_request   (read_request[0]),
    .head_stale     (head_stale[0]),
    .head_group     (head_group[0]),
    .head_lane      (head_lane[0]),
    .head_tag       (head_tag[0]),
    .read_data      (read_data[0]),
    .free_valid     (free_valid[0]),
    .free_row       (free_row[0]),
    .read_credit    (read_credit[0]),
    .write_credit   (write_credit[0])
  );

  hos_bank_subbank u_subbank1 (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .read_push      (read_push[1]),
    .read_row       (request_row),
    .read_stale     (request_stale),
    .read_release   (check_request_release),
    .read_group     (check_request_group),
    .read_lane      (check_request_lane),
    .read_tag       (check_request_tag),
    .write_push     (write_push[1]),
    .write_row      (check_commit_slot[ROW_BITS-1:0]),
    .write_mask     (write_mask),
    .write_data     (check_commit_data),
    .write_drop     (write_drop),
    .read_grant     (read_grant[1]),
    .read_request   (read_request[1]),
    .head_stale     (head_stale[1]),
    .head_group     (head_group[1]),
    .head_lane      (head_lane[1]),
    .head_tag       (head_tag[1]),
    .read_data      (read_data[1]),
    .free_valid     (free_valid[1]),
    .free_row       (free_row[1]),
    .read_credit    (read_credit[1]),
    .write_credit   (write_credit[1])
  );

  hos_bank_subbank u_subbank2 (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .read_push      (read_push[2]),
    .read_row       (request_row),
    .read_stale     (request_stale),
    .read_release   (check_request_release),
    .read_group     (check_request_group),
    .read_lane      (check_request_lane),
    .read_tag       (check_request_tag),
    .write_push     (write_push[2]),
    .write_row      (check_commit_slot[ROW_BITS-1:0]),
    .write_mask     (write_mask),
    .write_data     (check_commit_data),
    .write_drop     (write_drop),
    .read_grant     (read_grant[2]),
    .read_request   (read_request[2]),
    .head_stale     (head_stale[2]),
    .head_group     (head_group[2]),
    .head_lane      (head_lane[2]),
    .head_tag       (head_tag[2]),
    .read_data      (read_data[2]),
    .free_valid     (free_valid[2]),
    .free_row       (free_row[2]),
    .read_credit    (read_credit[2]),
    .write_credit   (write_credit[2])
  );

  hos_bank_subbank u_subbank3 (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .read_push      (read_push[3]),
    .read_row       (request_row),
    .read_stale     (request_stale),
    .read_release   (check_request_release),
    .read_group     (check_request_group),
    .read_lane      (check_request_lane),
    .read_tag       (check_request_tag),
    .write_push     (write_push[3]),
    .write_row      (check_commit_slot[ROW_BITS-1:0]),
    .write_mask     (write_mask),
    .write_data     (check_commit_data),
    .write_drop     (write_drop),
    .read_grant     (read_grant[3]),
    .read_request   (read_request[3]),
    .head_stale     (head_stale[3]),
    .head_group     (head_group[3]),
    .head_lane      (head_lane[3]),
    .head_tag       (head_tag[3]),
    .read_data      (read_data[3]),
    .free_valid     (free_valid[3]),
    .free_row       (free_row[3]),
    .read_credit    (read_credit[3]),
    .write_credit   (write_credit[3])
  );

  // Read issue
  hos_bank_issue u_issue (
    .clk              (clk),
    .rst              (reset),
    .read_request     (read_request),
    .credit_return    (channel_credit_q),
    .read_grant       (read_grant),
    .channel_issue    (channel_issue),
    .channel_subbank  (channel_subbank)
  );

  // Output channels
  hos_bank_output u_output (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (scan_en),
    .channel_issue    (channel_issue),
    .channel_subbank  (channel_subbank),
    .head_stale       (head_stale),
    .head_group       (head_group),
    .head_lane        (head_lane),
    .head_tag         (head_tag),
    .read_data        (read_data),
    .channel_valid    (channel_valid),
    .channel_stale    (channel_stale),
    .channel_group    (channel_group_q),
    .channel_lane     (channel_lane_q),
    .channel_tag      (channel_tag_q),
    .channel_data     (channel_data_q)
  );

  assign channel_group = channel_group_q;
  assign channel_lane = channel_lane_q;
  assign channel_tag = channel_tag_q;
  assign channel_data = channel_data_q;

endmodule

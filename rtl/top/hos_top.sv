// Top level of the hit-object store
//
// The top holds the commit and gather request front ends, the four banks, the
// gather crossbar and the ring node. Both clock domains are selected between
// their functional clock and scan_clk, and both resets are synchronized here.
// The core reset reaches each partition through a register of its own, and
// the front ends hold their readies low until the banks' first offers are in.

module hos_top
  import hos_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  scan_clk,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]            scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]            scan_out,

  input  logic [COMMIT_LANES-1:0]               commit_valid,
  input  logic [COMMIT_LANES-1:0]               commit_update,
  input  logic [COMMIT_LANES*HANDLE_BITS-1:0]   commit_handle,
  input  logic [COMMIT_LANES*WORDS-1:0]         commit_mask,
  input  logic [COMMIT_LANES*RECORD_BITS-1:0]   commit_data,
  output logic [COMMIT_LANES-1:0]               commit_alloc_ready,
  output logic [COMMIT_LANES-1:0]               commit_update_ready,
  output logic [COMMIT_LANES-1:0]               commit_resp_valid,
  output logic [COMMIT_LANES-1:0]               commit_resp_update,
  output logic [COMMIT_LANES*HANDLE_BITS-1:0]   commit_resp_handle,

  input  logic [SORT_LANES-1:0]                 sort_valid,
  input  logic [SORT_LANES*HANDLE_BITS-1:0]     sort_handle,
  input  logic [SORT_LANES*LANE_BITS-1:0]       sort_lane,
  input  logic [SORT_LANES*TAG_BITS-1:0]        sort_tag,
  input  logic [SORT_LANES-1:0]                 sort_release,
  output logic [SORT_LANES-1:0]                 sort_ready,

  output logic [GROUPS-1:0]                     gather_valid,
  output logic [GROUPS-1:0]                     gather_stale,
  output logic [GROUPS*LANE_BITS-1:0]           gather_lane,
  output logic [GROUPS*TAG_BITS-1:0]            gather_tag,
  output logic [GROUPS*RECORD_BITS-1:0]         gather_data,

  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_write,
  input  logic                                  ring_in_resp,
  input  logic [RING_NODE_BITS-1:0]             ring_in_node,
  input  logic [RING_ADDR_BITS-1:0]             ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]             ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_write,
  output logic                                  ring_out_resp,
  output logic [RING_NODE_BITS-1:0]             ring_out_node,
  output logic [RING_ADDR_BITS-1:0]             ring_out_addr,
  output logic [RING_DATA_BITS-1:0]             ring_out_data,
  input  logic [RING_NODE_BITS-1:0]             ring_node_id
);

  localparam int XBAR_SCAN_LSB = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = XBAR_SCAN_LSB + XBAR_SCAN_CHAINS;

  // Six cycles cover the reset's two registers on its way into a bank and
  // the bank's first offers reaching the front end's copy. With the
  // synchronizer the readies rise 9 or 10 cycles after rst_n.
  localparam int START_CYCLES = 6;
  localparam int START_BITS = $clog2(START_CYCLES + 1);

  logic                                         core_clock;
  logic                                         ring_clock;
  logic                                         core_reset_n;
  logic                                         core_reset_ring_n;
  logic                                         ring_reset_n;
  logic                                         core_reset;
  logic                                         core_reset_ring;
  logic                                         ring_reset;

  logic [BANKS-1:0]                             bank_reset;
  logic                                         xbar_reset;
  logic                                         frontend_reset;
  logic [START_BITS-1:0]                        start_count;
  logic                                         start_done;
  logic                                         accept_enable;

  logic [BANKS-1:0]                             bank_commit_valid;
  logic [BANKS-1:0]                             bank_commit_alloc;
  logic [BANKS-1:0][SLOT_BITS-1:0]              bank_commit_slot;
  logic [BANKS-1:0][GEN_BITS-1:0]               bank_commit_generation;
  logic [BANKS-1:0][WORDS-1:0]                  bank_commit_mask;
  logic [BANKS-1:0][RECORD_BITS-1:0]            bank_commit_data;
  logic [BANKS-1:0][OFFERS-1:0]                 bank_offer_valid;
  logic [BANKS-1:0][OFFERS*SLOT_BITS-1:0]       bank_offer_slot;
  logic [BANKS-1:0][OFFERS*GEN_BITS-1:0]        bank_offer_generation;
  logic [BANKS-1:0][SUB_BANKS-1:0]              bank_write_credit;

  logic [BANKS-1:0][CHANNELS-1:0]               bank_request_valid;
  logic [BANKS-1:0][CHANNELS*SLOT_BITS-1:0]     bank_request_slot;
  logic [BANKS-1:0][CHANNELS*GEN_BITS-1:0]      bank_request_generation;
  logic [BANKS-1:0][CHANNELS-1:0]               bank_request_release;
  logic [BANKS-1:0][CHANNELS*GROUP_BITS-1:0]    bank_request_group;
  logic [BANKS-1:0][CHANNELS*LANE_BITS-1:0]     bank_request_lane;
  logic [BANKS-1:0][CHANNELS*TAG_BITS-1:0]      bank_request_tag;
  logic [BANKS-1:0][SUB_BANKS-1:0]              bank_read_credit;

  logic [BANKS-1:0][CHANNELS-1:0]               channel_valid;
  logic [BANKS-1:0][CHANNELS-1:0]               channel_stale;
  logic [BANKS-1:0][CHANNELS*GROUP_BITS-1:0]    channel_group;
  logic [BANKS-1:0][CHANNELS*LANE_BITS-1:0]     channel_lane;
  logic [BANKS-1:0][CHANNELS*TAG_BITS-1:0]      channel_tag;
  logic [BANKS-1:0][CHANNELS*RECORD_BITS-1:0]   channel_data;
  logic [BANKS-1:0][CHANNELS-1:0]               channel_credit;
  logic [BANKS-1:0]                             bank_stale_update;

  logic [COMMIT_LANES-1:0]                      event_allocate;
  logic [COMMIT_LANES-1:0]                      event_update;
  logic [SORT_LANES-1:0]                        event_gather;
  logic [GROUPS-1:0]                            gather_valid_copy;
  logic [GROUPS-1:0]                            gather_stale_copy;
  logic [BANKS-1:0]                             stale_update_copy;
  logic                                         control_count_enable;
  logic [BANKS-1:0]                             control_bank_enable;

  // Clock selection
  hos_clock_mux u_core_clock_mux (
    .clock_a   (clk),
    .clock_b   (scan_clk),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  hos_clock_mux u_ring_clock_mux (
    .clock_a   (ring_clk),
    .clock_b   (scan_clk),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  // Reset synchronizers
  hos_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clock    (core_clock),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  hos_sync #(
    .STAGES (2)
  ) u_core_reset_ring_sync (
    .clock    (ring_clock),
    .data_in  (rst_n),
    .data_out (core_reset_ring_n)
  );

  hos_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clock    (ring_clock),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign core_reset_ring = !core_reset_ring_n;
  assign ring_reset = !ring_reset_n;

  // Reset distribution and start-up
  always_ff @(posedge core_clock) begin
    bank_reset <= {BANKS{core_reset}};
    xbar_reset <= core_reset;
    frontend_reset <= core_reset;
    if (core_reset) begin
      start_count <= '0;
    end else if (!start_done) begin
      start_count <= start_count + START_BITS'(1);
    end
  end

  assign start_done = start_count == START_BITS'(START_CYCLES);

  // The readies see the synchronized reset directly, so that they are low in
  // the first cycle in which the front ends' own reset register is set.
  assign accept_enable = start_done && !core_reset;

  // Front ends
  hos_commit_frontend u_commit (
    .clk                    (core_clock),
    .rst                    (frontend_reset),
    .enable                 (accept_enable),
    .test_enable            (scan_en),
    .commit_valid           (commit_valid),
    .commit_update          (commit_update),
    .commit_handle          (commit_handle),
    .commit_mask            (commit_mask),
    .commit_data            (commit_data),
    .commit_alloc_ready     (commit_alloc_ready),
    .commit_update_ready    (commit_update_ready),
    .commit_resp_valid      (commit_resp_valid),
    .commit_resp_update     (commit_resp_update),
    .commit_resp_handle     (commit_resp_handle),
    .bank_enable            (control_bank_enable),
    .offer_valid            (bank_offer_valid),
    .offer_slot             (bank_offer_slot),
    .offer_generation       (bank_offer_generation),
    .write_credit           (bank_write_credit),
    .bank_commit_valid      (bank_commit_valid),
    .bank_commit_alloc      (bank_commit_alloc),
    .bank_commit_slot       (bank_commit_slot),
    .bank_commit_generation (bank_commit_generation),
    .bank_commit_mask       (bank_commit_mask),
    .bank_commit_data       (bank_commit_data),
    .event_allocate         (event_allocate),
    .event_update           (event_update)
  );

  hos_gather_frontend u_gather (
    .clk                     (core_clock),
    .rst                     (frontend_reset),
    .enable                  (accept_enable),
    .test_enable             (scan_en),
    .sort_valid              (sort_valid),
    .sort_handle             (sort_handle),
    .sort_lane               (sort_lane),
    .sort_tag                (sort_tag),
    .sort_release            (sort_release),
    .sort_ready              (sort_ready),
    .read_credit             (bank_read_credit),
    .bank_request_valid      (bank_request_valid),
    .bank_request_slot       (bank_request_slot),
    .bank_request_generation (bank_request_generation),
    .bank_request_release    (bank_request_release),
    .bank_request_group      (bank_request_group),
    .bank_request_lane       (bank_request_lane),
    .bank_request_tag        (bank_request_tag),
    .event_gather            (event_gather)
  );

  // Banks
  hos_bank u_bank0 (
    .clk                (core_clock),
    .rst                (bank_reset[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .commit_valid       (bank_commit_valid[0]),
    .commit_alloc       (bank_commit_alloc[0]),
    .commit_slot        (bank_commit_slot[0]),
    .commit_generation  (bank_commit_generation[0]),
    .commit_mask        (bank_commit_mask[0]),
    .commit_data        (bank_commit_data[0]),
    .offer_valid        (bank_offer_valid[0]),
    .offer_slot         (bank_offer_slot[0]),
    .offer_generation   (bank_offer_generation[0]),
    .write_credit       (bank_write_credit[0]),
    .request_valid      (bank_request_valid[0]),
    .request_slot       (bank_request_slot[0]),
    .request_generation (bank_request_generation[0]),
    .request_release    (bank_request_release[0]),
    .request_group      (bank_request_group[0]),
    .request_lane       (bank_request_lane[0]),
    .request_tag        (bank_request_tag[0]),
    .read_credit        (bank_read_credit[0]),
    .channel_valid      (channel_valid[0]),
    .channel_stale      (channel_stale[0]),
    .channel_group      (channel_group[0]),
    .channel_lane       (channel_lane[0]),
    .channel_tag        (channel_tag[0]),
    .channel_data       (channel_data[0]),
    .channel_credit     (channel_credit[0]),
    .stale_update       (bank_stale_update[0])
  );

  hos_bank u_bank1 (
    .clk                (core_clock),
    .rst                (bank_reset[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .commit_valid       (bank_commit_valid[1]),
    .commit_alloc       (bank_commit_alloc[1]),
    .commit_slot        (bank_commit_slot[1]),
    .commit_generation  (bank_commit_generation[1]),
    .commit_mask        (bank_commit_mask[1]),
    .commit_data        (bank_commit_data[1]),
    .offer_valid        (bank_offer_valid[1]),
    .offer_slot         (bank_offer_slot[1]),
    .offer_generation   (bank_offer_generation[1]),
    .write_credit       (bank_write_credit[1]),
    .request_valid      (bank_request_valid[1]),
    .request_slot       (bank_request_slot[1]),
    .request_generation (bank_request_generation[1]),
    .request_release    (bank_request_release[1]),
    .request_group      (bank_request_group[1]),
    .request_lane       (bank_request_lane[1]),
    .request_tag        (bank_request_tag[1]),
    .read_credit        (bank_read_credit[1]),
    .channel_valid      (channel_valid[1]),
    .channel_stale      (channel_stale[1]),
    .channel_group      (channel_group[1]),
    .channel_lane       (channel_lane[1]),
    .channel_tag        (channel_tag[1]),
    .channel_data       (channel_data[1]),
    .channel_credit     (channel_credit[1]),
    .stale_update       (bank_stale_update[1])
  );

  hos_bank u_bank2 (
    .clk                (core_clock),
    .rst                (bank_reset[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .commit_valid       (bank_commit_valid[2]),
    .commit_alloc       (bank_commit_alloc[2]),
    .commit_slot        (bank_commit_slot[2]),
    .commit_generation  (bank_commit_generation[2]),
    .commit_mask        (bank_commit_mask[2]),
    .commit_data        (bank_commit_data[2]),
    .offer_valid        (bank_offer_valid[2]),
    .offer_slot         (bank_offer_slot[2]),
    .offer_generation   (bank_offer_generation[2]),
    .write_credit       (bank_write_credit[2]),
    .request_valid      (bank_request_valid[2]),
    .request_slot       (bank_request_slot[2]),
    .request_generation (bank_request_generation[2]),
    .request_release    (bank_request_release[2]),
    .request_group      (bank_request_group[2]),
    .request_lane       (bank_request_lane[2]),
    .request_tag        (bank_request_tag[2]),
    .read_credit        (bank_read_credit[2]),
    .channel_valid      (channel_valid[2]),
    .channel_stale      (channel_stale[2]),
    .channel_group      (channel_group[2]),
    .channel_lane       (channel_lane[2]),
    .channel_tag        (channel_tag[2]),
    .channel_data       (channel_data[2]),
    .channel_credit     (channel_credit[2]),
    .stale_update       (bank_stale_update[2])
  );

  hos_bank u_bank3 (
    .clk                (core_clock),
    .rst                (bank_reset[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .commit_valid       (bank_commit_valid[3]),
    .commit_alloc       (bank_commit_alloc[3]),
    .commit_slot        (bank_commit_slot[3]),
    .commit_generation  (bank_commit_generation[3]),
    .commit_mask        (bank_commit_mask[3]),
    .commit_data        (bank_commit_data[3]),
    .offer_valid        (bank_offer_valid[3]),
    .offer_slot         (bank_offer_slot[3]),
    .offer_generation   (bank_offer_generation[3]),
    .write_credit       (bank_write_credit[3]),
    .request_valid      (bank_request_valid[3]),
    .request_slot       (bank_request_slot[3]),
    .request_generation (bank_request_generation[3]),
    .request_release    (bank_request_release[3]),
    .request_group      (bank_request_group[3]),
    .request_lane       (bank_request_lane[3]),
    .request_tag        (bank_request_tag[3]),
    .read_credit        (bank_read_credit[3]),
    .channel_valid      (channel_valid[3]),
    .channel_stale      (channel_stale[3]),
    .channel_group      (channel_group[3]),
    .channel_lane       (channel_lane[3]),
    .channel_tag        (channel_tag[3]),
    .channel_data       (channel_data[3]),
    .channel_credit     (channel_credit[3]),
    .stale_update       (bank_stale_update[3])
  );

  // Crossbar
  hos_xbar u_xbar (
    .clk          (core_clock),
    .rst          (xbar_reset),
    .scan_en      (scan_en),
    .scan_in      (scan_in[XBAR_SCAN_LSB +: XBAR_SCAN_CHAINS]),
    .scan_out     (scan_out[XBAR_SCAN_LSB +: XBAR_SCAN_CHAINS]),
    .in_valid     (channel_valid),
    .in_stale     (channel_stale),
    .in_group     (channel_group),
    .in_lane      (channel_lane),
    .in_tag       (channel_tag),
    .in_data      (channel_data),
    .in_credit    (channel_credit),
    .gather_valid (gather_valid),
    .gather_stale (gather_stale),
    .gather_lane  (gather_lane),
    .gather_tag   (gather_tag),
    .gather_data  (gather_data)
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_LSB +: TOP_OWN_SCAN_CHAINS] = '0;

  // Status events
  always_ff @(posedge core_clock) begin
    gather_valid_copy <= gather_valid;
    gather_stale_copy <= gather_stale;
    stale_update_copy <= bank_stale_update;
  end

  hos_ring_node u_ring_node (
    .ring_clock           (ring_clock),
    .core_clock           (core_clock),
    .ring_reset           (ring_reset),
    .core_reset_ring      (core_reset_ring),
    .core_reset           (core_reset),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_resp         (ring_in_resp),
    .ring_in_node         (ring_in_node),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_resp        (ring_out_resp),
    .ring_out_node        (ring_out_node),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .ring_node_id         (ring_node_id),
    .event_allocate       (event_allocate),
    .event_update         (event_update),
    .event_gather         (event_gather),
    .event_stale_gather   (gather_valid_copy & gather_stale_copy),
    .event_stale_update   (stale_update_copy),
    .control_count_enable (control_count_enable),
    .control_bank_enable  (control_bank_enable)
  );

endmodule

// Gather crossbar. Each bank channel writes its records into its own
// five-entry buffer, and every cycle the allocator gives each lane group to at
// most one channel head. The granted heads are switched as plain AND-OR columns
// into the groups' output registers, and every entry that leaves a buffer
// returns a credit to its bank. The allocator is built twice, once for each
// half of the switch's width, so that no grant has to cross the whole die.
module hos_xbar
  import hos_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [XBAR_SCAN_CHAINS-1:0]            scan_in,
  output logic [XBAR_SCAN_CHAINS-1:0]            scan_out,

  input  logic [BANK_CHANNELS-1:0]               in_valid,
  input  logic [BANK_CHANNELS-1:0]               in_stale,
  input  logic [BANK_CHANNELS*GROUP_BITS-1:0]    in_group,
  input  logic [BANK_CHANNELS*LANE_BITS-1:0]     in_lane,
  input  logic [BANK_CHANNELS*TAG_BITS-1:0]      in_tag,
  input  logic [BANK_CHANNELS*RECORD_BITS-1:0]   in_data,
  output logic [BANK_CHANNELS-1:0]               in_credit,

  output logic [GROUPS-1:0]                      gather_valid,
  output logic [GROUPS-1:0]                      gather_stale,
  output logic [GROUPS*LANE_BITS-1:0]            gather_lane,
  output logic [GROUPS*TAG_BITS-1:0]             gather_tag,
  output logic [GROUPS*RECORD_BITS-1:0]          gather_data
);

  localparam int PAYLOAD_BITS = 1 + LANE_BITS + TAG_BITS + RECORD_BITS;

  logic reset_q;

  logic [BANK_CHANNELS-1:0][GROUPS-1:0]       head_request;
  logic [BANK_CHANNELS-1:0][PAYLOAD_BITS-1:0] head_payload;
  logic [GROUPS-1:0][BANK_CHANNELS-1:0]       grant_west;
  logic [GROUPS-1:0][BANK_CHANNELS-1:0]       grant_east;
  logic [BANK_CHANNELS-1:0]                   pop;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Channel buffers
  for (genvar c = 0; c < BANK_CHANNELS; c++) begin : channel
    logic [PAYLOAD_BITS-1:0] in_payload;

    assign in_payload = {in_stale[c],
                         in_lane[c*LANE_BITS +: LANE_BITS],
                         in_tag[c*TAG_BITS +: TAG_BITS],
                         in_data[c*RECORD_BITS +: RECORD_BITS]};

    hos_xbar_buffer u_buffer (
      .clock        (clk),
      .reset        (reset_q),
      .test_enable  (scan_en),
      .in_valid     (in_valid[c]),
      .in_group     (in_group[c*GROUP_BITS +: GROUP_BITS]),
      .in_payload   (in_payload),
      .head_request (head_request[c]),
      .head_payload (head_payload[c]),
      .pop          (pop[c]),
      .credit       (in_credit[c])
    );
  end

  // Allocation
  // The two copies have the same inputs, reset and priority state, so their
  // grants are always equal. The west copy drives bits 0 to 127 of every group
  // with valid, stale, lane and tag, and the east copy bits 128 to 255.
  hos_xbar_allocator u_allocator_west (
    .clock   (clk),
    .reset   (reset_q),
    .request (head_request),
    .grant   (grant_west)
  );

  hos_xbar_allocator u_allocator_east (
    .clock   (clk),
    .reset   (reset_q),
    .request (head_request),
    .grant   (grant_east)
  );

  always_comb begin
    pop = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pop = pop | grant_west[g];
    end
  end

  // Switch and output registers
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [PAYLOAD_BITS-1:0] out_payload;

    hos_xbar_output u_output (
      .clock        (clk),
      .reset        (reset_q),
      .test_enable  (scan_en),
      .select_west  (grant_west[g]),
      .select_east  (grant_east[g]),
      .head_payload (head_payload),
      .out_valid    (gather_valid[g]),
      .out_payload  (out_payload)
    );

    assign gather_stale[g] = out_payload[PAYLOAD_BITS-1];
    assign gather_lane[g*LANE_BITS +: LANE_BITS] = out_payload[TAG_BITS+RECORD_BITS +: LANE_BITS];
    assign gather_tag[g*TAG_BITS +: TAG_BITS] = out_payload[RECORD_BITS +: TAG_BITS];
    assign gather_data[g*RECORD_BITS +: RECORD_BITS] = out_payload[RECORD_BITS-1:0];
  end

endmodule

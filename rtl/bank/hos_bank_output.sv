// 4-to-2 output stage
//
// The request fields of each read are registered when it issues. In the next
// cycle the SRAM word of the named sub-bank, or zero for a stale read, goes
// into the channel register, which drives the partition outputs.

module hos_bank_output
  import hos_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  input  logic [CHANNELS-1:0]                         channel_issue,
  input  logic [CHANNELS-1:0][$clog2(SUB_BANKS)-1:0]  channel_subbank,
  input  logic [SUB_BANKS-1:0]                        head_stale,
  input  logic [SUB_BANKS-1:0][GROUP_BITS-1:0]        head_group,
  input  logic [SUB_BANKS-1:0][LANE_BITS-1:0]         head_lane,
  input  logic [SUB_BANKS-1:0][TAG_BITS-1:0]          head_tag,
  input  logic [SUB_BANKS-1:0][RECORD_BITS-1:0]       read_data,

  output logic [CHANNELS-1:0]                         channel_valid,
  output logic [CHANNELS-1:0]                         channel_stale,
  output logic [CHANNELS-1:0][GROUP_BITS-1:0]         channel_group,
  output logic [CHANNELS-1:0][LANE_BITS-1:0]          channel_lane,
  output logic [CHANNELS-1:0][TAG_BITS-1:0]           channel_tag,
  output logic [CHANNELS-1:0][RECORD_BITS-1:0]        channel_data
);

  localparam int SUB_BANK_BITS = $clog2(SUB_BANKS);

  logic [CHANNELS-1:0]                      issued_valid;
  logic [CHANNELS-1:0][SUB_BANK_BITS-1:0]   issued_subbank;
  logic [CHANNELS-1:0]                      issued_stale;
  logic [CHANNELS-1:0][GROUP_BITS-1:0]      issued_group;
  logic [CHANNELS-1:0][LANE_BITS-1:0]       issued_lane;
  logic [CHANNELS-1:0][TAG_BITS-1:0]        issued_tag;

  // Issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= channel_issue;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                   payload_clk;
    logic                   stale_q;
    logic [GROUP_BITS-1:0]  group_q;
    logic [LANE_BITS-1:0]   lane_q;
    logic [TAG_BITS-1:0]    tag_q;
    logic [RECORD_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      issued_subbank[c] <= channel_subbank[c];
      issued_stale[c] <= head_stale[channel_subbank[c]];
      issued_group[c] <= head_group[channel_subbank[c]];
      issued_lane[c] <= head_lane[channel_subbank[c]];
      issued_tag[c] <= head_tag[channel_subbank[c]];
    end

    // Channel register
    // The gate also opens in reset, so that the outputs leave reset at zero.
    hos_clock_gate u_gate (
      .clock       (clk),
      .enable      (issued_valid[c] | rst),
      .test_enable (scan_en),
      .gated_clock (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (rst) begin
        stale_q <= 1'b0;
        group_q <= '0;
        lane_q <= '0;
        tag_q <= '0;
        data_q <= '0;
      end else begin
        stale_q <= issued_stale[c];
        group_q <= issued_group[c];
        lane_q <= issued_lane[c];
        tag_q <= issued_tag[c];
        data_q <= issued_stale[c] ? '0 : read_data[issued_subbank[c]];
      end
    end

    assign channel_stale[c] = stale_q;
    assign channel_group[c] = group_q;
    assign channel_lane[c] = lane_q;
    assign channel_tag[c] = tag_q;
    assign channel_data[c] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= issued_valid;
    end
  end

endmodule

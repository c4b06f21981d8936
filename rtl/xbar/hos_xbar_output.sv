// Switch column and output register of one lane group
module hos_xbar_output
  import hos_pkg::*;
#(
  parameter int PAYLOAD_BITS = 1 + LANE_BITS + TAG_BITS + RECORD_BITS
) (
  input  logic                                        clock,
  input  logic                                        reset,
  input  logic                                        test_enable,
  input  logic [BANK_CHANNELS-1:0]                    select_west,
  input  logic [BANK_CHANNELS-1:0]                    select_east,
  input  logic [BANK_CHANNELS-1:0][PAYLOAD_BITS-1:0]  head_payload,
  output logic                                        out_valid,
  output logic [PAYLOAD_BITS-1:0]                     out_payload
);

  localparam int WEST_BITS = RECORD_BITS / 2;

  logic                    selected;
  logic [PAYLOAD_BITS-1:0] switched;
  logic                    payload_clock;
  logic                    valid_q;
  logic [PAYLOAD_BITS-1:0] payload_q;

  // Switch
  // Data bits 0 to 127 and the control fields follow the west grant, data bits
  // 128 to 255 the east grant.
  always_comb begin
    switched = '0;
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      for (int b = 0; b < PAYLOAD_BITS; b++) begin
        if (b >= WEST_BITS && b < RECORD_BITS) begin
          switched[b] = switched[b] | (select_east[c] & head_payload[c][b]);
        end else begin
          switched[b] = switched[b] | (select_west[c] & head_payload[c][b]);
        end
      end
    end
  end

  assign selected = select_west != '0;

  // Output register
  // The gate also opens in reset so that the payload leaves reset at zero.
  hos_clock_gate u_gate (
    .clock       (clock),
    .enable      (selected | reset),
    .test_enable (test_enable),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload_q <= switched;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= selected;
    end
  end

  assign out_valid = valid_q;
  assign out_payload = payload_q;

endmodule

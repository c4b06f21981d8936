// Switch column and output register of one lane group
module hos_xbar_output
  import hos_pkg::*;
#(
  parameter int PAYLOAD_BITS = 1 + LANE_BITS + TAG_BITS + RECORD_BITS
) (
  input  logic                                        clock,
  input  logic                                        reset,
  input  logic                                        test_enable,
  input  logic [BANK_CHANNELS-1:0]                    select,
  input  logic [BANK_CHANNELS-1:0][PAYLOAD_BITS-1:0]  head_payload,
  output logic                                        out_valid,
  output logic [PAYLOAD_BITS-1:0]                     out_payload
);

  logic                    selected;
  logic [PAYLOAD_BITS-1:0] switched;
  logic                    payload_clock;
  logic                    valid_q;
  logic [PAYLOAD_BITS-1:0] payload_q;

  // Switch
  always_comb begin
    switched = '0;
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      switched = switched | ({PAYLOAD_BITS{select[c]}} & head_payload[c]);
    end
  end

  assign selected = select != '0;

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

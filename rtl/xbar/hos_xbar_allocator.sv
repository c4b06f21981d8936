// Output-port allocator with a rotating priority for each lane group
module hos_xbar_allocator
  import hos_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset,
  input  logic [BANK_CHANNELS-1:0][GROUPS-1:0] request,
  output logic [GROUPS-1:0][BANK_CHANNELS-1:0] grant
);

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [BANK_CHANNELS-1:0] candidates;
    logic [BANK_CHANNELS-1:0] eligible_q;
    logic [BANK_CHANNELS-1:0] masked;
    logic [BANK_CHANNELS-1:0] masked_below;
    logic [BANK_CHANNELS-1:0] candidates_below;
    logic [BANK_CHANNELS-1:0] above_grant;

    for (genvar c = 0; c < BANK_CHANNELS; c++) begin : column
      assign candidates[c] = request[c][g];
    end

    // Channels after the last winner go first, then the lowest candidate wins
    assign masked = candidates & eligible_q;

    assign masked_below[0] = 1'b0;
    assign candidates_below[0] = 1'b0;
    assign above_grant[0] = 1'b0;

    for (genvar c = 1; c < BANK_CHANNELS; c++) begin : prefix
      assign masked_below[c] = masked[c-1:0] != '0;
      assign candidates_below[c] = candidates[c-1:0] != '0;
      assign above_grant[c] = grant[g][c-1:0] != '0;
    end

    assign grant[g] = (masked != '0) ? (masked & ~masked_below) : (candidates & ~candidates_below);

    always_ff @(posedge clock) begin
      if (reset) begin
        eligible_q <= '1;
      end else if (candidates != '0) begin
        eligible_q <= above_grant;
      end
    end
  end

endmodule

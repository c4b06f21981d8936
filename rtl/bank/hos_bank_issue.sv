// Channel selection for the sub-bank reads
//
// Up to two sub-banks issue a read per cycle, each on an output channel that
// still has a crossbar credit. The sub-bank after the last one served has the
// highest priority in the next cycle.

module hos_bank_issue
  import hos_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic [SUB_BANKS-1:0]                      read_request,
  input  logic [CHANNELS-1:0]                       credit_return,
  output logic [SUB_BANKS-1:0]                      read_grant,
  output logic [CHANNELS-1:0]                       channel_issue,
  output logic [CHANNELS-1:0][$clog2(SUB_BANKS)-1:0] channel_subbank
);

  localparam int SUB_BANK_BITS = $clog2(SUB_BANKS);
  localparam int CREDIT_BITS = $clog2(XBAR_BUFFER_DEPTH + 1);

  logic [SUB_BANK_BITS-1:0]                 priority_subbank;
  logic [SUB_BANK_BITS-1:0]                 last_subbank;
  logic [CHANNELS-1:0][CREDIT_BITS-1:0]     credits;
  logic [CHANNELS-1:0]                      channel_open;

  // Grants in rotating order, channel 0 first
  always_comb begin
    logic [CHANNELS-1:0] open;
    open = channel_open;
    read_grant = '0;
    channel_issue = '0;
    channel_subbank = '0;
    last_subbank = priority_subbank;
    for (int step = 0; step < SUB_BANKS; step++) begin
      logic [SUB_BANK_BITS-1:0] s;
      s = priority_subbank + SUB_BANK_BITS'(step);
      if (read_request[s]) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (open[c] && !read_grant[s]) begin
            open[c] = 1'b0;
            read_grant[s] = 1'b1;
            channel_issue[c] = 1'b1;
            channel_subbank[c] = s;
            last_subbank = s;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_subbank <= '0;
    end else if (|read_grant) begin
      priority_subbank <= last_subbank + 1'b1;
    end
  end

  // Crossbar credits
  // A credit is spent in the cycle it comes back, so that five entries cover
  // the five-cycle loop through the crossbar.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    assign channel_open[c] = (credits[c] != '0) | credit_return[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[c] <= CREDIT_BITS'(XBAR_BUFFER_DEPTH);
      end else if (channel_issue[c] && !credit_return[c]) begin
        credits[c] <= credits[c] - 1'b1;
      end else if (!channel_issue[c] && credit_return[c]) begin
        credits[c] <= credits[c] + 1'b1;
      end
    end
  end

endmodule

// Status counter that adds the events of each core cycle
module hos_ring_counter #(
  parameter int EVENTS = 1,
  parameter int WIDTH = 32
) (
  input  logic              clock,
  input  logic              reset,
  input  logic              enable,
  input  logic [EVENTS-1:0] events,
  output logic [WIDTH-1:0]  count
);

  localparam int INCREMENT_BITS = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]         events_q;
  logic [INCREMENT_BITS-1:0] increment;
  logic [WIDTH-1:0]          count_q;

  always_comb begin
    increment = '0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + INCREMENT_BITS'(events_q[i]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      events_q <= '0;
      count_q <= '0;
    end else begin
      events_q <= events & {EVENTS{enable}};
      count_q <= count_q + WIDTH'(increment);
    end
  end

  assign count = count_q;

endmodule

// Held data crossing between two clock domains behind a toggle handshake.
// Whenever the destination has acknowledged the last request, the source loads
// its held register and flips the request toggle, so the destination copy is
// refreshed continuously. The destination loads its copy only when the
// synchronized toggle changes and returns that toggle as the acknowledgement.
module hos_ring_crossing #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held_q;
  logic             request_q;
  logic             acknowledge_seen;
  logic             source_idle;

  logic             request_seen;
  logic             acknowledge_q;
  logic [WIDTH-1:0] copy_q;
  logic             fresh;

  // Source side
  assign source_idle = acknowledge_seen == request_q;

  always_ff @(posedge source_clock) begin
    if (source_reset) begin
      held_q <= RESET_VALUE;
      request_q <= 1'b0;
    end else if (source_idle) begin
      held_q <= source_data;
      request_q <= ~request_q;
    end
  end

  hos_sync u_acknowledge_sync (
    .clock    (source_clock),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_seen)
  );

  // Destination side
  hos_sync u_request_sync (
    .clock    (destination_clock),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  assign fresh = request_seen != acknowledge_q;

  always_ff @(posedge destination_clock) begin
    if (destination_reset) begin
      copy_q <= RESET_VALUE;
      acknowledge_q <= 1'b0;
    end else if (fresh) begin
      copy_q <= held_q;
      acknowledge_q <= request_seen;
    end
  end

  assign destination_data = copy_q;

endmodule

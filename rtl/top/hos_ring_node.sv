// Node of the register ring. Every packet is registered and passed on one ring
// cycle later, and a request for this node leaves as its own response with the
// register's value after the access. CONTROL is kept in the ring domain and the
// status counters in the core domain, and each crosses to the other side as
// held data behind a toggle handshake that is reset by the core reset alone.
module hos_ring_node
  import hos_pkg::*;
(
  input  logic                      ring_clock,
  input  logic                      core_clock,
  input  logic                      ring_reset,
  input  logic                      core_reset_ring,
  input  logic                      core_reset,

  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic                      ring_in_resp,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic                      ring_out_resp,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  input  logic [RING_NODE_BITS-1:0] ring_node_id,

  input  logic [COMMIT_LANES-1:0]   event_allocate,
  input  logic [COMMIT_LANES-1:0]   event_update,
  input  logic [SORT_LANES-1:0]     event_gather,
  input  logic [GROUPS-1:0]         event_stale_gather,
  input  logic [BANKS-1:0]          event_stale_update,

  output logic                      control_count_enable,
  output logic [BANKS-1:0]          control_bank_enable
);

  localparam int COUNTERS = 5;
  localparam int CONTROL_BITS = 1 + BANKS;
  localparam logic [CONTROL_BITS-1:0] CONTROL_RESET = '1;

  localparam logic [RING_ADDR_BITS-1:0] CONTROL_ADDRESS = 0;
  localparam logic [RING_ADDR_BITS-1:0] ALLOCATES_ADDRESS = 1;
  localparam logic [RING_ADDR_BITS-1:0] UPDATES_ADDRESS = 2;
  localparam logic [RING_ADDR_BITS-1:0] GATHERS_ADDRESS = 3;
  localparam logic [RING_ADDR_BITS-1:0] STALE_GATHERS_ADDRESS = 4;
  localparam logic [RING_ADDR_BITS-1:0] STALE_UPDATES_ADDRESS = 5;

  logic [CONTROL_BITS-1:0]                   control_q;
  logic [CONTROL_BITS-1:0]                   control_written;
  logic [CONTROL_BITS-1:0]                   control_after;
  logic [CONTROL_BITS-1:0]                   control_core;
  logic [COUNTERS-1:0][RING_DATA_BITS-1:0]   counts;
  logic [COUNTERS-1:0][RING_DATA_BITS-1:0]   status;

  logic                      request_here;
  logic                      control_write;
  logic [RING_DATA_BITS-1:0] read_value;

  logic                      out_valid_q;
  logic                      out_write_q;
  logic                      out_resp_q;
  logic [RING_NODE_BITS-1:0] out_node_q;
  logic [RING_ADDR_BITS-1:0] out_addr_q;
  logic [RING_DATA_BITS-1:0] out_data_q;

  // Request decode
  assign request_here = ring_in_valid & ~ring_in_resp & (ring_in_node == ring_node_id);

  // CONTROL
  // Writes are refused during the core reset so that both ends of the control
  // crossing leave reset with the same value.
  assign control_write = request_here & ring_in_write & (ring_in_addr == CONTROL_ADDRESS) & ~ring_reset & ~core_reset_ring;
  assign control_written = {ring_in_data[7:4], ring_in_data[0]};
  assign control_after = control_write ? control_written : control_q;

  always_ff @(posedge ring_clock) begin
    if (core_reset_ring) begin
      control_q <= CONTROL_RESET;
    end else if (control_write) begin
      control_q <= control_written;
    end
  end

  // Read value after the access
  always_comb begin
    case (ring_in_addr)
      CONTROL_ADDRESS:       read_value = {24'b0, control_after[CONTROL_BITS-1:1], 3'b0, control_after[0]};
      ALLOCATES_ADDRESS:     read_value = status[0];
      UPDATES_ADDRESS:       read_value = status[1];
      GATHERS_ADDRESS:       read_value = status[2];
      STALE_GATHERS_ADDRESS: read_value = status[3];
      STALE_UPDATES_ADDRESS: read_value = status[4];
      default:               read_value = '0;
    endcase
  end

  // Ring pipeline
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clock) begin
    out_write_q <= ring_in_write;
    out_resp_q <= ring_in_resp | request_here;
    out_node_q <= ring_in_node;
    out_addr_q <= ring_in_addr;
    out_data_q <= request_here ? read_value : ring_in_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_write = out_write_q;
  assign ring_out_resp = out_resp_q;
  assign ring_out_node = out_node_q;
  assign ring_out_addr = out_addr_q;
  assign ring_out_data = out_data_q;

  // Control to the core
  hos_ring_crossing #(
    .WIDTH       (CONTROL_BITS),
    .RESET_VALUE (CONTROL_RESET)
  ) u_control_crossing (
    .source_clock      (ring_clock),
    .source_reset      (core_reset_ring),
    .source_data       (control_q),
    .destination_clock (core_clock),
    .destination_reset (core_reset),
    .destination_data  (control_core)
  );

  assign control_count_enable = control_core[0];
  assign control_bank_enable = control_core[CONTROL_BITS-1:1];

  // Status counters
  hos_ring_counter #(.EVENTS(COMMIT_LANES)) u_allocates (
    .clock  (core_clock),
    .reset  (core_reset),
    .enable (control_count_enable),
    .events (event_allocate),
    .count  (counts[0])
  );

  hos_ring_counter #(.EVENTS(COMMIT_LANES)) u_updates (
    .clock  (core_clock),
    .reset  (core_reset),
    .enable (control_count_enable),
    .events (event_update),
    .count  (counts[1])
  );

  hos_ring_counter #(.EVENTS(SORT_LANES)) u_gathers (
    .clock  (core_clock),
    .reset  (core_reset),
    .enable (control_count_enable),
    .events (event_gather),
    .count  (counts[2])
  );

  hos_ring_counter #(.EVENTS(GROUPS)) u_stale_gathers (
    .clock  (core_clock),
    .reset  (core_reset),
    .enable (control_count_enable),
    .events (event_stale_gather),
    .count  (counts[3])
  );

  hos_ring_counter #(.EVENTS(BANKS)) u_stale_updates (
    .clock  (core_clock),
    .reset  (core_reset),
    .enable (control_count_enable),
    .events (event_stale_update),
    .count  (counts[4])
  );

  // Status to the ring
  hos_ring_crossing #(
    .WIDTH (COUNTERS * RING_DATA_BITS)
  ) u_status_crossing (
    .source_clock      (core_clock),
    .source_reset      (core_reset),
    .source_data       (counts),
    .destination_clock (ring_clock),
    .destination_reset (core_reset_ring),
    .destination_data  (status)
  );

endmodule

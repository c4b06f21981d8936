// Input buffer of one bank channel, a ring of entries read through a one-hot
// read pointer. The bank's pins go straight to the entry flops, so the entry
// to write is chosen from registers alone: every cycle the one after the last
// record is written unless the buffer is full, and in_valid is captured beside
// it to say whether that write was a record. The bank's credits keep a record
// from arriving while every entry is held.
module hos_xbar_buffer
  import hos_pkg::*;
#(
  parameter int DEPTH = XBAR_BUFFER_DEPTH,
  parameter int PAYLOAD_BITS = 1 + LANE_BITS + TAG_BITS + RECORD_BITS
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic                    in_valid,
  input  logic [GROUP_BITS-1:0]   in_group,
  input  logic [PAYLOAD_BITS-1:0] in_payload,

  output logic [GROUPS-1:0]       head_request,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  input  logic                    pop,

  output logic                    credit
);

  logic [DEPTH-1:0] last_write_q;
  logic             arrived_q;
  logic [DEPTH-1:0] read_pointer_q;
  logic [DEPTH-1:0] count_q;
  logic             credit_q;

  logic [DEPTH-1:0] held;
  logic             full;
  logic             head_valid;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_enable;

  logic [PAYLOAD_BITS-1:0] entry_payload [DEPTH];
  logic [GROUPS-1:0]       entry_request [DEPTH];
  logic [GROUPS-1:0]       head_group_request;

  // Occupancy
  // Counts are kept as thermometer codes to keep the adder off the pop path.
  // count_q leaves out the record that arrived at the last edge.
  assign held = arrived_q ? {count_q[DEPTH-2:0], 1'b1} : count_q;
  assign full = held[DEPTH-1];
  assign head_valid = held[0];

  // Write position
  assign write_pointer = arrived_q ? {last_write_q[DEPTH-2:0], last_write_q[DEPTH-1]} : last_write_q;
  assign write_enable = write_pointer & {DEPTH{~full}};

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic                    entry_clock;
    logic [PAYLOAD_BITS-1:0] payload;
    logic [GROUP_BITS-1:0]   group;

    hos_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable[e]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      payload <= in_payload;
      group <= in_group;
    end

    assign entry_payload[e] = payload;

    for (genvar g = 0; g < GROUPS; g++) begin : decode
      assign entry_request[e][g] = group == GROUP_BITS'(g);
    end
  end

  // Head
  // Each entry's group is decoded beside its flops, so the read pointer only
  // selects a request that is already one-hot.
  always_comb begin
    head_payload = '0;
    head_group_request = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_payload = head_payload | ({PAYLOAD_BITS{read_pointer_q[e]}} & entry_payload[e]);
      head_group_request = head_group_request | ({GROUPS{read_pointer_q[e]}} & entry_request[e]);
    end
  end

  assign head_request = head_group_request & {GROUPS{head_valid}};

  // Pointers and count
  // arrived_q has no reset so that in_valid meets its flop directly. The bank
  // holds channel_valid low through the same core reset.
  always_ff @(posedge clock) begin
    arrived_q <= in_valid;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      last_write_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      last_write_q <= write_pointer;
      count_q <= pop ? {1'b0, held[DEPTH-1:1]} : held;
      credit_q <= pop;
      if (pop) begin
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
      end
    end
  end

  assign credit = credit_q;

endmodule

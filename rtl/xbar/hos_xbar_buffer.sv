// Input buffer of one bank channel, a ring of entries read through a one-hot
// read pointer. The bank's pins go straight to the entry flops, so the entry
// to write is chosen from registers alone: every cycle the one after the last
// record is written unless the buffer is full, and in_valid is captured beside
// it to say whether that write was a record. The head's group request is kept
// in its own register, worked out a cycle ahead from the entries, the pointers,
// the arriving record and the pop, so that the allocator starts from flops.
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

  logic [DEPTH-1:0]  last_write_q;
  logic              arrived_q;
  logic [DEPTH-1:0]  read_pointer_q;
  logic [DEPTH-1:0]  payload_pointer_q;
  logic [DEPTH-1:0]  count_q;
  logic [GROUPS-1:0] head_request_q;
  logic              credit_q;

  logic [DEPTH-1:0] held;
  logic             full;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_enable;

  logic [PAYLOAD_BITS-1:0] entry_payload [DEPTH];
  logic [GROUPS-1:0]       entry_request [DEPTH];

  logic [DEPTH-1:0]        next_pointer;
  logic [GROUPS-1:0]       arriving_request;
  logic [GROUPS-1:0]       stay_request;
  logic [GROUPS-1:0]       advance_request;
  logic                    stay_written;
  logic [GROUPS-1:0]       stay_entry;
  logic                    advance_written;
  logic [GROUPS-1:0]       stay_head;
  logic [GROUPS-1:0]       advance_head;

  // Occupancy
  // Counts are kept as thermometer codes to keep the adder off the pop path.
  // count_q leaves out the record that arrived at the last edge.
  assign held = arrived_q ? {count_q[DEPTH-2:0], 1'b1} : count_q;
  assign full = held[DEPTH-1];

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

  // Head payload
  // The payload mux has its own copy of the read pointer, which keeps its wide
  // fan-out off the request path.
  always_comb begin
    head_payload = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_payload = head_payload | ({PAYLOAD_BITS{payload_pointer_q[e]}} & entry_payload[e]);
    end
  end

  // Head request for the next cycle
  // We form the head after a hold and the head after a pop, and the pop picks
  // one at the flop. Each is the arriving group if its entry is written in this
  // cycle, else the entry's stored request. The pins and the pop both arrive
  // late, so they are kept to the last two levels.
  //
  // The write position is always the read pointer plus the records held, so a
  // written head entry means the buffer was empty up to it, and an entry that
  // is not written holds a record. This holds only while the bank keeps to its
  // credits; an overflow, which already loses a record, can now also leave a
  // wrong head request.
  assign next_pointer = {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};

  for (genvar g = 0; g < GROUPS; g++) begin : arrival
    assign arriving_request[g] = in_valid && in_group == GROUP_BITS'(g);
  end

  always_comb begin
    stay_request = '0;
    advance_request = '0;
    for (int e = 0; e < DEPTH; e++) begin
      stay_request = stay_request | ({GROUPS{read_pointer_q[e]}} & entry_request[e]);
      advance_request = advance_request | ({GROUPS{next_pointer[e]}} & entry_request[e]);
    end
  end

  // A reset puts the read pointer on entry 0 and clears the count, but the
  // unreset arrived_q can still mark a record there.
  always_comb begin
    if (reset) begin
      stay_written = write_enable[0];
      stay_entry = entry_request[0] & {GROUPS{in_valid}};
    end else begin
      stay_written = (read_pointer_q & write_enable) != '0;
      stay_entry = stay_request;
    end
  end

  assign advance_written = (next_pointer & write_enable) != '0;

  assign stay_head = stay_written ? arriving_request : stay_entry;
  assign advance_head = advance_written ? arriving_request : advance_request;

  always_ff @(posedge clock) begin
    head_request_q <= (pop && !reset) ? advance_head : stay_head;
  end

  assign head_request = head_request_q;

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
      payload_pointer_q <= DEPTH'(1);
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      last_write_q <= write_pointer;
      count_q <= pop ? {1'b0, held[DEPTH-1:1]} : held;
      credit_q <= pop;
      if (pop) begin
        read_pointer_q <= next_pointer;
        payload_pointer_q <= {payload_pointer_q[DEPTH-2:0], payload_pointer_q[DEPTH-1]};
      end
    end
  end

  assign credit = credit_q;

endmodule

// Read queue of one sub-bank
//
// Both request channels can push into the queue in one cycle, channel 0 first.
// Each entry remembers which write-queue entries held a write to its row when
// it arrived. Those bits clear as the writes leave, and the head read waits
// while any remains, so a gather never overtakes an older commit to its slot.
// Keeping that set per entry takes the row comparison out of the arbiter's path.

module hos_bank_read_queue
  import hos_pkg::*;
#(
  parameter int DEPTH = READ_QUEUE_DEPTH,
  parameter int WRITE_DEPTH = QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [CHANNELS-1:0]                   push,
  input  logic [CHANNELS-1:0][ROW_BITS-1:0]     push_row,
  input  logic [CHANNELS-1:0]                   push_stale,
  input  logic [CHANNELS-1:0]                   push_release,
  input  logic [CHANNELS-1:0][GROUP_BITS-1:0]   push_group,
  input  logic [CHANNELS-1:0][LANE_BITS-1:0]    push_lane,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]     push_tag,
  input  logic                                  pop,
  input  logic [WRITE_DEPTH-1:0]                write_live,
  input  logic [WRITE_DEPTH-1:0][ROW_BITS-1:0]  write_row,
  input  logic [WRITE_DEPTH-1:0]                write_leave,
  output logic                                  head_valid,
  output logic                                  head_blocked,
  output logic [ROW_BITS-1:0]                   head_row,
  output logic                                  head_stale,
  output logic                                  head_release,
  output logic [GROUP_BITS-1:0]                 head_group,
  output logic [LANE_BITS-1:0]                  head_lane,
  output logic [TAG_BITS-1:0]                   head_tag
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]              write_pointer;
  logic [POINTER_BITS-1:0]              second_pointer;
  logic [POINTER_BITS-1:0]              channel1_pointer;
  logic [POINTER_BITS-1:0]              read_pointer;
  logic [DEPTH-1:0]                     valid;
  logic [DEPTH-1:0][ROW_BITS-1:0]       row;
  logic [DEPTH-1:0]                     stale;
  logic [DEPTH-1:0]                     release_slot;
  logic [DEPTH-1:0][GROUP_BITS-1:0]     group;
  logic [DEPTH-1:0][LANE_BITS-1:0]      lane;
  logic [DEPTH-1:0][TAG_BITS-1:0]       tag;
  logic [DEPTH-1:0][WRITE_DEPTH-1:0]    blockers;
  logic [CHANNELS-1:0][WRITE_DEPTH-1:0] push_blockers;
  logic [DEPTH-1:0]                     load0;
  logic [DEPTH-1:0]                     load1;
  logic [DEPTH-1:0]                     head_select;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign second_pointer = advance(write_pointer);
  assign channel1_pointer = push[0] ? second_pointer : write_pointer;

  // Older writes to the pushed row
  // A stale read waits for them too, because the stale mark arrives late in
  // the cycle and would otherwise sit on this path.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_match
    for (genvar w = 0; w < WRITE_DEPTH; w++) begin : g_write
      assign push_blockers[c][w] = write_live[w] & ~write_leave[w] & (write_row[w] == push_row[c]);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign load0[e] = push[0] & (write_pointer == POINTER_BITS'(e));
    assign load1[e] = push[1] & (channel1_pointer == POINTER_BITS'(e));
    assign head_select[e] = read_pointer == POINTER_BITS'(e);

    always_ff @(posedge clk) begin
      if (load0[e]) begin
        row[e] <= push_row[0];
        stale[e] <= push_stale[0];
        release_slot[e] <= push_release[0];
        group[e] <= push_group[0];
        lane[e] <= push_lane[0];
        tag[e] <= push_tag[0];
        blockers[e] <= push_blockers[0];
      end else if (load1[e]) begin
        row[e] <= push_row[1];
        stale[e] <= push_stale[1];
        release_slot[e] <= push_release[1];
        group[e] <= push_group[1];
        lane[e] <= push_lane[1];
        tag[e] <= push_tag[1];
        blockers[e] <= push_blockers[1];
      end else begin
        blockers[e] <= blockers[e] & ~write_leave;
      end
    end
  end

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid <= '0;
    end else begin
      if (push[0] & push[1]) begin
        write_pointer <= advance(second_pointer);
      end else if (push[0] | push[1]) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      valid <= (valid | load0 | load1) & ~(head_select & {DEPTH{pop}});
    end
  end

  // Head
  assign head_valid = valid[read_pointer];
  assign head_blocked = |blockers[read_pointer];
  assign head_row = row[read_pointer];
  assign head_stale = stale[read_pointer];
  assign head_release = release_slot[read_pointer];
  assign head_group = group[read_pointer];
  assign head_lane = lane[read_pointer];
  assign head_tag = tag[read_pointer];

endmodule

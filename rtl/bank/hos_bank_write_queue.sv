// Write queue of one sub-bank
//
// Commits wait here in arrival order until the arbiter gives them the SRAM.
// Each entry sits behind its own clock gate, so its 271 flops only clock when
// the entry is loaded. A stale update is queued with its drop mark set and
// leaves from the head without an SRAM cycle, so that its credit returns in
// order with the others.

module hos_bank_write_queue
  import hos_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                push,
  input  logic [ROW_BITS-1:0]                 push_row,
  input  logic [WORDS-1:0]                    push_mask,
  input  logic [RECORD_BITS-1:0]              push_data,
  input  logic                                push_drop,
  input  logic                                pop,
  output logic                                head_valid,
  output logic                                head_drop,
  output logic [ROW_BITS-1:0]                 head_row,
  output logic [WORDS-1:0]                    head_mask,
  output logic [RECORD_BITS-1:0]              head_data,
  output logic [DEPTH-1:0]                    head_select,
  output logic [DEPTH-1:0]                    entry_live,
  output logic [DEPTH-1:0][ROW_BITS-1:0]      entry_row
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0]                 drop;
  logic [DEPTH-1:0][WORDS-1:0]      mask;
  logic [DEPTH-1:0][RECORD_BITS-1:0] data;
  logic [DEPTH-1:0]                 load;

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      valid <= (valid | load) & ~(head_select & {DEPTH{pop}});
    end
  end

  // Gated entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [ROW_BITS-1:0]    row_q;
    logic [WORDS-1:0]       mask_q;
    logic [RECORD_BITS-1:0] data_q;
    logic                   drop_q;

    assign load[e] = push & (write_pointer == POINTER_BITS'(e));

    hos_clock_gate u_gate (
      .clock       (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clock (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q <= push_row;
      mask_q <= push_mask;
      data_q <= push_data;
      drop_q <= push_drop;
    end

    assign entry_row[e] = row_q;
    assign mask[e] = mask_q;
    assign data[e] = data_q;
    assign drop[e] = drop_q;

    assign head_select[e] = read_pointer == POINTER_BITS'(e);
  end

  assign entry_live = valid & ~drop;

  // Head
  assign head_valid = valid[read_pointer];
  assign head_drop = drop[read_pointer];
  assign head_row = entry_row[read_pointer];
  assign head_mask = mask[read_pointer];
  assign head_data = data[read_pointer];

endmodule

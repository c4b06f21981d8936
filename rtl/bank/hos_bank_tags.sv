// Slot state of the bank: allocated bits, generations and the handle check
//
// Both request channels and the commit are checked in one cycle, in that
// order. A release on channel 0 advances its slot's generation at the check,
// and the comparison against channel 1 and the commit forwards that, so a
// second use of the old handle in the same cycle is already stale. The new
// generation is written into the table one cycle later and forwarded to the
// checks of that cycle, which keeps the check result off the write enables of
// all 256 entries. A slot stays allocated until its release read has gone to
// the SRAM.

module hos_bank_tags
  import hos_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [CHANNELS-1:0]                  request_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]   request_slot,
  input  logic [CHANNELS-1:0][GEN_BITS-1:0]    request_generation,
  input  logic [CHANNELS-1:0]                  request_release,
  output logic [CHANNELS-1:0]                  request_stale,

  input  logic                                 commit_valid,
  input  logic                                 commit_alloc,
  input  logic [SLOT_BITS-1:0]                 commit_slot,
  input  logic [GEN_BITS-1:0]                  commit_generation,
  output logic                                 commit_stale,

  input  logic [SUB_BANKS-1:0]                 free_valid,
  input  logic [SUB_BANKS-1:0][ROW_BITS-1:0]   free_row,

  input  logic [SUB_BANKS-1:0][ROW_BITS-1:0]   lookup_row,
  output logic [SUB_BANKS-1:0][GEN_BITS-1:0]   lookup_generation,
  output logic [SUB_BANKS*ROWS-1:0]            allocated
);

  localparam int SLOTS = SUB_BANKS * ROWS;
  localparam int SUB_BANK_BITS = SLOT_BITS - ROW_BITS;

  logic [SLOTS-1:0][GEN_BITS-1:0] generation;
  logic [CHANNELS-1:0]            pending_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0] pending_slot;
  logic [CHANNELS-1:0][GEN_BITS-1:0]  pending_generation;
  logic [CHANNELS-1:0][GEN_BITS-1:0]  request_current;
  logic [GEN_BITS-1:0]            commit_current;
  logic [CHANNELS-1:0]            request_hit;
  logic [CHANNELS-1:0]            advance;
  logic [CHANNELS-1:0][GEN_BITS-1:0] advanced_generation;
  logic                           commit_hit;
  logic                           same_request_slot;
  logic [CHANNELS-1:0]            commit_after_release;

  // Table read with the releases of the cycle before
  function automatic logic [GEN_BITS-1:0] current_generation(input logic [SLOT_BITS-1:0] slot);
    logic [GEN_BITS-1:0] value;
    value = generation[slot];
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending_valid[c] && pending_slot[c] == slot) begin
        value = pending_generation[c];
      end
    end
    return value;
  endfunction

  // Handle check in channel order, then the commit
  for (genvar c = 0; c < CHANNELS; c++) begin : g_hit
    assign request_current[c] = current_generation(request_slot[c]);
    assign request_hit[c] = allocated[request_slot[c]] & (request_current[c] == request_generation[c]);
    assign advanced_generation[c] = request_generation[c] + 1'b1;
    assign commit_after_release[c] = advance[c] & (request_slot[c] == commit_slot);
  end

  assign same_request_slot = request_slot[0] == request_slot[1];

  assign request_stale[0] = ~request_hit[0];
  assign advance[0] = request_valid[0] & request_release[0] & request_hit[0];
  assign request_stale[1] = ~request_hit[1] | (advance[0] & same_request_slot);
  assign advance[1] = request_valid[1] & request_release[1] & ~request_stale[1];

  assign commit_current = current_generation(commit_slot);
  assign commit_hit = allocated[commit_slot] & (commit_current == commit_generation);
  assign commit_stale = ~commit_hit | (|commit_after_release);

  // Generations
  // A passing release carries the slot's own generation, so the new value
  // comes from the request and not from the table read.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot <= request_slot;
    pending_generation <= advanced_generation;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        generation[slot] <= '0;
      end else if (pending_valid[0] && pending_slot[0] == SLOT_BITS'(slot)) begin
        generation[slot] <= pending_generation[0];
      end else if (pending_valid[1] && pending_slot[1] == SLOT_BITS'(slot)) begin
        generation[slot] <= pending_generation[1];
      end
    end
  end

  // Allocated bits
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        allocated[slot] <= 1'b0;
      end else if (commit_valid && commit_alloc && commit_slot == SLOT_BITS'(slot)) begin
        allocated[slot] <= 1'b1;
      end else if (free_valid[slot / ROWS] && free_row[slot / ROWS] == ROW_BITS'(slot % ROWS)) begin
        allocated[slot] <= 1'b0;
      end
    end
  end

  // Generations of the offer candidates
  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_lookup
    assign lookup_generation[s] = generation[{SUB_BANK_BITS'(s), lookup_row[s]}];
  end

endmodule

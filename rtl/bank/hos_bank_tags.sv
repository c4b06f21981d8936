// Slot state of the bank: allocated bits, generations and the handle check
//
// The table is read in the port-register cycle for both request slots and the
// commit slot, and the entries of the addressed row in all four sub-banks are
// registered. In the next cycle the handles are compared in the order channel
// 0, channel 1, commit, so that a release on channel 0 makes the same handle
// stale on channel 1 and on the commit. A passing release is written into the
// table one cycle after its check, so the check also treats every slot
// released in the two cycles before as stale. An allocate sets its slot's bit
// in the port-register cycle, and a slot is freed when its release read has
// gone to the SRAM.

module hos_bank_tags
  import hos_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst,

  input  logic [CHANNELS:0][SLOT_BITS-1:0]                   lookup_slot,
  input  logic [CHANNELS:0][SUB_BANKS-1:0][ROW_BITS-1:0]     lookup_row,

  input  logic [CHANNELS-1:0]                                request_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]                 request_slot,
  input  logic [CHANNELS-1:0][GEN_BITS-1:0]                  request_generation,
  input  logic [CHANNELS-1:0]                                request_release,
  output logic [CHANNELS-1:0]                                request_stale,

  input  logic [SLOT_BITS-1:0]                               commit_slot,
  input  logic [GEN_BITS-1:0]                                commit_generation,
  output logic                                               commit_stale,

  input  logic                                               allocate,
  input  logic [SLOT_BITS-1:0]                               allocate_slot,
  input  logic [SUB_BANKS-1:0]                               free_valid,
  input  logic [SUB_BANKS-1:0][ROW_BITS-1:0]                 free_row,

  input  logic [SUB_BANKS-1:0][ROW_BITS-1:0]                 candidate_row,
  output logic [SUB_BANKS-1:0][GEN_BITS-1:0]                 candidate_generation,
  output logic [SUB_BANKS*ROWS-1:0]                          allocated
);

  localparam int SLOTS = SUB_BANKS * ROWS;
  localparam int SUB_BANK_BITS = SLOT_BITS - ROW_BITS;
  localparam int PORTS = CHANNELS + 1;

  logic [SLOTS-1:0][GEN_BITS-1:0]                    generation;
  logic [PORTS-1:0][SUB_BANKS-1:0][GEN_BITS-1:0]     table_generation;
  logic [PORTS-1:0][SUB_BANKS-1:0]                   table_allocated;
  logic [PORTS-1:0]                                  released_before;
  logic [PORTS-1:0][CHANNELS-1:0]                    follows_check;
  logic [PORTS-1:0][SLOT_BITS-1:0]                   check_slot;
  logic [PORTS-1:0][GEN_BITS-1:0]                    check_generation;
  logic [PORTS-1:0][SUB_BANK_BITS-1:0]               check_subbank;
  logic [PORTS-1:0]                                  recent_release;
  logic [PORTS-1:0]                                  hit;

  logic [CHANNELS-1:0]                               pending_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]                pending_slot;
  logic [CHANNELS-1:0][GEN_BITS-1:0]                 pending_generation;

  logic [CHANNELS-1:0]                               advance;
  logic [CHANNELS-1:0][GEN_BITS-1:0]                 advanced_generation;
  logic                                              same_request_slot;
  logic [CHANNELS-1:0]                               commit_after_release;

  // Table read
  // Each port has its own copy of the row per sub-bank, so that one select
  // register drives 64 entries and not 256. The sub-bank is chosen in the
  // check cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SUB_BANKS; s++) begin
        table_generation[p][s] <= generation[{SUB_BANK_BITS'(s), lookup_row[p][s]}];
        table_allocated[p][s] <= allocated[{SUB_BANK_BITS'(s), lookup_row[p][s]}];
      end
    end
  end

  // Releases that the table read misses
  // A release checked one cycle before the read is still in pending_slot and
  // reaches the table one cycle too late. A release checked in the same cycle
  // as the read is known only in the check cycle, so the read registers the
  // slot comparison and the check adds the release's outcome.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      released_before[p] <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pending_valid[c] && pending_slot[c] == lookup_slot[p]) begin
          released_before[p] <= 1'b1;
        end
        follows_check[p][c] <= request_slot[c] == lookup_slot[p];
      end
    end
  end

  // Handle check
  // A slot released in the two cycles before cannot have a valid handle yet,
  // because its next generation is handed out only after the slot has been
  // freed and offered again. A match with such a release is therefore stale.
  assign check_slot = {commit_slot, request_slot};
  assign check_generation = {commit_generation, request_generation};

  for (genvar p = 0; p < PORTS; p++) begin : g_hit
    assign check_subbank[p] = check_slot[p][ROW_BITS +: SUB_BANK_BITS];
    assign recent_release[p] = released_before[p] | (|(pending_valid & follows_check[p]));
    assign hit[p] = table_allocated[p][check_subbank[p]] & ~recent_release[p] & (table_generation[p][check_subbank[p]] == check_generation[p]);
  end

  // Handle check in channel order, then the commit
  for (genvar c = 0; c < CHANNELS; c++) begin : g_advance
    assign advanced_generation[c] = request_generation[c] + 1'b1;
    assign commit_after_release[c] = advance[c] & (request_slot[c] == commit_slot);
  end

  assign same_request_slot = request_slot[0] == request_slot[1];

  assign request_stale[0] = ~hit[0];
  assign advance[0] = request_valid[0] & request_release[0] & hit[0];
  assign request_stale[1] = ~hit[1] | (advance[0] & same_request_slot);
  assign advance[1] = request_valid[1] & request_release[1] & ~request_stale[1];

  assign commit_stale = ~hit[CHANNELS] | (|commit_after_release);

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
      end else if (allocate && allocate_slot == SLOT_BITS'(slot)) begin
        allocated[slot] <= 1'b1;
      end else if (free_valid[slot / ROWS] && free_row[slot / ROWS] == ROW_BITS'(slot % ROWS)) begin
        allocated[slot] <= 1'b0;
      end
    end
  end

  // Generations of the offer candidates
  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_candidate
    assign candidate_generation[s] = generation[{SUB_BANK_BITS'(s), candidate_row[s]}];
  end

endmodule

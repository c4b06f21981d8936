// Offers of free slots to the commit front end
//
// The bank keeps three offers of free slots, each with that slot's generation.
// An allocate that names an offer clears its valid bit, and in the following
// cycles the lowest invalid offer is refilled, one per cycle. A refill prefers
// a sub-bank that no valid offer holds, but takes a held one when no other has
// a free row, so that the offers stay full while the free slots lie in one or
// two sub-banks. Candidates are the lowest free row of each sub-bank, searched
// in two cycles ahead of the refill, first within each block of eight rows and
// then across the blocks.
//
// The search leaves out every row that a valid offer holds and the two
// candidates of each sub-bank already on their way to a refill: the one that
// the refill can take in this cycle and the one that the second cycle of the
// search is forming. A candidate therefore never names a slot that an offer
// holds or that a refill took in the two cycles before, and a sub-bank can be
// refilled in every cycle. A candidate that no refill takes is left out of one
// search only and found again by the next. Once an offer is allocated, its
// allocated bit (set at the edge that clears the offer) masks the slot.

module hos_bank_offers
  import hos_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  commit_valid,
  input  logic                                  commit_alloc,
  input  logic [SLOT_BITS-1:0]                  commit_slot,
  input  logic [SUB_BANKS*ROWS-1:0]             allocated,

  output logic [SUB_BANKS-1:0][ROW_BITS-1:0]    lookup_row,
  input  logic [SUB_BANKS-1:0][GEN_BITS-1:0]    candidate_generation,

  output logic [OFFERS-1:0]                     port_valid,
  output logic [OFFERS-1:0][SLOT_BITS-1:0]      port_slot,
  output logic [OFFERS-1:0][GEN_BITS-1:0]       offer_generation
);

  localparam int SUB_BANK_BITS = SLOT_BITS - ROW_BITS;
  localparam int BLOCK_ROWS = 8;
  localparam int BLOCK_ROW_BITS = $clog2(BLOCK_ROWS);
  localparam int BLOCKS = ROWS / BLOCK_ROWS;

  logic [OFFERS-1:0]                      offer_valid;
  logic [OFFERS-1:0][SLOT_BITS-1:0]       offer_slot;
  logic [SUB_BANKS-1:0]                   candidate_valid;
  logic [SUB_BANKS-1:0][ROW_BITS-1:0]     candidate_row;
  logic [SUB_BANKS-1:0][BLOCKS-1:0]                 block_free;
  logic [SUB_BANKS-1:0][BLOCKS-1:0][BLOCK_ROW_BITS-1:0] block_row;
  logic [SUB_BANKS-1:0][BLOCKS-1:0]                 block_valid;
  logic [SUB_BANKS-1:0][BLOCKS-1:0][BLOCK_ROW_BITS-1:0] block_row_q;
  logic [SUB_BANKS-1:0]                   search_valid;
  logic [SUB_BANKS-1:0][ROW_BITS-1:0]     search_row;
  logic [OFFERS-1:0]                      consumed;
  logic [OFFERS-1:0][SUB_BANK_BITS-1:0]   offer_subbank;
  logic [SUB_BANKS-1:0]                   held;
  logic [SUB_BANKS-1:0]                   spread;
  logic [SUB_BANKS-1:0]                   open;
  logic [OFFERS-1:0][SUB_BANK_BITS-1:0]   choice;
  logic [OFFERS-1:0]                      refill;
  logic [OFFERS-1:0]                      next_valid;
  logic [OFFERS-1:0][SLOT_BITS-1:0]       next_slot;
  logic [OFFERS-1:0][GEN_BITS-1:0]        next_generation;

  function automatic logic [SUB_BANK_BITS-1:0] subbank_after(input logic [SUB_BANK_BITS-1:0] subbank, input logic [SUB_BANK_BITS-1:0] step);
    return subbank + step;
  endfunction

  // Candidate search, lowest free row of each block
  always_comb begin
    for (int s = 0; s < SUB_BANKS; s++) begin
      logic [ROWS-1:0] free;
      free = ~allocated[s*ROWS +: ROWS];
      for (int k = 0; k < OFFERS; k++) begin
        if (offer_valid[k] && offer_slot[k][ROW_BITS +: SUB_BANK_BITS] == SUB_BANK_BITS'(s)) begin
          free[offer_slot[k][ROW_BITS-1:0]] = 1'b0;
        end
      end
      // The candidate that a refill can take in this cycle
      if (candidate_valid[s]) begin
        free[candidate_row[s]] = 1'b0;
      end
      // The candidate that the second cycle of the search is forming: the
      // registered row of the lowest block with a free row
      for (int b = 0; b < BLOCKS; b++) begin
        logic lower;
        lower = 1'b0;
        for (int l = 0; l < b; l++) begin
          lower = lower | block_valid[s][l];
        end
        if (block_valid[s][b] && !lower) begin
          free[b*BLOCK_ROWS + int'(block_row_q[s][b])] = 1'b0;
        end
      end
      for (int b = 0; b < BLOCKS; b++) begin
        block_free[s][b] = |free[b*BLOCK_ROWS +: BLOCK_ROWS];
        block_row[s][b] = '0;
        for (int r = BLOCK_ROWS - 1; r >= 0; r--) begin
          if (free[b*BLOCK_ROWS + r]) begin
            block_row[s][b] = BLOCK_ROW_BITS'(r);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
    end else begin
      block_valid <= block_free;
    end
  end

  always_ff @(posedge clk) begin
    block_row_q <= block_row;
  end

  // Candidate search, lowest block
  always_comb begin
    for (int s = 0; s < SUB_BANKS; s++) begin
      search_valid[s] = |block_valid[s];
      search_row[s] = '0;
      for (int b = BLOCKS - 1; b >= 0; b--) begin
        if (block_valid[s][b]) begin
          search_row[s] = {BLOCK_ROW_BITS'(b), block_row_q[s][b]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= search_valid;
    end
  end

  // The table read gets its own copy of the row, which keeps its 64-entry
  // select off the flops that the refill reads.
  always_ff @(posedge clk) begin
    candidate_row <= search_row;
    lookup_row <= search_row;
  end

  // Consumed offers
  // An allocate only clears its offer, and the refill follows in a later
  // cycle, because the slot compare and the refill did not fit in one cycle.
  always_comb begin
    for (int k = 0; k < OFFERS; k++) begin
      consumed[k] = commit_valid & commit_alloc & offer_valid[k] & (commit_slot == offer_slot[k]);
    end
  end

  // Sub-banks open for a refill
  always_comb begin
    held = '0;
    for (int k = 0; k < OFFERS; k++) begin
      offer_subbank[k] = offer_slot[k][ROW_BITS +: SUB_BANK_BITS];
      if (offer_valid[k]) begin
        held[offer_subbank[k]] = 1'b1;
      end
    end
  end

  assign spread = candidate_valid & ~held;
  assign open = |spread ? spread : candidate_valid;

  // Refill of the lowest invalid offer
  // Each offer tries the sub-banks after its last one first, which spreads
  // the allocates over the four write queues.
  always_comb begin
    logic found;
    found = 1'b0;
    for (int k = 0; k < OFFERS; k++) begin
      choice[k] = offer_subbank[k];
      for (int step = SUB_BANKS; step >= 1; step--) begin
        if (open[subbank_after(offer_subbank[k], SUB_BANK_BITS'(step))]) begin
          choice[k] = subbank_after(offer_subbank[k], SUB_BANK_BITS'(step));
        end
      end
      refill[k] = !offer_valid[k] && !found && (|open);
      found = found || !offer_valid[k];
    end
  end

  always_comb begin
    for (int k = 0; k < OFFERS; k++) begin
      next_valid[k] = (offer_valid[k] & ~consumed[k]) | refill[k];
      next_slot[k] = refill[k] ? {choice[k], candidate_row[choice[k]]} : offer_slot[k];
      next_generation[k] = refill[k] ? candidate_generation[choice[k]] : offer_generation[k];
    end
  end

  // Offer k leaves reset naming sub-bank k, where its rotation starts
  // The ports get their own copy of valid and slot, so that the search and
  // refill logic does not load the flops that drive the partition pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= '0;
      port_valid <= '0;
      offer_generation <= '0;
      for (int k = 0; k < OFFERS; k++) begin
        offer_slot[k] <= {SUB_BANK_BITS'(k), ROW_BITS'(0)};
        port_slot[k] <= {SUB_BANK_BITS'(k), ROW_BITS'(0)};
      end
    end else begin
      offer_valid <= next_valid;
      port_valid <= next_valid;
      offer_slot <= next_slot;
      port_slot <= next_slot;
      offer_generation <= next_generation;
    end
  end

endmodule

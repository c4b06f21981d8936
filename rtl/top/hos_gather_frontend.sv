// Gather request front end
//
// Each sort lane holds its requests in a two-entry skid buffer. In every
// cycle each bank takes the two lowest lanes whose heads name it and have a
// read-queue credit for their sub-bank, the lower one on channel 0, and the
// pair is registered at the bank's request port. Two requests for one
// sub-bank in the same cycle need two credits.

module hos_gather_frontend
  import hos_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     enable,
  input  logic                                     test_enable,

  input  logic [SORT_LANES-1:0]                    sort_valid,
  input  logic [SORT_LANES*HANDLE_BITS-1:0]        sort_handle,
  input  logic [SORT_LANES*LANE_BITS-1:0]          sort_lane,
  input  logic [SORT_LANES*TAG_BITS-1:0]           sort_tag,
  input  logic [SORT_LANES-1:0]                    sort_release,
  output logic [SORT_LANES-1:0]                    sort_ready,

  input  logic [BANKS*SUB_BANKS-1:0]               read_credit,

  output logic [BANKS*CHANNELS-1:0]                bank_request_valid,
  output logic [BANKS*CHANNELS*SLOT_BITS-1:0]      bank_request_slot,
  output logic [BANKS*CHANNELS*GEN_BITS-1:0]       bank_request_generation,
  output logic [BANKS*CHANNELS-1:0]                bank_request_release,
  output logic [BANKS*CHANNELS*GROUP_BITS-1:0]     bank_request_group,
  output logic [BANKS*CHANNELS*LANE_BITS-1:0]      bank_request_lane,
  output logic [BANKS*CHANNELS*TAG_BITS-1:0]       bank_request_tag,

  output logic [SORT_LANES-1:0]                    event_gather
);

  localparam int BANK_BITS = HANDLE_BITS - HANDLE_BANK_LSB;
  localparam int SUB_BANK_BITS = SLOT_BITS - ROW_BITS;
  localparam int TARGET_BITS = BANK_BITS + SUB_BANK_BITS;
  localparam int CREDIT_BITS = $clog2(READ_QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = 1 + TAG_BITS + LANE_BITS + HANDLE_BITS;

  // A second credit is checked while two requests wait in the dispatch
  // register, so the counter flags go up to four.
  localparam int LEVELS = 2 * CHANNELS;

  logic [SORT_LANES-1:0]                                  push;
  logic [SORT_LANES-1:0]                                  head_valid;
  logic [SORT_LANES-1:0]                                  head_release;
  logic [SORT_LANES-1:0][TAG_BITS-1:0]                    head_tag;
  logic [SORT_LANES-1:0][LANE_BITS-1:0]                   head_lane;
  logic [SORT_LANES-1:0][HANDLE_BITS-1:0]                 head_handle;
  logic [SORT_LANES-1:0][TARGET_BITS-1:0]                 head_target;
  logic [SORT_LANES-1:0][BANK_BITS-1:0]                   head_bank;
  logic [SORT_LANES-1:0]                                  pop;

  logic [BANKS-1:0][SUB_BANKS-1:0]                        credit_return;
  logic [BANKS-1:0][SUB_BANKS-1:0][CREDIT_BITS-1:0]       credit_count;
  logic [BANKS-1:0][SUB_BANKS-1:0][CREDIT_BITS-1:0]       credit_count_next;
  logic [BANKS-1:0][SUB_BANKS-1:0][1:0]                   credit_pending;
  logic [BANKS-1:0][SUB_BANKS-1:0][1:0]                   credit_spend;
  logic [BANKS-1:0][SUB_BANKS-1:0][LEVELS:1]              credit_level;
  logic [BANKS-1:0][SUB_BANKS-1:0]                        credit_one;
  logic [BANKS-1:0][SUB_BANKS-1:0]                        credit_two;

  logic [SORT_LANES-1:0]                                  shared;
  logic [SORT_LANES-1:0]                                  eligible;
  logic [BANKS-1:0][CHANNELS-1:0][SORT_LANES-1:0]         select;

  logic [BANKS-1:0][CHANNELS-1:0]                         dispatch_valid_next;
  logic [BANKS-1:0][CHANNELS-1:0][SLOT_BITS-1:0]          dispatch_slot_next;
  logic [BANKS-1:0][CHANNELS-1:0][GEN_BITS-1:0]           dispatch_generation_next;
  logic [BANKS-1:0][CHANNELS-1:0]                         dispatch_release_next;
  logic [BANKS-1:0][CHANNELS-1:0][GROUP_BITS-1:0]         dispatch_group_next;
  logic [BANKS-1:0][CHANNELS-1:0][LANE_BITS-1:0]          dispatch_lane_next;
  logic [BANKS-1:0][CHANNELS-1:0][TAG_BITS-1:0]           dispatch_tag_next;
  logic [BANKS-1:0][CHANNELS-1:0]                         dispatch_valid;
  logic [BANKS-1:0][CHANNELS-1:0][SLOT_BITS-1:0]          dispatch_slot;

  // Lane buffers
  for (genvar lane = 0; lane < SORT_LANES; lane++) begin : g_lane
    assign push[lane] = sort_valid[lane] && sort_ready[lane];

    hos_gather_buffer #(
      .WIDTH    (ENTRY_BITS),
      .KEY_LSB  (HANDLE_BITS - TARGET_BITS),
      .KEY_BITS (TARGET_BITS)
    ) u_buffer (
      .clk         (clk),
      .rst         (rst),
      .enable      (enable),
      .test_enable (test_enable),
      .push        (push[lane]),
      .push_data   ({sort_release[lane],
                    sort_tag[lane*TAG_BITS +: TAG_BITS],
                    sort_lane[lane*LANE_BITS +: LANE_BITS],
                    sort_handle[lane*HANDLE_BITS +: HANDLE_BITS]}),
      .ready       (sort_ready[lane]),
      .head_valid  (head_valid[lane]),
      .head_data   ({head_release[lane], head_tag[lane], head_lane[lane], head_handle[lane]}),
      .head_key    (head_target[lane]),
      .pop         (pop[lane])
    );

    assign head_bank[lane] = head_target[lane][SUB_BANK_BITS +: BANK_BITS];
  end

  // Read credits
  always_ff @(posedge clk) begin
    credit_return <= read_credit;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++) begin
        logic [LEVELS:0] at_least;
        int              offset;
        credit_spend[bank][sub_bank] = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          credit_spend[bank][sub_bank] += 2'(dispatch_valid_next[bank][channel]
              && dispatch_slot_next[bank][channel][ROW_BITS +: SUB_BANK_BITS] == sub_bank[SUB_BANK_BITS-1:0]);
        end
        credit_count_next[bank][sub_bank] = credit_count[bank][sub_bank]
            - CREDIT_BITS'(credit_pending[bank][sub_bank])
            + CREDIT_BITS'(credit_return[bank][sub_bank]);

        at_least = {credit_level[bank][sub_bank], 1'b1};
        offset = int'(credit_pending[bank][sub_bank]) - int'(credit_return[bank][sub_bank]);
        credit_one[bank][sub_bank] = at_least[1 + offset];
        credit_two[bank][sub_bank] = at_least[2 + offset];
      end
    end
  end

  // The counters leave out the requests in the dispatch register, kept as a
  // count per sub-bank in credit_pending, and the credit in the return
  // register. The checks above add both back, so that no choice of this cycle
  // reaches the counter arithmetic.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++) begin
        if (rst) begin
          credit_count[bank][sub_bank] <= CREDIT_BITS'(READ_QUEUE_DEPTH);
          credit_level[bank][sub_bank] <= '1;
          credit_pending[bank][sub_bank] <= '0;
        end else begin
          credit_count[bank][sub_bank] <= credit_count_next[bank][sub_bank];
          credit_pending[bank][sub_bank] <= credit_spend[bank][sub_bank];
          for (int level = 1; level <= LEVELS; level++) begin
            credit_level[bank][sub_bank][level] <= credit_count_next[bank][sub_bank] >= CREDIT_BITS'(level);
          end
        end
      end
    end
  end

  // A lane that shares its sub-bank with a lower lane needs a second credit,
  // because both are sent whenever it is.
  always_comb begin
    for (int lane = 0; lane < SORT_LANES; lane++) begin
      shared[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        if (head_valid[lower] && head_target[lower] == head_target[lane]) begin
          shared[lane] = 1'b1;
        end
      end
      eligible[lane] = head_valid[lane] && (shared[lane]
          ? credit_two[head_bank[lane]][head_target[lane][SUB_BANK_BITS-1:0]]
          : credit_one[head_bank[lane]][head_target[lane][SUB_BANK_BITS-1:0]]);
    end
  end

  // Two lowest lanes per bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic found_one;
      logic found_two;
      found_one = 1'b0;
      found_two = 1'b0;
      for (int lane = 0; lane < SORT_LANES; lane++) begin
        logic competing;
        competing = eligible[lane] && head_bank[lane] == bank[BANK_BITS-1:0];
        select[bank][0][lane] = competing && !found_one;
        select[bank][1][lane] = competing && found_one && !found_two;
        found_two = found_two || (found_one && competing);
        found_one = found_one || competing;
      end
    end

    for (int lane = 0; lane < SORT_LANES; lane++) begin
      pop[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        pop[lane] = pop[lane] || select[bank][0][lane] || select[bank][1][lane];
      end
    end
  end

  // Dispatch
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        dispatch_valid_next[bank][channel] = |select[bank][channel];
        dispatch_slot_next[bank][channel] = '0;
        dispatch_generation_next[bank][channel] = '0;
        dispatch_release_next[bank][channel] = 1'b0;
        dispatch_group_next[bank][channel] = '0;
        dispatch_lane_next[bank][channel] = '0;
        dispatch_tag_next[bank][channel] = '0;
        for (int lane = 0; lane < SORT_LANES; lane++) begin
          if (select[bank][channel][lane]) begin
            dispatch_slot_next[bank][channel] |= head_handle[lane][HANDLE_SLOT_LSB +: SLOT_BITS];
            dispatch_generation_next[bank][channel] |= head_handle[lane][GEN_BITS-1:0];
            dispatch_release_next[bank][channel] |= head_release[lane];
            dispatch_group_next[bank][channel] |= lane[GROUP_BITS-1:0];
            dispatch_lane_next[bank][channel] |= head_lane[lane];
            dispatch_tag_next[bank][channel] |= head_tag[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= '0;
      event_gather <= '0;
    end else begin
      dispatch_valid <= dispatch_valid_next;
      event_gather <= push;
    end
    dispatch_slot <= dispatch_slot_next;
    bank_request_generation <= dispatch_generation_next;
    bank_request_release <= dispatch_release_next;
    bank_request_group <= dispatch_group_next;
    bank_request_lane <= dispatch_lane_next;
    bank_request_tag <= dispatch_tag_next;
  end

  assign bank_request_valid = dispatch_valid;
  assign bank_request_slot = dispatch_slot;

endmodule

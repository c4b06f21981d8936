// Commit front end
//
// Each commit lane keeps its allocates and its updates in skid buffers of
// their own. In every cycle a lane sends at most one commit and a bank takes
// at most one: updates go to the bank of their handle in transfer order across
// both lanes, and allocates take a free offer from the enabled banks in
// round-robin order. Every commit needs a write-queue credit for its sub-bank,
// and the handle or completion returns from the lane's response register two
// cycles after the commit leaves its buffer.

module hos_commit_frontend
  import hos_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  enable,
  input  logic                                  test_enable,

  input  logic [COMMIT_LANES-1:0]               commit_valid,
  input  logic [COMMIT_LANES-1:0]               commit_update,
  input  logic [COMMIT_LANES*HANDLE_BITS-1:0]   commit_handle,
  input  logic [COMMIT_LANES*WORDS-1:0]         commit_mask,
  input  logic [COMMIT_LANES*RECORD_BITS-1:0]   commit_data,
  output logic [COMMIT_LANES-1:0]               commit_alloc_ready,
  output logic [COMMIT_LANES-1:0]               commit_update_ready,
  output logic [COMMIT_LANES-1:0]               commit_resp_valid,
  output logic [COMMIT_LANES-1:0]               commit_resp_update,
  output logic [COMMIT_LANES*HANDLE_BITS-1:0]   commit_resp_handle,

  input  logic [BANKS-1:0]                      bank_enable,

  input  logic [BANKS*OFFERS-1:0]               offer_valid,
  input  logic [BANKS*OFFERS*SLOT_BITS-1:0]     offer_slot,
  input  logic [BANKS*OFFERS*GEN_BITS-1:0]      offer_generation,
  input  logic [BANKS*SUB_BANKS-1:0]            write_credit,

  output logic [BANKS-1:0]                      bank_commit_valid,
  output logic [BANKS-1:0]                      bank_commit_alloc,
  output logic [BANKS*SLOT_BITS-1:0]            bank_commit_slot,
  output logic [BANKS*GEN_BITS-1:0]             bank_commit_generation,
  output logic [BANKS*WORDS-1:0]                bank_commit_mask,
  output logic [BANKS*RECORD_BITS-1:0]          bank_commit_data,

  output logic [COMMIT_LANES-1:0]               event_allocate,
  output logic [COMMIT_LANES-1:0]               event_update
);

  localparam int BANK_BITS = HANDLE_BITS - HANDLE_BANK_LSB;
  localparam int SUB_BANK_BITS = SLOT_BITS - ROW_BITS;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int BLOCK_CYCLES = 3;

  // At most four updates wait in the buffers, so a two-bit order number
  // tells them apart.
  localparam int ORDER_BITS = 2;
  localparam int UPDATE_BITS = ORDER_BITS + HANDLE_BITS + WORDS + RECORD_BITS;
  localparam int KEY_BITS = ORDER_BITS + BANK_BITS + SUB_BANK_BITS;

  logic [COMMIT_LANES-1:0]                          alloc_push;
  logic [COMMIT_LANES-1:0]                          update_push;
  logic [COMMIT_LANES-1:0][ORDER_BITS-1:0]          push_order;
  logic [ORDER_BITS-1:0]                            tail_order;
  logic [ORDER_BITS-1:0]                            head_order;

  logic [COMMIT_LANES-1:0]                          alloc_valid;
  logic [COMMIT_LANES-1:0][RECORD_BITS-1:0]         alloc_data;
  logic [COMMIT_LANES-1:0]                          update_valid;
  logic [COMMIT_LANES-1:0][ORDER_BITS-1:0]          update_order;
  logic [COMMIT_LANES-1:0][UPDATE_BITS-1:0]         update_entry;
  logic [COMMIT_LANES-1:0][HANDLE_BITS-1:0]         update_handle;
  logic [COMMIT_LANES-1:0][WORDS-1:0]               update_mask;
  logic [COMMIT_LANES-1:0][RECORD_BITS-1:0]         update_data;

  logic [BANKS-1:0][OFFERS-1:0]                     copy_valid;
  logic [BANKS-1:0][OFFERS-1:0][SLOT_BITS-1:0]      copy_slot;
  logic [BANKS-1:0][OFFERS-1:0][GEN_BITS-1:0]       copy_generation;
  logic [BANKS-1:0][SUB_BANKS-1:0]                  credit_return;

  logic [BANKS-1:0][SUB_BANKS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [BANKS-1:0][SUB_BANKS-1:0][CREDIT_BITS-1:0] credit_count_next;
  logic [BANKS-1:0][SUB_BANKS-1:0][2:1]             credit_level;
  logic [BANKS-1:0][SUB_BANKS-1:0]                  credit_ok;
  logic [BANKS-1:0][SUB_BANKS-1:0]                  credit_pending;
  logic [BANKS-1:0][SUB_BANKS-1:0]                  credit_spend;

  logic [BANKS-1:0][OFFERS-1:0][BLOCK_CYCLES-1:0]   offer_used;
  logic [BANKS-1:0][OFFERS-1:0]                     offer_usable;
  logic [BANKS-1:0][OFFERS-1:0]                     offer_pick;
  logic [BANKS-1:0]                                 bank_usable;
  logic [BANKS-1:0][SLOT_BITS-1:0]                  pick_slot;
  logic [BANKS-1:0][GEN_BITS-1:0]                   pick_generation;

  logic [COMMIT_LANES-1:0][BANK_BITS-1:0]           update_bank;
  logic [COMMIT_LANES-1:0][SUB_BANK_BITS-1:0]       update_sub_bank;
  logic [COMMIT_LANES-1:0]                          update_first;
  logic [COMMIT_LANES-1:0]                          update_second;
  logic [COMMIT_LANES-1:0]                          update_ready;
  logic [COMMIT_LANES-1:0]                          update_pick;
  logic [COMMIT_LANES-1:0]                          update_go;
  logic [COMMIT_LANES-1:0]                          alloc_ready;
  logic [COMMIT_LANES-1:0]                          alloc_try;
  logic [COMMIT_LANES-1:0]                          alloc_go;
  logic [COMMIT_LANES-1:0]                          prefer_alloc;
  logic                                             banks_differ;

  logic [BANKS-1:0]                                 round_robin_mask;
  logic [BANKS-1:0]                                 alloc_free;
  logic [2*BANKS-1:0]                               alloc_order;
  logic [BANKS-1:0]                                 pick_first;
  logic [BANKS-1:0]                                 pick_second;
  logic [COMMIT_LANES-1:0][BANKS-1:0]               alloc_bank;
  logic [BANKS-1:0]                                 last_bank;

  logic [COMMIT_LANES-1:0][BANKS-1:0]               update_to;
  logic [COMMIT_LANES-1:0][BANKS-1:0]               lane_to;
  logic [COMMIT_LANES-1:0][RECORD_BITS-1:0]         lane_data;
  logic [BANKS-1:0]                                 dispatch_valid_next;
  logic [BANKS-1:0]                                 dispatch_alloc_next;
  logic [BANKS-1:0][SLOT_BITS-1:0]                  dispatch_slot_next;
  logic [BANKS-1:0][GEN_BITS-1:0]                   dispatch_generation_next;
  logic [BANKS-1:0][WORDS-1:0]                      dispatch_mask_next;
  logic [BANKS-1:0][RECORD_BITS-1:0]                dispatch_data_next;
  logic [BANKS-1:0][SLOT_BITS-1:0]                  dispatch_slot;
  logic [BANKS-1:0][GEN_BITS-1:0]                   dispatch_generation;
  logic [BANKS-1:0][WORDS-1:0]                      dispatch_mask;
  logic [BANKS-1:0][RECORD_BITS-1:0]                dispatch_data;

  logic [COMMIT_LANES-1:0]                          response_valid;
  logic [COMMIT_LANES-1:0]                          response_update;
  logic [COMMIT_LANES-1:0][BANK_BITS-1:0]           response_bank;
  logic [COMMIT_LANES-1:0][BANK_BITS-1:0]           response_bank_next;
  logic [COMMIT_LANES-1:0][HANDLE_BITS-1:0]         response_handle;

  // Lane buffers
  assign push_order[0] = tail_order;
  assign push_order[1] = tail_order + ORDER_BITS'(update_push[0]);

  for (genvar lane = 0; lane < COMMIT_LANES; lane++) begin : g_lane
    assign alloc_push[lane] = commit_valid[lane] && !commit_update[lane] && commit_alloc_ready[lane];
    assign update_push[lane] = commit_valid[lane] && commit_update[lane] && commit_update_ready[lane];

    hos_commit_buffer #(
      .WIDTH (RECORD_BITS)
    ) u_alloc_buffer (
      .clk         (clk),
      .rst         (rst),
      .enable      (enable),
      .test_enable (test_enable),
      .push        (alloc_push[lane]),
      .push_data   (commit_data[lane*RECORD_BITS +: RECORD_BITS]),
      .ready       (commit_alloc_ready[lane]),
      .head_valid  (alloc_valid[lane]),
      .head_data   (alloc_data[lane]),
      .head_key    (),
      .pop         (alloc_go[lane])
    );

    hos_commit_buffer #(
      .WIDTH    (UPDATE_BITS),
      .KEY_LSB  (UPDATE_BITS - KEY_BITS),
      .KEY_BITS (KEY_BITS)
    ) u_update_buffer (
      .clk         (clk),
      .rst         (rst),
      .enable      (enable),
      .test_enable (test_enable),
      .push        (update_push[lane]),
      .push_data   ({push_order[lane],
                    commit_handle[lane*HANDLE_BITS +: HANDLE_BITS],
                    commit_mask[lane*WORDS +: WORDS],
                    commit_data[lane*RECORD_BITS +: RECORD_BITS]}),
      .ready       (commit_update_ready[lane]),
      .head_valid  (update_valid[lane]),
      .head_data   (update_entry[lane]),
      .head_key    ({update_order[lane], update_bank[lane], update_sub_bank[lane]}),
      .pop         (update_go[lane])
    );

    assign update_handle[lane] = update_entry[lane][WORDS + RECORD_BITS +: HANDLE_BITS];
    assign update_mask[lane] = update_entry[lane][RECORD_BITS +: WORDS];
    assign update_data[lane] = update_entry[lane][RECORD_BITS-1:0];
  end

  // Bank copies
  always_ff @(posedge clk) begin
    copy_valid <= offer_valid;
    copy_slot <= offer_slot;
    copy_generation <= offer_generation;
    credit_return <= write_credit;
  end

  // Write credits
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++) begin
        credit_spend[bank][sub_bank] = dispatch_valid_next[bank]
            && dispatch_slot_next[bank][ROW_BITS +: SUB_BANK_BITS] == sub_bank[SUB_BANK_BITS-1:0];
        credit_count_next[bank][sub_bank] = credit_count[bank][sub_bank]
            - CREDIT_BITS'(credit_pending[bank][sub_bank])
            + CREDIT_BITS'(credit_return[bank][sub_bank]);
        if (credit_return[bank][sub_bank]) begin
          credit_ok[bank][sub_bank] = !credit_pending[bank][sub_bank] || credit_level[bank][sub_bank][1];
        end else if (credit_pending[bank][sub_bank]) begin
          credit_ok[bank][sub_bank] = credit_level[bank][sub_bank][2];
        end else begin
          credit_ok[bank][sub_bank] = credit_level[bank][sub_bank][1];
        end
      end
    end
  end

  // The counters leave out the commit in the dispatch register, kept per
  // sub-bank in credit_pending, and the credit in the return register.
  // credit_ok adds both back, so that no choice of this cycle reaches the
  // counter arithmetic.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int sub_bank = 0; sub_bank < SUB_BANKS; sub_bank++) begin
        if (rst) begin
          credit_count[bank][sub_bank] <= CREDIT_BITS'(QUEUE_DEPTH);
          credit_level[bank][sub_bank] <= '1;
          credit_pending[bank][sub_bank] <= 1'b0;
        end else begin
          credit_count[bank][sub_bank] <= credit_count_next[bank][sub_bank];
          credit_pending[bank][sub_bank] <= credit_spend[bank][sub_bank];
          credit_level[bank][sub_bank][1] <= credit_count_next[bank][sub_bank] >= CREDIT_BITS'(1);
          credit_level[bank][sub_bank][2] <= credit_count_next[bank][sub_bank] >= CREDIT_BITS'(2);
        end
      end
    end
  end

  // Usable offers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic taken;
      taken = 1'b0;
      pick_slot[bank] = '0;
      pick_generation[bank] = '0;
      for (int offer = 0; offer < OFFERS; offer++) begin
        offer_usable[bank][offer] = bank_enable[bank]
            && copy_valid[bank][offer]
            && !(|offer_used[bank][offer])
            && credit_ok[bank][copy_slot[bank][offer][ROW_BITS +: SUB_BANK_BITS]];
        offer_pick[bank][offer] = offer_usable[bank][offer] && !taken;
        taken = taken || offer_usable[bank][offer];
        pick_slot[bank] |= offer_pick[bank][offer] ? copy_slot[bank][offer] : '0;
        pick_generation[bank] |= offer_pick[bank][offer] ? copy_generation[bank][offer] : '0;
      end
      bank_usable[bank] = taken;
    end
  end

  // Updates
  assign banks_differ = update_bank[0] != update_bank[1];

  always_comb begin
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      update_first[lane] = update_valid[lane] && update_order[lane] == head_order;
      update_second[lane] = update_valid[lane] && update_order[lane] == head_order + ORDER_BITS'(1);
      update_ready[lane] = (update_first[lane] || update_second[lane])
          && credit_ok[update_bank[lane]][update_sub_bank[lane]];
      alloc_ready[lane] = alloc_valid[lane] && (|bank_usable);
      update_pick[lane] = update_ready[lane] && !(alloc_ready[lane] && prefer_alloc[lane]);
    end
  end

  // The second-oldest update may leave beside the oldest when that one leaves
  // for another bank. The oldest is always at the other lane's head.
  assign update_go[0] = update_pick[0] && (update_first[0] || (update_pick[1] && banks_differ));
  assign update_go[1] = update_pick[1] && (update_first[1] || (update_pick[0] && banks_differ));

  // Allocates
  always_comb begin
    logic found_one;
    logic found_two;
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_free[bank] = bank_usable[bank];
      for (int lane = 0; lane < COMMIT_LANES; lane++) begin
        if (update_go[lane] && update_bank[lane] == bank[BANK_BITS-1:0]) begin
          alloc_free[bank] = 1'b0;
        end
      end
    end

    alloc_order = {alloc_free & ~round_robin_mask, alloc_free & round_robin_mask};
    found_one = 1'b0;
    found_two = 1'b0;
    pick_first = '0;
    pick_second = '0;
    for (int position = 0; position < 2*BANKS; position++) begin
      if (alloc_order[position] && !found_one) begin
        pick_first[position % BANKS] = 1'b1;
      end
      if (alloc_order[position] && found_one && !found_two) begin
        pick_second[position % BANKS] = 1'b1;
      end
      found_two = found_two || (found_one && alloc_order[position]);
      found_one = found_one || alloc_order[position];
    end
  end

  always_comb begin
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      alloc_try[lane] = alloc_valid[lane] && !update_go[lane];
    end
    alloc_bank[0] = alloc_try[0] ? pick_first : '0;
    alloc_bank[1] = !alloc_try[1] ? '0 : alloc_try[0] ? pick_second : pick_first;
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      alloc_go[lane] = |alloc_bank[lane];
    end
    last_bank = alloc_go[1] ? alloc_bank[1] : alloc_bank[0];
  end

  // Kind alternation and order numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_alloc <= '0;
      tail_order <= '0;
      head_order <= '0;
      round_robin_mask <= '1;
    end else begin
      for (int lane = 0; lane < COMMIT_LANES; lane++) begin
        if (update_ready[lane] && alloc_ready[lane]) begin
          prefer_alloc[lane] <= !prefer_alloc[lane];
        end
      end
      tail_order <= tail_order + ORDER_BITS'(update_push[0]) + ORDER_BITS'(update_push[1]);
      head_order <= head_order + ORDER_BITS'(update_go[0]) + ORDER_BITS'(update_go[1]);
      if (|last_bank) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          round_robin_mask[bank] <= last_bank[BANKS-1] || (|(last_bank & BANKS'((1 << bank) - 1)));
        end
      end
    end
  end

  // Dispatch
  always_comb begin
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      lane_data[lane] = update_go[lane] ? update_data[lane] : alloc_data[lane];
      for (int bank = 0; bank < BANKS; bank++) begin
        update_to[lane][bank] = update_go[lane] && update_bank[lane] == bank[BANK_BITS-1:0];
        lane_to[lane][bank] = update_to[lane][bank] || alloc_bank[lane][bank];
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      int source;
      source = update_to[0][bank] ? 0 : 1;
      dispatch_valid_next[bank] = lane_to[0][bank] || lane_to[1][bank];
      dispatch_alloc_next[bank] = alloc_bank[0][bank] || alloc_bank[1][bank];
      if (dispatch_alloc_next[bank]) begin
        dispatch_slot_next[bank] = pick_slot[bank];
        dispatch_generation_next[bank] = pick_generation[bank];
        dispatch_mask_next[bank] = '1;
      end else begin
        dispatch_slot_next[bank] = update_handle[source][HANDLE_SLOT_LSB +: SLOT_BITS];
        dispatch_generation_next[bank] = update_handle[source][GEN_BITS-1:0];
        dispatch_mask_next[bank] = update_mask[source];
      end
      dispatch_data_next[bank] = lane_to[0][bank] ? lane_data[0] : lane_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_commit_valid <= '0;
      bank_commit_alloc <= '0;
    end else begin
      bank_commit_valid <= dispatch_valid_next;
      bank_commit_alloc <= dispatch_alloc_next;
    end
    dispatch_slot <= dispatch_slot_next;
    dispatch_generation <= dispatch_generation_next;
    dispatch_mask <= dispatch_mask_next;
    dispatch_data <= dispatch_data_next;
  end

  assign bank_commit_slot = dispatch_slot;
  assign bank_commit_generation = dispatch_generation;
  assign bank_commit_mask = dispatch_mask;
  assign bank_commit_data = dispatch_data;

  // A used offer stays blocked until the copy shows it invalid or refilled
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int offer = 0; offer < OFFERS; offer++) begin
        if (rst) begin
          offer_used[bank][offer] <= '0;
        end else begin
          offer_used[bank][offer] <= {offer_used[bank][offer][BLOCK_CYCLES-2:0],
                                      dispatch_alloc_next[bank] && offer_pick[bank][offer]};
        end
      end
    end
  end

  // Responses
  always_comb begin
    for (int lane = 0; lane < COMMIT_LANES; lane++) begin
      response_bank_next[lane] = update_bank[lane];
      if (!update_go[lane]) begin
        response_bank_next[lane] = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          response_bank_next[lane] |= alloc_bank[lane][bank] ? bank[BANK_BITS-1:0] : '0;
        end
      end
      response_handle[lane] = {response_bank[lane],
                               dispatch_slot[response_bank[lane]],
                               dispatch_generation[response_bank[lane]]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
      commit_resp_valid <= '0;
      event_allocate <= '0;
      event_update <= '0;
    end else begin
      response_valid <= update_go | alloc_go;
      commit_resp_valid <= response_valid;
      event_allocate <= alloc_push;
      event_update <= update_push;
    end
    response_update <= update_go;
    response_bank <= response_bank_next;
  end

  // Response ports hold the lane's last response
  for (genvar lane = 0; lane < COMMIT_LANES; lane++) begin : g_response
    always_ff @(posedge clk) begin
      if (rst) begin
        commit_resp_update[lane] <= 1'b0;
        commit_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS] <= '0;
      end else if (response_valid[lane]) begin
        commit_resp_update[lane] <= response_update[lane];
        commit_resp_handle[lane*HANDLE_BITS +: HANDLE_BITS] <= response_handle[lane];
      end
    end
  end

endmodule

// One sub-bank: read queue, write queue, arbiter and SRAM
//
// A read goes to the SRAM in the cycle its grant arrives from the channel
// selection, and its word is on read_data one cycle later. A partial update
// reads its row first and writes the merged word in the next cycle, with the
// sub-bank held for both. A stale read takes its turn and its channel like any
// other but leaves the SRAM idle.

module hos_bank_subbank
  import hos_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [CHANNELS-1:0]                 read_push,
  input  logic [CHANNELS-1:0][ROW_BITS-1:0]   read_row,
  input  logic [CHANNELS-1:0]                 read_stale,
  input  logic [CHANNELS-1:0]                 read_release,
  input  logic [CHANNELS-1:0][GROUP_BITS-1:0] read_group,
  input  logic [CHANNELS-1:0][LANE_BITS-1:0]  read_lane,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]   read_tag,

  input  logic                                write_push,
  input  logic [ROW_BITS-1:0]                 write_row,
  input  logic [WORDS-1:0]                    write_mask,
  input  logic [RECORD_BITS-1:0]              write_data,
  input  logic                                write_drop,

  input  logic                                read_grant,
  output logic                                read_request,
  output logic                                head_stale,
  output logic [GROUP_BITS-1:0]               head_group,
  output logic [LANE_BITS-1:0]                head_lane,
  output logic [TAG_BITS-1:0]                 head_tag,
  output logic [RECORD_BITS-1:0]              read_data,

  output logic                                free_valid,
  output logic [ROW_BITS-1:0]                 free_row,
  output logic                                read_credit,
  output logic                                write_credit
);

  localparam int WORD_BITS = RECORD_BITS / WORDS;

  logic                                   read_valid;
  logic                                   read_blocked;
  logic [ROW_BITS-1:0]                    read_head_row;
  logic                                   read_head_release;

  logic                                   write_valid;
  logic                                   write_drop_head;
  logic [ROW_BITS-1:0]                    write_head_row;
  logic [WORDS-1:0]                       write_head_mask;
  logic [RECORD_BITS-1:0]                 write_head_data;
  logic [QUEUE_DEPTH-1:0]                 write_head_select;
  logic [QUEUE_DEPTH-1:0]                 write_live;
  logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]   write_entry_row;
  logic [QUEUE_DEPTH-1:0]                 write_leave;
  logic                                   write_pop;
  logic                                   write_partial;

  logic                                   write_full;
  logic                                   merge_read;
  logic                                   merge_write;
  logic                                   write_done;

  logic                                   sram_enable;
  logic                                   sram_write;
  logic [ROW_BITS-1:0]                    sram_address;
  logic [RECORD_BITS-1:0]                 sram_write_data;
  logic [WORDS-1:0]                       merge_mask;
  logic [WORDS-1:0]                       keep_word;

  // Queues
  hos_bank_read_queue u_read_queue (
    .clk           (clk),
    .rst           (rst),
    .push          (read_push),
    .push_row      (read_row),
    .push_stale    (read_stale),
    .push_release  (read_release),
    .push_group    (read_group),
    .push_lane     (read_lane),
    .push_tag      (read_tag),
    .pop           (read_grant),
    .write_live    (write_live),
    .write_row     (write_entry_row),
    .write_leave   (write_leave),
    .head_valid    (read_valid),
    .head_blocked  (read_blocked),
    .head_row      (read_head_row),
    .head_stale    (head_stale),
    .head_release  (read_head_release),
    .head_group    (head_group),
    .head_lane     (head_lane),
    .head_tag      (head_tag)
  );

  hos_bank_write_queue u_write_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (write_push),
    .push_row     (write_row),
    .push_mask    (write_mask),
    .push_data    (write_data),
    .push_drop    (write_drop),
    .pop          (write_pop),
    .head_valid   (write_valid),
    .head_drop    (write_drop_head),
    .head_row     (write_head_row),
    .head_mask    (write_head_mask),
    .head_data    (write_head_data),
    .head_select  (write_head_select),
    .entry_live   (write_live),
    .entry_row    (write_entry_row)
  );

  // Arbiter
  assign write_partial = write_head_mask != {WORDS{1'b1}};

  hos_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .read_valid     (read_valid),
    .read_blocked   (read_blocked),
    .write_valid    (write_valid & ~write_drop_head),
    .write_partial  (write_partial),
    .read_grant     (read_grant),
    .read_request   (read_request),
    .write_full     (write_full),
    .merge_read     (merge_read),
    .merge_write    (merge_write),
    .write_done     (write_done)
  );

  // A dropped update leaves the queue without the SRAM, one entry per cycle at most
  assign write_pop = write_done | (write_valid & write_drop_head);
  assign write_leave = write_head_select & {QUEUE_DEPTH{write_pop}};

  // SRAM
  assign sram_enable = (read_grant & ~head_stale) | write_full | merge_read | merge_write;
  assign sram_write = write_full | merge_write;
  assign sram_address = read_grant ? read_head_row : write_head_row;

  // Merge of a partial update
  // The head does not move between the two cycles of a partial update, so the
  // mask is taken from a register loaded in the first. That keeps the queue's
  // read mux out of the 32-bit select fanout in front of the SRAM pins.
  always_ff @(posedge clk) begin
    merge_mask <= write_head_mask;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_merge
    assign keep_word[w] = merge_write & ~merge_mask[w];
    assign sram_write_data[w*WORD_BITS +: WORD_BITS] = keep_word[w] ? read_data[w*WORD_BITS +: WORD_BITS] : write_head_data[w*WORD_BITS +: WORD_BITS];
  end

  hos_sram_64x256 u_sram (
    .clock       (clk),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (read_data)
  );

  // Credits and freed slots, one cycle after the event
  always_ff @(posedge clk) begin
    if (rst) begin
      read_credit <= 1'b0;
      write_credit <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      read_credit <= read_grant;
      write_credit <= write_pop;
      free_valid <= read_grant & read_head_release & ~head_stale;
    end
  end

  always_ff @(posedge clk) begin
    free_row <= read_head_row;
  end

endmodule

package hos_pkg;

  // Record
  localparam int WORDS = 8;
  localparam int RECORD_BITS = 256;

  // Handle: bank, sub-bank, row, generation
  localparam int BANKS = 4;
  localparam int SUB_BANKS = 4;
  localparam int ROWS = 64;
  localparam int GEN_BITS = 12;
  localparam int ROW_BITS = 6;
  localparam int SLOT_BITS = 8;
  localparam int HANDLE_BITS = 2 + SLOT_BITS + GEN_BITS;

  localparam int HANDLE_BANK_LSB = SLOT_BITS + GEN_BITS;
  localparam int HANDLE_SLOT_LSB = GEN_BITS;

  // Lanes
  localparam int COMMIT_LANES = 2;
  localparam int SORT_LANES = 8;
  localparam int GROUPS = 8;
  localparam int LANE_BITS = 2;
  localparam int TAG_BITS = 4;
  localparam int GROUP_BITS = 3;

  // Bank
  localparam int QUEUE_DEPTH = 4;
  localparam int READ_QUEUE_DEPTH = 8;
  localparam int OFFERS = 3;
  localparam int CHANNELS = 2;

  // Crossbar
  localparam int BANK_CHANNELS = BANKS * CHANNELS;
  localparam int XBAR_BUFFER_DEPTH = 5;

  // Ring packet
  localparam int RING_NODE_BITS = 8;
  localparam int RING_ADDR_BITS = 4;
  localparam int RING_DATA_BITS = 32;

  // Scan chains per level
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int XBAR_SCAN_CHAINS = 7;
  localparam int TOP_OWN_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + XBAR_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage

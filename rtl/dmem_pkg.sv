package dmem_pkg;

  // sizes
  localparam int NUM_BANKS = 8;
  // even banks in one row, odd banks in the other
  localparam int BANK_ROWS = 2;
  localparam int NUM_SLOTS = 3;
  localparam int LINE_BITS = 256;
  localparam int BE_BITS = 32;
  localparam int LINES_PER_BANK = 256;
  localparam int TAG_BITS = 6;
  localparam int NUM_TAGS = 64;

  // write queue: entries a store burst can fill before the hold rises
  localparam int WQ_DEPTH = 6;
  // three more take the stores of the last packet accepted with the hold low
  localparam int WQ_ENTRIES = WQ_DEPTH + 3;
  localparam int WQ_INDEX_BITS = 4;

  localparam int REPLAY_ENTRIES = 8;
  localparam int RSP_ENTRIES = 4;
  localparam int DMA_READ_AGE = 8;

  // bank command data sources
  localparam logic [2:0] SRC_SLOT0 = 3'd0;
  localparam logic [2:0] SRC_SLOT1 = 3'd1;
  localparam logic [2:0] SRC_SLOT2 = 3'd2;
  localparam logic [2:0] SRC_DMA = 3'd3;
  localparam logic [2:0] SRC_QUEUE = 3'd4;

  // return destinations
  localparam logic [1:0] DEST_DMA = 2'd3;

  localparam int SCAN_CHAINS = 48;
  localparam int BANK_SCAN_CHAINS = 4;

endpackage

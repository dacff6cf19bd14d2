package mfib_pkg;

  // table sizes
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 320;
  localparam int SRAMS = (SLOTS * SLOT_BITS + 127) / 128;
  localparam int BUCKETS = 256;

  // key and result
  localparam int KEY_BITS = 265;
  localparam int RESULT_BITS = 32;

  // slot data fields, before the parity bits are put in
  localparam int SLOT_VALID = 0;
  localparam int SLOT_KEY_LSB = 1;
  localparam int SLOT_RESULT_LSB = 266;
  localparam int SLOT_GROUPS = 10;

  // key bus write fields
  localparam int WRITE_ROW_LSB = 128;
  localparam int WRITE_MEMORY_LSB = 136;
  localparam int WRITE_WAY_LSB = 140;

  // trie row fields
  localparam int TRIE_LEVELS = 6;
  localparam int TRIE_VALID = 32;
  localparam int TRIE_BASE_LSB = 33;
  localparam int TRIE_CHILD = 41;
  localparam int TRIE_TAG_LSB = 42;
  localparam int TRIE_PARITY = 63;

  // command tables
  localparam logic [1:0] TABLE_WAY = 2'd0;
  localparam logic [1:0] TABLE_TRIE = 2'd1;
  localparam logic [1:0] TABLE_BITMAP = 2'd2;

  // result kinds
  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_RANGE = 2'd1;
  localparam logic [1:0] KIND_STAR_G = 2'd2;
  localparam logic [1:0] KIND_S_G = 2'd3;

  // scan chains
  localparam int WAY_CHAINS = 5;
  localparam int SPINE_CORE_CHAINS = 6;
  localparam int SCAN_CHAINS = 4 * WAY_CHAINS + SPINE_CORE_CHAINS + 2;

  // cycles of the clear after a core reset
  localparam int CLEAR_CYCLES = 256;

  // slot bit that carries slot data bit d
  function automatic int slot_bit(input int d);
    return 32 * (d / 31) + (d % 31);
  endfunction

endpackage

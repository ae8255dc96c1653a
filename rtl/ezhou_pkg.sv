// Ezhou-LDPC package

package ezhou_pkg;

  // Decoder size
  parameter int NUM_CHECK_UNITS = 2;

  // Code geometry
  parameter int NUM_LAYERS = 3;
  parameter int NUM_COLUMNS = 32;
  parameter int CIRCULANT = 64;
  parameter int NUM_SYMBOLS = NUM_COLUMNS * CIRCULANT;
  parameter int NUM_ROWS = NUM_LAYERS * CIRCULANT;
  parameter int TABLE_ENTRIES = NUM_LAYERS * NUM_COLUMNS;
  parameter int GROUPS_PER_LAYER = (CIRCULANT + NUM_CHECK_UNITS - 1) / NUM_CHECK_UNITS;

  // Symbol and message widths
  parameter int SYMBOL_BITS = 4;
  parameter int COST_BITS = 6;
  parameter int MESSAGE_BITS = 5;
  parameter int LIST_LENGTH = 5;
  parameter int EDGE_BITS = 5;
  parameter int SHIFT_BITS = 6;
  parameter int TABLE_BITS = SHIFT_BITS + SYMBOL_BITS;

  // Banks and check-sum memory
  parameter int NUM_BANKS = 8;
  parameter int BANK_ADDR_BITS = 8;
  parameter int BANK_WORD_BITS = 64;
  parameter int CHECK_ADDR_BITS = 8;
  parameter int CHECK_WORD_BITS = 256;

  // Cycles from an edge's read request to its write request
  parameter int WRITE_DELAY = 47;

  // Streams
  parameter int IN_BEATS = NUM_SYMBOLS / 2;
  parameter int OUT_BEATS = NUM_SYMBOLS * SYMBOL_BITS / 64;

  // Ring
  parameter int FLIT_BITS = 32;

  // Register defaults
  parameter int DEFAULT_ITERATION_LIMIT = 16;

endpackage

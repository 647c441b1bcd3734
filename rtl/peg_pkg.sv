// Damodar-PEG sizes and word layouts
package peg_pkg;

  // sizing
  parameter int SLOTS_PER_SIDE = 4;
  parameter int SHARDS = 8;
  parameter int ROWS = 4;
  parameter int QUEUE_DEPTH = 16;
  parameter int EGRESS_DEPTH = 6;
  parameter int SHARD_SCAN_CHAINS = 24;
  parameter int TOP_SCAN_CHAINS = 48;
  parameter int SCAN_CHAINS = TOP_SCAN_CHAINS + SHARDS * SHARD_SCAN_CHAINS;

  // widths
  parameter int SYMBOL_BITS = 11;
  parameter int PRICE_BITS = 32;
  parameter int PEG_BITS = 33;
  parameter int TAG_BITS = 29;
  parameter int TICK_BITS = 16;
  parameter int LIMIT_BITS = 15;
  parameter int QUOTE_BITS = 80;
  parameter int ORDER_BITS = 128;
  parameter int CROSS_BITS = 128;
  parameter int LANES = 5;
  parameter int BEAT_BITS = 4 * QUOTE_BITS + ORDER_BITS;

  // quote word
  parameter int QUOTE_SYMBOL_LSB = 0;
  parameter int QUOTE_BID_LSB = 16;
  parameter int QUOTE_ASK_LSB = 48;

  // order word
  parameter int ORDER_SYMBOL_LSB = 0;
  parameter int ORDER_SIDE_BIT = 11;
  parameter int ORDER_SLOT_LSB = 12;
  parameter int ORDER_PEG_LSB = 15;
  parameter int ORDER_LIMIT_LSB = 17;
  parameter int ORDER_TAG_LSB = 49;
  parameter int ORDER_CODE_LSB = 126;

  parameter logic [1:0] CODE_ADD = 2'd0;
  parameter logic [1:0] CODE_CANCEL = 2'd1;
  parameter logic [1:0] CODE_CONFIG = 2'd2;

  parameter logic [1:0] PEG_PRIMARY = 2'd0;
  parameter logic [1:0] PEG_MIDPOINT = 2'd1;
  parameter logic [1:0] PEG_MARKET = 2'd2;

  // configuration word
  parameter int CONFIG_REGISTER_LSB = 0;
  parameter int CONFIG_VALUE_LSB = 16;
  parameter logic [3:0] REGISTER_TICK_PERIOD = 4'd4;
  parameter logic [15:0] TICK_PERIOD_RESET = 16'd800;
  parameter logic [15:0] TICK_PERIOD_MIN = 16'd64;
  parameter logic [14:0] STALE_LIMIT_RESET = 15'd1000;

  // cross word
  parameter int CROSS_SYMBOL_LSB = 0;
  parameter int CROSS_BUY_SLOT_LSB = 11;
  parameter int CROSS_SELL_SLOT_LSB = 14;
  parameter int CROSS_BUY_TAG_LSB = 17;
  parameter int CROSS_SELL_TAG_LSB = 46;
  parameter int CROSS_PRICE_LSB = 75;

  // top spine beat, with the reserved bits of each word left out
  parameter int SPINE_QUOTE_BITS = SYMBOL_BITS + 2 * PRICE_BITS;
  parameter int SPINE_ORDER_LOW_BITS = ORDER_TAG_LSB + TAG_BITS;
  parameter int SPINE_ORDER_BITS = SPINE_ORDER_LOW_BITS + 2;
  parameter int SPINE_ORDER_LSB = 4 * SPINE_QUOTE_BITS;
  parameter int SPINE_BITS = SPINE_ORDER_LSB + SPINE_ORDER_BITS;

  // cross word without its reserved bits
  parameter int CROSS_USED_BITS = CROSS_PRICE_LSB + PEG_BITS;

  // shard memories, one address per symbol of the shard
  parameter int ADDRESS_BITS = 8;
  parameter int WORD_BITS = 128;
  parameter int SHARD_SRAMS = 3 + SLOTS_PER_SIDE;
  parameter int SRAM_QUOTE_A = 0;
  parameter int SRAM_QUOTE_B = 1;
  parameter int SRAM_STATE = 2;
  parameter int SRAM_SLOT_0 = 3;

  // state word: four stamps, then the stored NBB and NBO (NBB of zero means invalid)
  parameter int STATE_NBB_LSB = 4 * TICK_BITS;
  parameter int STATE_NBO_LSB = STATE_NBB_LSB + PRICE_BITS;

  // Bit 63 of each slot half holds one flag of the symbol, because the state word
  // has no room for them: source valid bits 0 to 3, then pending.
  parameter int FLAG_BITS = 5;
  parameter int FLAG_PENDING = 4;
  parameter int FLAG_SLOT_SRAMS = (FLAG_BITS + 1) / 2;
  parameter int SLOT_HALF_BITS = 64;
  parameter int SLOT_INDEX_BITS = 3;

  parameter logic [1:0] SLOT_EMPTY = 2'd0;
  parameter logic [1:0] SLOT_PRIMARY = 2'd1;
  parameter logic [1:0] SLOT_MIDPOINT = 2'd2;
  parameter logic [1:0] SLOT_MARKET = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [PRICE_BITS-1:0] limit;
    logic [TAG_BITS-1:0] tag;
  } slot_t;

  // input queue: LANES banks of QUEUE_ROWS entries, of which QUEUE_DEPTH are credited
  parameter int QUEUE_ROWS = 4;
  parameter int ORDER_FIELD_BITS = ORDER_TAG_LSB + TAG_BITS - ORDER_SIDE_BIT;
  parameter int PAYLOAD_BITS = 2 * PRICE_BITS + TICK_BITS;
  parameter int PAYLOAD_STAMP_LSB = 2 * PRICE_BITS;

  // Queue entry. A quote carries {stamp, ask, bid} and its source in code. An order
  // carries order word bits 77:11 and its operation code.
  typedef struct packed {
    logic is_order;
    logic [1:0] code;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [PAYLOAD_BITS-1:0] payload;
  } queue_entry_t;

  // order fields inside the payload
  parameter int FIELD_SIDE_BIT = 0;
  parameter int FIELD_SLOT_LSB = ORDER_SLOT_LSB - ORDER_SIDE_BIT;
  parameter int FIELD_PEG_LSB = ORDER_PEG_LSB - ORDER_SIDE_BIT;
  parameter int FIELD_LIMIT_LSB = ORDER_LIMIT_LSB - ORDER_SIDE_BIT;
  parameter int FIELD_TAG_LSB = ORDER_TAG_LSB - ORDER_SIDE_BIT;
  parameter int FIELD_VALUE_LSB = CONFIG_VALUE_LSB - ORDER_SIDE_BIT;

  // event in the shard pipeline
  typedef struct packed {
    logic scrub;
    logic quote;
    logic add;
    logic apply;
    logic slot_write;
    logic bypass;
    logic [1:0] source;
    logic side;
    logic [SLOT_INDEX_BITS-1:0] slot;
    logic [SYMBOL_BITS-1:0] symbol;
  } event_info_t;

  // bid against ask comparisons: each direct feed with each, then the SIP with itself
  parameter int LOCK_PAIRS = 3 * 3 + 1;

  // candidate places and the age scrub
  parameter int CANDIDATE_PLACES = 8;
  parameter int CANDIDATE_BITS = CROSS_PRICE_LSB + PEG_BITS;
  parameter int SCRUB_ROUND_BITS = 18;
  parameter int SCRUB_WINDOW_LSB = 10;

endpackage

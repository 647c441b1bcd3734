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

endpackage

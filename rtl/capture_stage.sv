// We register the symbol's memory words with the event's quote or slot merged in,
// taking the previous event's write data instead when that event has the same
// symbol and issued two edges earlier. These registers are also the write data of
// the quote, stamp and slot words. Ages, fresh bits and the comparisons between
// the direct feeds are worked out here, so the nbbo stage only selects.
module capture_stage
  import peg_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        sweeping,

  // event in the read stage
  input  logic                                        read_valid,
  input  logic                                        read_killed,
  input  logic                                        read_reserved,
  input  event_info_t                                 issued_info,
  input  logic [PAYLOAD_BITS-1:0]                     issued_payload,
  input  logic [SHARD_SRAMS-1:0][WORD_BITS-1:0]       read_data,

  // time and limits
  input  logic [TICK_BITS-1:0]                        tick,
  input  logic [3:0][LIMIT_BITS-1:0]                  stale_limit,

  // write data of the nbbo stage, for the bypass
  input  logic [PRICE_BITS-1:0]                       stored_nbb,
  input  logic [PRICE_BITS-1:0]                       stored_nbo,
  input  logic [FLAG_BITS-1:0]                        stored_flags,

  // capture registers
  output logic                                        capture_valid,
  output logic                                        capture_killed,
  output logic                                        capture_reserved,
  output event_info_t                                 capture_info,
  output logic [3:0][PRICE_BITS-1:0]                  bid,
  output logic [3:0][PRICE_BITS-1:0]                  ask,
  output logic [3:0][TICK_BITS-1:0]                   stamp,
  output logic [PRICE_BITS-1:0]                       old_nbb,
  output logic [PRICE_BITS-1:0]                       old_nbo,
  output logic [FLAG_BITS-1:0]                        old_flags,
  output slot_t [SLOTS_PER_SIDE-1:0]                  buy_slot,
  output slot_t [SLOTS_PER_SIDE-1:0]                  sell_slot,
  output logic [3:0]                                  fresh,
  output logic [2:0]                                  bid_not_below,
  output logic [2:0]                                  ask_not_above,
  output logic [LOCK_PAIRS-1:0]                       bid_reaches_ask,
  output logic [3:0]                                  bid_present,
  output logic [3:0]                                  ask_present
);

  // words before the merge, per source
  logic [3:0][PRICE_BITS-1:0] merged_bid;
  logic [3:0][PRICE_BITS-1:0] merged_ask;
  logic [3:0][TICK_BITS-1:0] merged_stamp;
  logic [3:0] next_fresh;
  logic [3:0] next_bid_present;
  logic [3:0] next_ask_present;
  logic [FLAG_BITS-1:0] base_flags;

  for (genvar source = 0; source < 4; source++) begin : g_source
    localparam int WORD = SRAM_QUOTE_A + source / 2;
    localparam int BID_LSB = (source % 2) * 2 * PRICE_BITS;

    logic [PRICE_BITS-1:0] base_bid;
    logic [PRICE_BITS-1:0] base_ask;
    logic [TICK_BITS-1:0] base_stamp;
    logic quote_here;
    logic merged_valid;
    logic [TICK_BITS:0] margin;
    logic stamp_ahead;

    assign base_bid = issued_info.bypass ? bid[source] : read_data[WORD][BID_LSB +: PRICE_BITS];
    assign base_ask = issued_info.bypass ? ask[source] : read_data[WORD][BID_LSB + PRICE_BITS +: PRICE_BITS];
    assign base_stamp = issued_info.bypass ? stamp[source] : read_data[SRAM_STATE][source * TICK_BITS +: TICK_BITS];

    // merge of a quote from this source
    assign quote_here = issued_info.quote && int'(issued_info.source) == source;
    assign merged_bid[source] = quote_here ? issued_payload[0 +: PRICE_BITS] : base_bid;
    assign merged_ask[source] = quote_here ? issued_payload[PRICE_BITS +: PRICE_BITS] : base_ask;
    assign merged_stamp[source] = quote_here ? issued_payload[PAYLOAD_STAMP_LSB +: TICK_BITS] : base_stamp;
    assign merged_valid = quote_here || base_flags[source];

    // The age is tick - stamp modulo 2^16. We add the limit into the same
    // subtraction and correct for the wrap with a parallel comparison, so the
    // test takes one carry chain instead of two in a row.
    assign margin = (TICK_BITS+1)'(tick) - (TICK_BITS+1)'(merged_stamp[source]) - (TICK_BITS+1)'(stale_limit[source]) - 1'b1;
    assign stamp_ahead = merged_stamp[source] > tick;
    assign next_fresh[source] = merged_valid && (margin[TICK_BITS] ^ stamp_ahead);
    assign next_bid_present[source] = merged_bid[source] != '0;
    assign next_ask_present[source] = merged_ask[source] != '0;
  end

  // flags and stored NBBO
  logic [PRICE_BITS-1:0] base_nbb;
  logic [PRICE_BITS-1:0] base_nbo;

  for (genvar flag = 0; flag < FLAG_BITS; flag++) begin : g_flag
    assign base_flags[flag] = issued_info.bypass
                              ? stored_flags[flag]
                              : read_data[SRAM_SLOT_0 + flag / 2][(flag % 2) * SLOT_HALF_BITS + SLOT_HALF_BITS - 1];
  end

  assign base_nbb = issued_info.bypass ? stored_nbb : read_data[SRAM_STATE][STATE_NBB_LSB +: PRICE_BITS];
  assign base_nbo = issued_info.bypass ? stored_nbo : read_data[SRAM_STATE][STATE_NBO_LSB +: PRICE_BITS];

  // merge of an add or cancel
  slot_t new_slot;
  slot_t [SLOTS_PER_SIDE-1:0] merged_buy;
  slot_t [SLOTS_PER_SIDE-1:0] merged_sell;

  // A cancel, or an add with peg code 3, leaves the slot empty.
  assign new_slot = {issued_info.add ? issued_payload[FIELD_PEG_LSB +: 2] + 2'd1 : SLOT_EMPTY,
                     issued_payload[FIELD_LIMIT_LSB +: PRICE_BITS],
                     issued_payload[FIELD_TAG_LSB +: TAG_BITS]};

  for (genvar slot = 0; slot < SLOTS_PER_SIDE; slot++) begin : g_slot
    slot_t base_buy;
    slot_t base_sell;
    logic slot_here;

    assign base_buy = issued_info.bypass ? buy_slot[slot] : read_data[SRAM_SLOT_0 + slot][SLOT_HALF_BITS-2:0];
    assign base_sell = issued_info.bypass ? sell_slot[slot] : read_data[SRAM_SLOT_0 + slot][WORD_BITS-2:SLOT_HALF_BITS];
    assign slot_here = issued_info.slot_write && int'(issued_info.slot) == slot;
    assign merged_buy[slot] = slot_here && !issued_info.side ? new_slot : base_buy;
    assign merged_sell[slot] = slot_here && issued_info.side ? new_slot : base_sell;
  end

  // comparisons between the direct feeds, and of each bid with each ask
  logic [2:0] next_bid_not_below;
  logic [2:0] next_ask_not_above;
  logic [LOCK_PAIRS-1:0] next_bid_reaches_ask;

  for (genvar bid_source = 0; bid_source < 3; bid_source++) begin : g_bid
    for (genvar ask_source = 0; ask_source < 3; ask_source++) begin : g_ask
      assign next_bid_reaches_ask[bid_source * 3 + ask_source] = merged_bid[bid_source] >= merged_ask[ask_source];
    end
  end

  assign next_bid_reaches_ask[LOCK_PAIRS-1] = merged_bid[3] >= merged_ask[3];

  assign next_bid_not_below[0] = merged_bid[0] >= merged_bid[1];
  assign next_bid_not_below[1] = merged_bid[0] >= merged_bid[2];
  assign next_bid_not_below[2] = merged_bid[1] >= merged_bid[2];
  assign next_ask_not_above[0] = merged_ask[0] <= merged_ask[1];
  assign next_ask_not_above[1] = merged_ask[0] <= merged_ask[2];
  assign next_ask_not_above[2] = merged_ask[1] <= merged_ask[2];

  // capture registers
  logic load;

  assign load = read_valid && !read_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_killed <= read_killed;
    capture_reserved <= read_reserved;
    if (load) begin
      capture_info <= issued_info;
      bid <= merged_bid;
      ask <= merged_ask;
      stamp <= merged_stamp;
      old_nbb <= base_nbb;
      old_nbo <= base_nbo;
      old_flags <= base_flags;
      fresh <= next_fresh;
      bid_not_below <= next_bid_not_below;
      ask_not_above <= next_ask_not_above;
      bid_reaches_ask <= next_bid_reaches_ask;
      bid_present <= next_bid_present;
      ask_present <= next_ask_present;
    end
  end

  // The sweep writes the slot registers to the slot memories, so an empty kind
  // clears every slot.
  for (genvar slot = 0; slot < SLOTS_PER_SIDE; slot++) begin : g_slot_register
    always_ff @(posedge clk) begin
      if (sweeping) begin
        buy_slot[slot].kind <= SLOT_EMPTY;
        sell_slot[slot].kind <= SLOT_EMPTY;
      end else if (load) begin
        buy_slot[slot].kind <= merged_buy[slot].kind;
        sell_slot[slot].kind <= merged_sell[slot].kind;
      end
      if (load) begin
        buy_slot[slot].limit <= merged_buy[slot].limit;
        buy_slot[slot].tag <= merged_buy[slot].tag;
        sell_slot[slot].limit <= merged_sell[slot].limit;
        sell_slot[slot].tag <= merged_sell[slot].tag;
      end
    end
  end

endmodule

// Cross stage: cross test and the clipped midpoint price
module cross_stage
  import peg_pkg::*;
(
  // best registers
  input  logic                          best_stage_valid,
  input  logic                          best_stage_killed,
  input  logic                          best_stage_reserved,
  input  logic [SYMBOL_BITS-1:0]        best_symbol,
  input  logic                          best_evaluate,
  input  logic [PEG_BITS-1:0]           best_midpoint,
  input  logic                          best_buy_present,
  input  logic [PEG_BITS-1:0]           best_buy_price,
  input  logic [SLOT_INDEX_BITS-1:0]    best_buy_index,
  input  logic [TAG_BITS-1:0]           best_buy_tag,
  input  logic                          best_sell_present,
  input  logic [PEG_BITS-1:0]           best_sell_price,
  input  logic [SLOT_INDEX_BITS-1:0]    best_sell_index,
  input  logic [TAG_BITS-1:0]           best_sell_tag,

  // to the candidate queue
  output logic                          push,
  output logic                          free_place,
  output logic [CANDIDATE_BITS-1:0]     candidate
);

  logic crosses;
  logic [PEG_BITS-1:0] price;

  assign crosses = best_stage_valid
                   && !best_stage_killed
                   && best_evaluate
                   && best_buy_present
                   && best_sell_present
                   && best_buy_price >= best_sell_price;

  // midpoint clipped to lie between the sell and buy prices
  always_comb begin
    if (best_midpoint < best_sell_price) begin
      price = best_sell_price;
    end else if (best_midpoint > best_buy_price) begin
      price = best_buy_price;
    end else begin
      price = best_midpoint;
    end
  end

  assign push = crosses;
  assign free_place = best_stage_valid && best_stage_reserved && !crosses;

  always_comb begin
    candidate = '0;
    candidate[CROSS_SYMBOL_LSB +: SYMBOL_BITS] = best_symbol;
    candidate[CROSS_BUY_SLOT_LSB +: SLOT_INDEX_BITS] = best_buy_index;
    candidate[CROSS_SELL_SLOT_LSB +: SLOT_INDEX_BITS] = best_sell_index;
    candidate[CROSS_BUY_TAG_LSB +: TAG_BITS] = best_buy_tag;
    candidate[CROSS_SELL_TAG_LSB +: TAG_BITS] = best_sell_tag;
    candidate[CROSS_PRICE_LSB +: PEG_BITS] = price;
  end

endmodule

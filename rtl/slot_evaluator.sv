// In the price stage every slot gets its peg from the stored NBBO, in half
// increments, capped by twice its limit: a buy takes the lower of the two and a
// sell the higher. In the best stage every pair of slots is compared at once to
// pick the highest buy and the lowest sell, and on equal prices the lower slot
// index wins.
module slot_evaluator
  import peg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // nbbo registers
  input  logic                              nbbo_stage_valid,
  input  logic                              nbbo_stage_killed,
  input  logic                              nbbo_stage_reserved,
  input  logic [SYMBOL_BITS-1:0]            nbbo_symbol,
  input  logic [PRICE_BITS-1:0]             stored_nbb,
  input  logic [PRICE_BITS-1:0]             stored_nbo,
  input  logic                              nbbo_valid,
  input  logic                              evaluate,
  input  slot_t [SLOTS_PER_SIDE-1:0]        buy_slot,
  input  slot_t [SLOTS_PER_SIDE-1:0]        sell_slot,

  // best registers
  output logic                              best_stage_valid,
  output logic                              best_stage_killed,
  output logic                              best_stage_reserved,
  output logic [SYMBOL_BITS-1:0]            best_symbol,
  output logic                              best_evaluate,
  output logic [PEG_BITS-1:0]               best_midpoint,
  output logic                              best_buy_present,
  output logic [PEG_BITS-1:0]               best_buy_price,
  output logic [SLOT_INDEX_BITS-1:0]        best_buy_index,
  output logic [TAG_BITS-1:0]               best_buy_tag,
  output logic                              best_sell_present,
  output logic [PEG_BITS-1:0]               best_sell_price,
  output logic [SLOT_INDEX_BITS-1:0]        best_sell_index,
  output logic [TAG_BITS-1:0]               best_sell_tag
);

  localparam int PAIRS = SLOTS_PER_SIDE * SLOTS_PER_SIDE;
  localparam int MARGIN_BITS = PEG_BITS + 2;

  // Sign of a + b + c + carry_in. The three inputs pass one carry-save row and
  // then a single adder, and synthesis cannot share it with the midpoint sum.
  function automatic logic sum_is_negative(logic [MARGIN_BITS-1:0] a,
                                           logic [MARGIN_BITS-1:0] b,
                                           logic [MARGIN_BITS-1:0] c,
                                           logic [1:0] carry_in);
    logic [MARGIN_BITS-1:0] partial_sum;
    logic [MARGIN_BITS-1:0] partial_carry;
    logic [MARGIN_BITS-1:0] total;

    partial_sum = a ^ b ^ c;
    partial_carry = ((a & b) | (a & c) | (b & c)) << 1;
    total = partial_sum + partial_carry + MARGIN_BITS'(carry_in);
    return total[MARGIN_BITS-1];
  endfunction

  // pegs
  logic [PEG_BITS-1:0] twice_nbb;
  logic [PEG_BITS-1:0] twice_nbo;
  logic [PEG_BITS-1:0] midpoint;

  assign twice_nbb = {stored_nbb, 1'b0};
  assign twice_nbo = {stored_nbo, 1'b0};
  assign midpoint = PEG_BITS'(stored_nbb) + PEG_BITS'(stored_nbo);

  // slot prices
  logic [SLOTS_PER_SIDE-1:0][PEG_BITS-1:0] buy_price;
  logic [SLOTS_PER_SIDE-1:0][PEG_BITS-1:0] sell_price;

  for (genvar slot = 0; slot < SLOTS_PER_SIDE; slot++) begin : g_price
    logic [PRICE_BITS-1:0] buy_limit;
    logic [PRICE_BITS-1:0] sell_limit;
    logic [MARGIN_BITS-1:0] buy_cap;
    logic [MARGIN_BITS-1:0] sell_cap;
    logic buy_midpoint_below;
    logic sell_midpoint_above;
    logic [PEG_BITS-1:0] buy_peg;
    logic [PEG_BITS-1:0] sell_peg;
    logic buy_peg_below;
    logic sell_peg_above;

    assign buy_limit = buy_slot[slot].limit;
    assign sell_limit = sell_slot[slot].limit;

    // Every form of the peg is compared with the cap at once. The midpoint form
    // tests NBB + NBO - 2 x limit (buy) or 2 x limit - NBB - NBO (sell) for a
    // negative result, in parallel with the midpoint sum.
    assign buy_cap = MARGIN_BITS'({buy_limit, 1'b0});
    assign sell_cap = MARGIN_BITS'({sell_limit, 1'b0});
    assign buy_midpoint_below = sum_is_negative(MARGIN_BITS'(stored_nbb), MARGIN_BITS'(stored_nbo), ~buy_cap, 2'd1);
    assign sell_midpoint_above = sum_is_negative(sell_cap, ~MARGIN_BITS'(stored_nbb), ~MARGIN_BITS'(stored_nbo), 2'd2);

    always_comb begin
      case (buy_slot[slot].kind)
        SLOT_MIDPOINT: begin
          buy_peg = midpoint;
          buy_peg_below = buy_midpoint_below;
        end
        SLOT_MARKET: begin
          buy_peg = twice_nbo;
          buy_peg_below = stored_nbo < buy_limit;
        end
        SLOT_EMPTY, SLOT_PRIMARY: begin
          buy_peg = twice_nbb;
          buy_peg_below = stored_nbb < buy_limit;
        end
      endcase

      case (sell_slot[slot].kind)
        SLOT_MIDPOINT: begin
          sell_peg = midpoint;
          sell_peg_above = sell_midpoint_above;
        end
        SLOT_MARKET: begin
          sell_peg = twice_nbb;
          sell_peg_above = stored_nbb > sell_limit;
        end
        SLOT_EMPTY, SLOT_PRIMARY: begin
          sell_peg = twice_nbo;
          sell_peg_above = stored_nbo > sell_limit;
        end
      endcase
    end

    assign buy_price[slot] = buy_peg_below ? buy_peg : {buy_limit, 1'b0};
    assign sell_price[slot] = sell_peg_above ? sell_peg : {sell_limit, 1'b0};
  end

  // price registers
  logic price_stage_valid;
  logic price_stage_killed;
  logic price_stage_reserved;
  logic [SYMBOL_BITS-1:0] price_symbol;
  logic price_evaluate;
  logic [PEG_BITS-1:0] price_midpoint;
  logic [SLOTS_PER_SIDE-1:0] price_buy_present;
  logic [SLOTS_PER_SIDE-1:0] price_sell_present;
  logic [SLOTS_PER_SIDE-1:0][PEG_BITS-1:0] price_buy;
  logic [SLOTS_PER_SIDE-1:0][PEG_BITS-1:0] price_sell;
  logic [SLOTS_PER_SIDE-1:0][TAG_BITS-1:0] price_buy_tag;
  logic [SLOTS_PER_SIDE-1:0][TAG_BITS-1:0] price_sell_tag;
  logic price_load;

  assign price_load = nbbo_stage_valid && !nbbo_stage_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      price_stage_valid <= 1'b0;
    end else begin
      price_stage_valid <= nbbo_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    price_stage_killed <= nbbo_stage_killed;
    price_stage_reserved <= nbbo_stage_reserved;
    if (price_load) begin
      price_symbol <= nbbo_symbol;
      price_evaluate <= evaluate && nbbo_valid;
      price_midpoint <= midpoint;
      price_buy <= buy_price;
      price_sell <= sell_price;
    end
  end

  for (genvar slot = 0; slot < SLOTS_PER_SIDE; slot++) begin : g_price_register
    always_ff @(posedge clk) begin
      if (price_load) begin
        price_buy_present[slot] <= buy_slot[slot].kind != SLOT_EMPTY;
        price_sell_present[slot] <= sell_slot[slot].kind != SLOT_EMPTY;
        price_buy_tag[slot] <= buy_slot[slot].tag;
        price_sell_tag[slot] <= sell_slot[slot].tag;
      end
    end
  end

  // comparison of every pair, lower index first
  logic [PAIRS-1:0] buy_upper_higher;
  logic [PAIRS-1:0] sell_upper_lower;

  for (genvar lower = 0; lower < SLOTS_PER_SIDE; lower++) begin : g_lower
    for (genvar upper = 0; upper < SLOTS_PER_SIDE; upper++) begin : g_upper
      if (upper > lower) begin : g_pair
        assign buy_upper_higher[lower * SLOTS_PER_SIDE + upper] = price_buy[upper] > price_buy[lower];
        assign sell_upper_lower[lower * SLOTS_PER_SIDE + upper] = price_sell[upper] < price_sell[lower];
      end else begin : g_none
        assign buy_upper_higher[lower * SLOTS_PER_SIDE + upper] = 1'b0;
        assign sell_upper_lower[lower * SLOTS_PER_SIDE + upper] = 1'b0;
      end
    end
  end

  // A slot wins when it beats every other present slot. It must be strictly
  // better than a lower index and at least as good as a higher one.
  logic [SLOTS_PER_SIDE-1:0] buy_winner;
  logic [SLOTS_PER_SIDE-1:0] sell_winner;

  for (genvar slot = 0; slot < SLOTS_PER_SIDE; slot++) begin : g_winner
    logic [SLOTS_PER_SIDE-1:0] buy_beats;
    logic [SLOTS_PER_SIDE-1:0] sell_beats;

    for (genvar other = 0; other < SLOTS_PER_SIDE; other++) begin : g_other
      if (other < slot) begin : g_below
        assign buy_beats[other] = !price_buy_present[other] || buy_upper_higher[other * SLOTS_PER_SIDE + slot];
        assign sell_beats[other] = !price_sell_present[other] || sell_upper_lower[other * SLOTS_PER_SIDE + slot];
      end else if (other > slot) begin : g_above
        assign buy_beats[other] = !price_buy_present[other] || !buy_upper_higher[slot * SLOTS_PER_SIDE + other];
        assign sell_beats[other] = !price_sell_present[other] || !sell_upper_lower[slot * SLOTS_PER_SIDE + other];
      end else begin : g_self
        assign buy_beats[other] = 1'b1;
        assign sell_beats[other] = 1'b1;
      end
    end

    assign buy_winner[slot] = price_buy_present[slot] && &buy_beats;
    assign sell_winner[slot] = price_sell_present[slot] && &sell_beats;
  end

  // best buy and sell
  logic [PEG_BITS-1:0] buy_best_price;
  logic [SLOT_INDEX_BITS-1:0] buy_best_index;
  logic [TAG_BITS-1:0] buy_best_tag;
  logic [PEG_BITS-1:0] sell_best_price;
  logic [SLOT_INDEX_BITS-1:0] sell_best_index;
  logic [TAG_BITS-1:0] sell_best_tag;

  always_comb begin
    buy_best_price = '0;
    buy_best_index = '0;
    buy_best_tag = '0;
    sell_best_price = '0;
    sell_best_index = '0;
    sell_best_tag = '0;
    for (int slot = 0; slot < SLOTS_PER_SIDE; slot++) begin
      buy_best_price = buy_best_price | (price_buy[slot] & {PEG_BITS{buy_winner[slot]}});
      buy_best_index = buy_best_index | (SLOT_INDEX_BITS'(slot) & {SLOT_INDEX_BITS{buy_winner[slot]}});
      buy_best_tag = buy_best_tag | (price_buy_tag[slot] & {TAG_BITS{buy_winner[slot]}});
      sell_best_price = sell_best_price | (price_sell[slot] & {PEG_BITS{sell_winner[slot]}});
      sell_best_index = sell_best_index | (SLOT_INDEX_BITS'(slot) & {SLOT_INDEX_BITS{sell_winner[slot]}});
      sell_best_tag = sell_best_tag | (price_sell_tag[slot] & {TAG_BITS{sell_winner[slot]}});
    end
  end

  // best registers
  logic best_load;

  assign best_load = price_stage_valid && !price_stage_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_stage_valid <= 1'b0;
    end else begin
      best_stage_valid <= price_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_stage_killed <= price_stage_killed;
    best_stage_reserved <= price_stage_reserved;
    if (best_load) begin
      best_symbol <= price_symbol;
      best_evaluate <= price_evaluate;
      best_midpoint <= price_midpoint;
      best_buy_present <= |price_buy_present;
      best_buy_price <= buy_best_price;
      best_buy_index <= buy_best_index;
      best_buy_tag <= buy_best_tag;
      best_sell_present <= |price_sell_present;
      best_sell_price <= sell_best_price;
      best_sell_index <= sell_best_index;
      best_sell_tag <= sell_best_tag;
    end
  end

endmodule

// The fresh direct feeds form the NBBO, and the SIP alone does when none of them is
// fresh. A valid NBB below the NBO replaces the stored NBBO, a locked or crossed one
// leaves it as it was, and a missing side clears it. Only quotes, adds and scrub
// visits update the NBBO and the source valid bits, and the stage also decides
// whether the event re-evaluates the slots or marks the symbol pending.
module nbbo_stage
  import peg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sweeping,
  input  logic                        kill,

  // capture registers
  input  logic                        capture_valid,
  input  logic                        capture_killed,
  input  logic                        capture_reserved,
  // verilator lint_off UNUSEDSIGNAL
  input  event_info_t                 capture_info,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][PRICE_BITS-1:0]  bid,
  input  logic [3:0][PRICE_BITS-1:0]  ask,
  input  logic [PRICE_BITS-1:0]       old_nbb,
  input  logic [PRICE_BITS-1:0]       old_nbo,
  input  logic [FLAG_BITS-1:0]        old_flags,
  input  logic [3:0]                  fresh,
  input  logic [2:0]                  bid_not_below,
  input  logic [2:0]                  ask_not_above,
  input  logic [LOCK_PAIRS-1:0]       bid_reaches_ask,
  input  logic [3:0]                  bid_present,
  input  logic [3:0]                  ask_present,

  // nbbo registers
  output logic                        nbbo_stage_valid,
  output logic                        nbbo_stage_killed,
  output logic                        nbbo_stage_reserved,
  output logic [SYMBOL_BITS-1:0]      nbbo_symbol,
  output logic [PRICE_BITS-1:0]       stored_nbb,
  output logic [PRICE_BITS-1:0]       stored_nbo,
  output logic [FLAG_BITS-1:0]        stored_flags,
  output logic                        nbbo_valid,
  output logic                        evaluate
);

  // sources used
  logic use_direct;
  logic [3:0] used;
  logic [3:0] ask_used;

  assign use_direct = |fresh[2:0];
  assign used = {fresh[3] && !use_direct, fresh[2:0] & {3{use_direct}}};
  assign ask_used = used & ask_present;

  // best bid and offer among the direct feeds
  logic [2:0] bid_winner;
  logic [2:0] ask_winner;

  always_comb begin
    bid_winner[0] = used[0] && (!used[1] || bid_not_below[0]) && (!used[2] || bid_not_below[1]);
    bid_winner[1] = used[1] && !bid_winner[0] && (!used[2] || bid_not_below[2]);
    bid_winner[2] = used[2] && !bid_winner[0] && !bid_winner[1];
    ask_winner[0] = ask_used[0] && (!ask_used[1] || ask_not_above[0]) && (!ask_used[2] || ask_not_above[1]);
    ask_winner[1] = ask_used[1] && !ask_winner[0] && (!ask_used[2] || ask_not_above[2]);
    ask_winner[2] = ask_used[2] && !ask_winner[0] && !ask_winner[1];
  end

  logic [PRICE_BITS-1:0] nbb;
  logic [PRICE_BITS-1:0] nbo;

  always_comb begin
    nbb = bid[3] & {PRICE_BITS{used[3]}};
    nbo = ask[3] & {PRICE_BITS{ask_used[3]}};
    for (int source = 0; source < 3; source++) begin
      nbb = nbb | (bid[source] & {PRICE_BITS{bid_winner[source]}});
      nbo = nbo | (ask[source] & {PRICE_BITS{ask_winner[source]}});
    end
  end

  // new stored NBBO
  logic formed;
  logic locked;
  logic same;
  logic old_valid;
  logic changed;
  logic [PRICE_BITS-1:0] next_nbb;
  logic [PRICE_BITS-1:0] next_nbo;
  logic next_valid;

  assign formed = |(used & bid_present) && |ask_used;
  assign same = nbb == old_nbb && nbo == old_nbo;
  assign old_valid = old_nbb != '0;

  // Locked or crossed when some used bid reaches some used ask, which the
  // capture stage has compared pair by pair.
  always_comb begin
    locked = used[3] && ask_used[3] && bid_reaches_ask[LOCK_PAIRS-1];
    for (int bid_source = 0; bid_source < 3; bid_source++) begin
      for (int ask_source = 0; ask_source < 3; ask_source++) begin
        locked = locked || (used[bid_source] && ask_used[ask_source] && bid_reaches_ask[bid_source * 3 + ask_source]);
      end
    end
  end

  always_comb begin
    next_nbb = old_nbb;
    next_nbo = old_nbo;
    next_valid = old_valid;
    changed = 1'b0;
    if (capture_info.apply) begin
      if (!formed) begin
        next_nbb = '0;
        next_nbo = '0;
        next_valid = 1'b0;
        changed = old_valid;
      end else if (!locked) begin
        next_nbb = nbb;
        next_nbo = nbo;
        next_valid = 1'b1;
        changed = !old_valid || !same;
      end
    end
  end

  // re-evaluation and flags
  logic pending;
  logic next_evaluate;
  logic [FLAG_BITS-1:0] next_flags;

  assign pending = old_flags[FLAG_PENDING];

  always_comb begin
    next_evaluate = 1'b0;
    next_flags = old_flags;
    if (capture_info.apply) begin
      next_flags[3:0] = fresh;
      next_flags[FLAG_PENDING] = 1'b0;
      if (capture_info.add) begin
        next_evaluate = 1'b1;
      end else if (capture_info.quote || capture_reserved) begin
        next_evaluate = changed || pending;
      end else begin
        // scrub visit with no candidate place
        next_flags[FLAG_PENDING] = changed || pending;
      end
    end
  end

  // nbbo registers
  logic load;

  assign load = capture_valid && !capture_killed && !kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbbo_stage_valid <= 1'b0;
    end else begin
      nbbo_stage_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    nbbo_stage_killed <= capture_killed || kill;
    nbbo_stage_reserved <= capture_reserved;
    if (load) begin
      nbbo_symbol <= capture_info.symbol;
      evaluate <= next_evaluate;
    end

    // The sweep writes these registers to the state and slot memories, so every
    // symbol starts with no valid NBBO, no valid source and nothing pending.
    if (sweeping) begin
      stored_nbb <= '0;
      stored_nbo <= '0;
      stored_flags <= '0;
      nbbo_valid <= 1'b0;
    end else if (load) begin
      stored_nbb <= next_nbb;
      stored_nbo <= next_nbo;
      stored_flags <= next_flags;
      nbbo_valid <= next_valid;
    end
  end

endmodule

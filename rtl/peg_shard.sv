// The shard keeps the quotes, NBBO and pegged orders of 256 symbols in 3 + N
// memories, for N slots per side. Events from the spine pass the link registers
// and the input queue and issue one per slot of two cycles. A symbol is read at
// edge t and written at t+3, and its candidate reaches the cross port register
// at t+6.
module peg_shard
  import peg_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [BEAT_BITS-1:0]          bc_data,
  input  logic [LANES-1:0]              bc_valid,
  input  logic [TICK_BITS-1:0]          bc_stamp,
  input  logic                          bc_tick,
  output logic                          bc_credit,
  output logic                          xc_valid,
  output logic [CROSS_BITS-1:0]         xc_data,
  input  logic                          xc_credit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SHARD_SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SHARD_SCAN_CHAINS-1:0]  scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // link registers
  logic link_rst_n;
  logic [LANES-1:0] link_valid;
  logic [BEAT_BITS-1:0] link_data;
  logic [TICK_BITS-1:0] link_stamp;
  logic link_tick;
  logic link_xc_credit;

  // The reset is registered here like every other input, and the registered copy
  // resets the shard.
  always_ff @(posedge core_clk) begin
    link_rst_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      link_valid <= '0;
      link_tick <= 1'b0;
      link_xc_credit <= 1'b0;
    end else begin
      link_valid <= bc_valid;
      link_tick <= bc_tick;
      link_xc_credit <= xc_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    link_data <= bc_data;
    link_stamp <= bc_stamp;
  end

  // input queue
  logic head_valid;
  queue_entry_t head;
  logic pop;
  logic [TICK_BITS-1:0] tick;

  event_merger u_event_merger (
    .clk          (core_clk),
    .rst_n        (link_rst_n),
    .lane_valid   (link_valid),
    .lane_data    (link_data),
    .lane_stamp   (link_stamp),
    .tick_pulse   (link_tick),
    .pop          (pop),
    .head_valid   (head_valid),
    .head         (head),
    .tick         (tick)
  );

  // issue
  logic place_free;
  logic reserve;
  logic scrub_idle_request;
  logic scrub_forced_request;
  logic [ADDRESS_BITS-1:0] scrub_address;
  logic scrub_commit;
  logic running;
  logic sweeping;
  event_info_t issued_info;
  logic [PAYLOAD_BITS-1:0] issued_payload;
  logic read_valid;
  logic read_killed;
  logic read_reserved;
  logic capture_valid;
  logic capture_killed;
  logic capture_reserved;
  event_info_t capture_info;
  logic kill_capture;
  logic [3:0][LIMIT_BITS-1:0] stale_limit;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [SHARD_SRAMS-1:0] sram_ce;
  logic [SHARD_SRAMS-1:0] sram_we;

  issue_control u_issue_control (
    .clk                  (core_clk),
    .rst_n                (link_rst_n),
    .head_valid           (head_valid),
    .head                 (head),
    .pop                  (pop),
    .bc_credit            (bc_credit),
    .place_free           (place_free),
    .reserve              (reserve),
    .scrub_idle_request   (scrub_idle_request),
    .scrub_forced_request (scrub_forced_request),
    .scrub_address        (scrub_address),
    .scrub_commit         (scrub_commit),
    .running              (running),
    .sweeping             (sweeping),
    .issued_info          (issued_info),
    .issued_payload       (issued_payload),
    .read_valid           (read_valid),
    .read_killed          (read_killed),
    .read_reserved        (read_reserved),
    .capture_valid        (capture_valid),
    .capture_killed       (capture_killed),
    .capture_info         (capture_info),
    .kill_capture         (kill_capture),
    .stale_limit          (stale_limit),
    .sram_address         (sram_address),
    .sram_ce              (sram_ce),
    .sram_we              (sram_we)
  );

  age_scrub u_age_scrub (
    .clk            (core_clk),
    .rst_n          (link_rst_n),
    .running        (running),
    .commit         (scrub_commit),
    .idle_request   (scrub_idle_request),
    .forced_request (scrub_forced_request),
    .address        (scrub_address)
  );

  // memories
  logic [SHARD_SRAMS-1:0][WORD_BITS-1:0] read_data;
  logic [SHARD_SRAMS-1:0][WORD_BITS-1:0] write_data;

  sram_256x128 u_quote_a (
    .clk        (core_clk),
    .ce         (sram_ce[SRAM_QUOTE_A]),
    .we         (sram_we[SRAM_QUOTE_A]),
    .address    (sram_address),
    .write_data (write_data[SRAM_QUOTE_A]),
    .read_data  (read_data[SRAM_QUOTE_A])
  );

  sram_256x128 u_quote_b (
    .clk        (core_clk),
    .ce         (sram_ce[SRAM_QUOTE_B]),
    .we         (sram_we[SRAM_QUOTE_B]),
    .address    (sram_address),
    .write_data (write_data[SRAM_QUOTE_B]),
    .read_data  (read_data[SRAM_QUOTE_B])
  );

  sram_256x128 u_state (
    .clk        (core_clk),
    .ce         (sram_ce[SRAM_STATE]),
    .we         (sram_we[SRAM_STATE]),
    .address    (sram_address),
    .write_data (write_data[SRAM_STATE]),
    .read_data  (read_data[SRAM_STATE])
  );

  // Slot memories are named one by one so that the floorplan finds them by name.
  sram_256x128 u_slot_0 (
    .clk        (core_clk),
    .ce         (sram_ce[SRAM_SLOT_0]),
    .we         (sram_we[SRAM_SLOT_0]),
    .address    (sram_address),
    .write_data (write_data[SRAM_SLOT_0]),
    .read_data  (read_data[SRAM_SLOT_0])
  );

  sram_256x128 u_slot_1 (
    .clk        (core_clk),
    .ce         (sram_ce[SRAM_SLOT_0 + 1]),
    .we         (sram_we[SRAM_SLOT_0 + 1]),
    .address    (sram_address),
    .write_data (write_data[SRAM_SLOT_0 + 1]),
    .read_data  (read_data[SRAM_SLOT_0 + 1])
  );

  sram_256x128 u_slot_2 (
    .clk        (core_clk),
    .ce         (sram_ce[SRAM_SLOT_0 + 2]),
    .we         (sram_we[SRAM_SLOT_0 + 2]),
    .address    (sram_address),
    .write_data (write_data[SRAM_SLOT_0 + 2]),
    .read_data  (read_data[SRAM_SLOT_0 + 2])
  );

  if (SLOTS_PER_SIDE > 3) begin : g_slot_3
    sram_256x128 u_slot_3 (
      .clk        (core_clk),
      .ce         (sram_ce[SRAM_SLOT_0 + 3]),
      .we         (sram_we[SRAM_SLOT_0 + 3]),
      .address    (sram_address),
      .write_data (write_data[SRAM_SLOT_0 + 3]),
      .read_data  (read_data[SRAM_SLOT_0 + 3])
    );
  end

  if (SLOTS_PER_SIDE > 4) begin : g_slot_4
    sram_256x128 u_slot_4 (
      .clk        (core_clk),
      .ce         (sram_ce[SRAM_SLOT_0 + 4]),
      .we         (sram_we[SRAM_SLOT_0 + 4]),
      .address    (sram_address),
      .write_data (write_data[SRAM_SLOT_0 + 4]),
      .read_data  (read_data[SRAM_SLOT_0 + 4])
    );
  end

  if (SLOTS_PER_SIDE > 5) begin : g_slot_5
    sram_256x128 u_slot_5 (
      .clk        (core_clk),
      .ce         (sram_ce[SRAM_SLOT_0 + 5]),
      .we         (sram_we[SRAM_SLOT_0 + 5]),
      .address    (sram_address),
      .write_data (write_data[SRAM_SLOT_0 + 5]),
      .read_data  (read_data[SRAM_SLOT_0 + 5])
    );
  end

  // capture stage
  logic [3:0][PRICE_BITS-1:0] bid;
  logic [3:0][PRICE_BITS-1:0] ask;
  logic [3:0][TICK_BITS-1:0] stamp;
  logic [PRICE_BITS-1:0] old_nbb;
  logic [PRICE_BITS-1:0] old_nbo;
  logic [FLAG_BITS-1:0] old_flags;
  slot_t [SLOTS_PER_SIDE-1:0] buy_slot;
  slot_t [SLOTS_PER_SIDE-1:0] sell_slot;
  logic [3:0] fresh;
  logic [2:0] bid_not_below;
  logic [2:0] ask_not_above;
  logic [LOCK_PAIRS-1:0] bid_reaches_ask;
  logic [3:0] bid_present;
  logic [3:0] ask_present;
  logic [PRICE_BITS-1:0] stored_nbb;
  logic [PRICE_BITS-1:0] stored_nbo;
  logic [FLAG_BITS-1:0] stored_flags;

  capture_stage u_capture_stage (
    .clk              (core_clk),
    .rst_n            (link_rst_n),
    .sweeping         (sweeping),
    .read_valid       (read_valid),
    .read_killed      (read_killed),
    .read_reserved    (read_reserved),
    .issued_info      (issued_info),
    .issued_payload   (issued_payload),
    .read_data        (read_data),
    .tick             (tick),
    .stale_limit      (stale_limit),
    .stored_nbb       (stored_nbb),
    .stored_nbo       (stored_nbo),
    .stored_flags     (stored_flags),
    .capture_valid    (capture_valid),
    .capture_killed   (capture_killed),
    .capture_reserved (capture_reserved),
    .capture_info     (capture_info),
    .bid              (bid),
    .ask              (ask),
    .stamp            (stamp),
    .old_nbb          (old_nbb),
    .old_nbo          (old_nbo),
    .old_flags        (old_flags),
    .buy_slot         (buy_slot),
    .sell_slot        (sell_slot),
    .fresh            (fresh),
    .bid_not_below    (bid_not_below),
    .ask_not_above    (ask_not_above),
    .bid_reaches_ask  (bid_reaches_ask),
    .bid_present      (bid_present),
    .ask_present      (ask_present)
  );

  // nbbo stage
  logic nbbo_stage_valid;
  logic nbbo_stage_killed;
  logic nbbo_stage_reserved;
  logic [SYMBOL_BITS-1:0] nbbo_symbol;
  logic nbbo_valid;
  logic evaluate;

  nbbo_stage u_nbbo_stage (
    .clk                 (core_clk),
    .rst_n               (link_rst_n),
    .sweeping            (sweeping),
    .kill                (kill_capture),
    .capture_valid       (capture_valid),
    .capture_killed      (capture_killed),
    .capture_reserved    (capture_reserved),
    .capture_info        (capture_info),
    .bid                 (bid),
    .ask                 (ask),
    .old_nbb             (old_nbb),
    .old_nbo             (old_nbo),
    .old_flags           (old_flags),
    .fresh               (fresh),
    .bid_not_below       (bid_not_below),
    .ask_not_above       (ask_not_above),
    .bid_reaches_ask     (bid_reaches_ask),
    .bid_present         (bid_present),
    .ask_present         (ask_present),
    .nbbo_stage_valid    (nbbo_stage_valid),
    .nbbo_stage_killed   (nbbo_stage_killed),
    .nbbo_stage_reserved (nbbo_stage_reserved),
    .nbbo_symbol         (nbbo_symbol),
    .stored_nbb          (stored_nbb),
    .stored_nbo          (stored_nbo),
    .stored_flags        (stored_flags),
    .nbbo_valid          (nbbo_valid),
    .evaluate            (evaluate)
  );

  // write data, taken from the capture and nbbo registers
  logic [2*SLOTS_PER_SIDE-1:0] flag_bits;

  assign flag_bits = (2*SLOTS_PER_SIDE)'(stored_flags);

  assign write_data[SRAM_QUOTE_A] = {ask[1], bid[1], ask[0], bid[0]};
  assign write_data[SRAM_QUOTE_B] = {ask[3], bid[3], ask[2], bid[2]};
  assign write_data[SRAM_STATE] = {stored_nbo, stored_nbb, stamp[3], stamp[2], stamp[1], stamp[0]};

  for (genvar slot = 0; slot < SLOTS_PER_SIDE; slot++) begin : g_slot_word
    assign write_data[SRAM_SLOT_0 + slot] = {flag_bits[2*slot+1], sell_slot[slot], flag_bits[2*slot], buy_slot[slot]};
  end

  // price and best stages
  logic best_stage_valid;
  logic best_stage_killed;
  logic best_stage_reserved;
  logic [SYMBOL_BITS-1:0] best_symbol;
  logic best_evaluate;
  logic [PEG_BITS-1:0] best_midpoint;
  logic best_buy_present;
  logic [PEG_BITS-1:0] best_buy_price;
  logic [SLOT_INDEX_BITS-1:0] best_buy_index;
  logic [TAG_BITS-1:0] best_buy_tag;
  logic best_sell_present;
  logic [PEG_BITS-1:0] best_sell_price;
  logic [SLOT_INDEX_BITS-1:0] best_sell_index;
  logic [TAG_BITS-1:0] best_sell_tag;

  slot_evaluator u_slot_evaluator (
    .clk                 (core_clk),
    .rst_n               (link_rst_n),
    .nbbo_stage_valid    (nbbo_stage_valid),
    .nbbo_stage_killed   (nbbo_stage_killed),
    .nbbo_stage_reserved (nbbo_stage_reserved),
    .nbbo_symbol         (nbbo_symbol),
    .stored_nbb          (stored_nbb),
    .stored_nbo          (stored_nbo),
    .nbbo_valid          (nbbo_valid),
    .evaluate            (evaluate),
    .buy_slot            (buy_slot),
    .sell_slot           (sell_slot),
    .best_stage_valid    (best_stage_valid),
    .best_stage_killed   (best_stage_killed),
    .best_stage_reserved (best_stage_reserved),
    .best_symbol         (best_symbol),
    .best_evaluate       (best_evaluate),
    .best_midpoint       (best_midpoint),
    .best_buy_present    (best_buy_present),
    .best_buy_price      (best_buy_price),
    .best_buy_index      (best_buy_index),
    .best_buy_tag        (best_buy_tag),
    .best_sell_present   (best_sell_present),
    .best_sell_price     (best_sell_price),
    .best_sell_index     (best_sell_index),
    .best_sell_tag       (best_sell_tag)
  );

  // cross stage
  logic push;
  logic free_place;
  logic [CANDIDATE_BITS-1:0] candidate;

  cross_stage u_cross_stage (
    .best_stage_valid    (best_stage_valid),
    .best_stage_killed   (best_stage_killed),
    .best_stage_reserved (best_stage_reserved),
    .best_symbol         (best_symbol),
    .best_evaluate       (best_evaluate),
    .best_midpoint       (best_midpoint),
    .best_buy_present    (best_buy_present),
    .best_buy_price      (best_buy_price),
    .best_buy_index      (best_buy_index),
    .best_buy_tag        (best_buy_tag),
    .best_sell_present   (best_sell_present),
    .best_sell_price     (best_sell_price),
    .best_sell_index     (best_sell_index),
    .best_sell_tag       (best_sell_tag),
    .push                (push),
    .free_place          (free_place),
    .candidate           (candidate)
  );

  // candidate places and the cross port
  candidate_queue u_candidate_queue (
    .clk           (core_clk),
    .rst_n         (link_rst_n),
    .reserve       (reserve),
    .free_place    (free_place),
    .push          (push),
    .candidate     (candidate),
    .egress_credit (link_xc_credit),
    .place_free    (place_free),
    .xc_valid      (xc_valid),
    .xc_data       (xc_data)
  );

endmodule

// The merger writes the events of one beat into the input queue in lane order, so
// the quotes come before the order lane. Queue positions run across five banks of
// four entries, so the up to five events of a beat always fall in different banks
// and each bank needs one write port, while the router's credits keep at most
// QUEUE_DEPTH events queued. Each bank checks one of its entries per cycle, and a
// quote that has waited 32,768 ticks has its stamp moved forward to hold its age.
module event_merger
  import peg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     lane_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BEAT_BITS-1:0] lane_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TICK_BITS-1:0] lane_stamp,
  input  logic                 tick_pulse,
  input  logic                 pop,
  output logic                 head_valid,
  output queue_entry_t         head,
  output logic [TICK_BITS-1:0] tick
);

  localparam int BANKS = LANES;
  localparam int BODY_BITS = $bits(queue_entry_t) - TICK_BITS;
  localparam int ORDER_LSB = 4 * QUOTE_BITS;

  // entries of the beat
  queue_entry_t [LANES-1:0] lane_entry;

  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_quote_lane
    assign lane_entry[lane] = {1'b0,
                               2'(lane),
                               lane_data[lane * QUOTE_BITS + QUOTE_SYMBOL_LSB +: SYMBOL_BITS],
                               lane_stamp,
                               lane_data[lane * QUOTE_BITS + QUOTE_BID_LSB +: 2 * PRICE_BITS]};
  end

  assign lane_entry[LANES-1] = {1'b1,
                                lane_data[ORDER_LSB + ORDER_CODE_LSB +: 2],
                                lane_data[ORDER_LSB + ORDER_SYMBOL_LSB +: SYMBOL_BITS],
                                PAYLOAD_BITS'(lane_data[ORDER_LSB + ORDER_SIDE_BIT +: ORDER_FIELD_BITS])};

  // Queue pointers. The bank of a pointer is kept one-hot, so a lane finds its
  // bank by rotating the tail bank by its rank.
  logic [BANKS-1:0] tail_bank;
  logic [1:0] tail_row;
  logic [BANKS-1:0] head_bank;
  logic [1:0] head_row;

  // rank of each lane: the number of valid lanes below it, one-hot
  logic [LANES-1:0][LANES-1:0] lane_rank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
    if (lane == 0) begin : g_first
      assign lane_rank[lane] = LANES'(1);
    end else begin : g_next
      assign lane_rank[lane] = LANES'(1) << $countones(lane_valid[lane-1:0]);
    end
  end

  // bank of each lane
  logic [LANES-1:0][BANKS-1:0] lane_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_select
      logic [LANES-1:0] from_tail;

      for (genvar rank = 0; rank < LANES; rank++) begin : g_rank_select
        assign from_tail[rank] = lane_rank[lane][rank] && tail_bank[(bank - rank + BANKS) % BANKS];
      end

      assign lane_bank[lane][bank] = lane_valid[lane] && |from_tail;
    end
  end

  // tail advance: the number of valid lanes, one-hot
  logic [LANES:0] lane_count;
  logic [BANKS-1:0] next_tail_bank;
  logic tail_wraps;

  assign lane_count = (LANES+1)'(1) << $countones(lane_valid);

  always_comb begin
    next_tail_bank = '0;
    tail_wraps = 1'b0;
    for (int count = 0; count <= LANES; count++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lane_count[count] && tail_bank[bank]) begin
          next_tail_bank[(bank + count) % BANKS] = 1'b1;
          tail_wraps = tail_wraps || bank + count >= BANKS;
        end
      end
    end
  end

  // bank write ports and storage
  logic [1:0] scan_row;
  logic [TICK_BITS-1:0] saturated_stamp;
  logic [BODY_BITS-1:0] head_body [BANKS];
  logic [TICK_BITS-1:0] head_stamp [BANKS];

  assign saturated_stamp = tick - (TICK_BITS'(1) << (TICK_BITS - 1));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] select;
    queue_entry_t bank_entry;
    logic bank_write;
    logic [1:0] bank_row;
    logic [TICK_BITS-1:0] bank_stamp;
    logic [BODY_BITS-1:0] body [QUEUE_ROWS];
    logic [TICK_BITS-1:0] stamp_field [QUEUE_ROWS];
    logic [TICK_BITS-1:0] scan_age;
    logic saturate;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_select
      assign select[lane] = lane_bank[lane][bank];
    end

    always_comb begin
      bank_entry = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_entry = bank_entry | (lane_entry[lane] & {$bits(queue_entry_t){select[lane]}});
      end
    end

    assign bank_write = |select;
    if (bank == BANKS - 1) begin : g_last
      assign bank_row = tail_row;
    end else begin : g_wrapped
      assign bank_row = tail_row + 2'(|tail_bank[BANKS-1:bank+1]);
    end

    // Every bank checks the age of its entry in the scanned row. A lane write
    // takes the bank port first, and a stamp that misses its turn is caught on
    // the next pass, long before its age can wrap.
    assign scan_age = tick - stamp_field[scan_row];
    assign saturate = !bank_write && !body[scan_row][BODY_BITS-1] && scan_age[TICK_BITS-1];
    assign bank_stamp = bank_write ? bank_entry.payload[PAYLOAD_STAMP_LSB +: TICK_BITS] : saturated_stamp;

    always_ff @(posedge clk) begin
      for (int row = 0; row < QUEUE_ROWS; row++) begin
        if (bank_write && bank_row == 2'(row)) begin
          body[row] <= {bank_entry[$bits(queue_entry_t)-1:PAYLOAD_BITS],
                        bank_entry[PAYLOAD_STAMP_LSB-1:0]};
        end
        if ((bank_write && bank_row == 2'(row)) || (saturate && scan_row == 2'(row))) begin
          stamp_field[row] <= bank_stamp;
        end
      end
    end

    assign head_body[bank] = body[head_row];
    assign head_stamp[bank] = stamp_field[head_row];
  end

  // head
  logic [BODY_BITS-1:0] selected_body;
  logic [TICK_BITS-1:0] selected_stamp;

  always_comb begin
    selected_body = '0;
    selected_stamp = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_body = selected_body | (head_body[bank] & {BODY_BITS{head_bank[bank]}});
      selected_stamp = selected_stamp | (head_stamp[bank] & {TICK_BITS{head_bank[bank]}});
    end
  end

  assign head_valid = head_bank != tail_bank || head_row != tail_row;
  assign head = {selected_body[BODY_BITS-1:PAYLOAD_STAMP_LSB],
                 selected_stamp,
                 selected_body[PAYLOAD_STAMP_LSB-1:0]};

  // pointers and tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_bank <= BANKS'(1);
      tail_row <= '0;
      head_bank <= BANKS'(1);
      head_row <= '0;
      scan_row <= '0;
      tick <= '0;
    end else begin
      tail_bank <= next_tail_bank;
      if (tail_wraps) begin
        tail_row <= tail_row + 2'd1;
      end

      if (pop) begin
        head_bank <= {head_bank[BANKS-2:0], head_bank[BANKS-1]};
        if (head_bank[BANKS-1]) begin
          head_row <= head_row + 2'd1;
        end
      end

      scan_row <= scan_row + 2'd1;
      tick <= tick + TICK_BITS'(tick_pulse);
    end
  end

endmodule

// Top level of the peg repricer. A cycle's transfers on the four quote ports and the order port are
// held in one ingress skid and leave the symbol router as one beat, which runs down the spine
// stages to the eight shards. Cross candidates come back through each shard's return link to the
// egress arbiter, which drives the cross port, and credits flow the other way on both paths.
module damodar_peg
  import peg_pkg::*;
(
  input  logic                   quote0_valid,
  input  logic [QUOTE_BITS-1:0]  quote0_data,
  output logic                   quote0_ready,
  input  logic                   quote1_valid,
  input  logic [QUOTE_BITS-1:0]  quote1_data,
  output logic                   quote1_ready,
  input  logic                   quote2_valid,
  input  logic [QUOTE_BITS-1:0]  quote2_data,
  output logic                   quote2_ready,
  input  logic                   quote3_valid,
  input  logic [QUOTE_BITS-1:0]  quote3_data,
  output logic                   quote3_ready,
  input  logic                   order_valid,
  input  logic [ORDER_BITS-1:0]  order_data,
  output logic                   order_ready,
  output logic                   cross_valid,
  output logic [CROSS_BITS-1:0]  cross_data,
  input  logic                   cross_ready,
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                              clk;
  logic                              reset_n;
  logic                              port_open;
  logic [ROWS-1:0]                   row_reset_n;
  logic                              ready;
  logic [LANES-1:0]                  lane_valid;
  logic [SPINE_BITS-1:0]             lane_data;
  logic                              open;
  logic                              tick_pulse;
  logic [TICK_BITS-1:0]              tick;
  logic                              head;
  logic [1:0]                        occupied;
  logic [1:0][LANES-1:0]             entry_lanes;
  logic [1:0][SPINE_BITS-1:0]        entry_data;
  logic [1:0][TICK_BITS-1:0]         entry_stamp;
  logic                              head_pop;
  logic [SHARDS*LANES-1:0]           beat_valid;
  logic [SPINE_BITS-1:0]             beat_data;
  logic [TICK_BITS-1:0]              beat_stamp;
  logic [SHARDS-1:0]                 router_credit;
  logic [8*LANES-1:0]                spine3_valid;
  logic [6*LANES-1:0]                spine2_valid;
  logic [4*LANES-1:0]                spine1_valid;
  logic [2*LANES-1:0]                spine0_valid;
  logic [5:0]                        spine2_credit;
  logic [3:0]                        spine1_credit;
  logic [1:0]                        spine0_credit;
  logic [SPINE_BITS-1:0]             row_spine_data [ROWS];
  logic [BEAT_BITS-1:0]              row_bc_data [ROWS];
  logic [TICK_BITS-1:0]              row_stamp [ROWS];
  logic [ROWS-1:0]                   row_tick;
  logic [LANES-1:0]                  shard_bc_valid [SHARDS];
  logic [SHARDS-1:0]                 shard_bc_credit;
  logic [SHARDS-1:0]                 shard_xc_valid;
  logic [CROSS_BITS-1:0]             shard_xc_data [SHARDS];
  logic [SHARDS-1:0]                 shard_xc_credit;
  logic [SHARDS-1:0]                 egress_valid;
  logic [SHARDS-1:0][CROSS_USED_BITS-1:0] egress_data;
  logic [SHARDS-1:0]                 egress_credit;
  logic [CROSS_USED_BITS-1:0]        cross_used;
  logic                              unused_bits;

  // clock and reset
  clock_mux u_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n),
    .port_open (port_open)
  );

  // one reset flop per row
  always_ff @(posedge clk) begin
    row_reset_n <= {ROWS{reset_n}};
  end

  // ingress, reserved bits left out
  assign lane_valid = {order_valid, quote3_valid, quote2_valid, quote1_valid, quote0_valid};
  assign lane_data = {
    order_data[ORDER_CODE_LSB +: 2],
    order_data[SPINE_ORDER_LOW_BITS-1:0],
    quote3_data[QUOTE_ASK_LSB +: PRICE_BITS],
    quote3_data[QUOTE_BID_LSB +: PRICE_BITS],
    quote3_data[SYMBOL_BITS-1:0],
    quote2_data[QUOTE_ASK_LSB +: PRICE_BITS],
    quote2_data[QUOTE_BID_LSB +: PRICE_BITS],
    quote2_data[SYMBOL_BITS-1:0],
    quote1_data[QUOTE_ASK_LSB +: PRICE_BITS],
    quote1_data[QUOTE_BID_LSB +: PRICE_BITS],
    quote1_data[SYMBOL_BITS-1:0],
    quote0_data[QUOTE_ASK_LSB +: PRICE_BITS],
    quote0_data[QUOTE_BID_LSB +: PRICE_BITS],
    quote0_data[SYMBOL_BITS-1:0]
  };

  ingress_port u_ingress_port (
    .clk         (clk),
    .rst_n       (reset_n),
    .open        (open),
    .port_open   (port_open),
    .tick        (tick),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .ready       (ready),
    .head        (head),
    .occupied    (occupied),
    .entry_lanes (entry_lanes),
    .entry_data  (entry_data),
    .entry_stamp (entry_stamp),
    .head_pop    (head_pop)
  );

  assign quote0_ready = ready;
  assign quote1_ready = ready;
  assign quote2_ready = ready;
  assign quote3_ready = ready;
  assign order_ready = ready;

  // router and configuration
  symbol_router u_symbol_router (
    .clk           (clk),
    .rst_n         (reset_n),
    .head          (head),
    .occupied      (occupied),
    .entry_lanes   (entry_lanes),
    .entry_data    (entry_data),
    .entry_stamp   (entry_stamp),
    .head_pop      (head_pop),
    .credit_return (router_credit),
    .open          (open),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_stamp    (beat_stamp)
  );

  config_decode u_config_decode (
    .clk            (clk),
    .rst_n          (reset_n),
    .order_accepted (order_valid & ready),
    .order_code     (order_data[ORDER_CODE_LSB +: 2]),
    .order_register (order_data[CONFIG_REGISTER_LSB +: 4]),
    .order_value    (order_data[CONFIG_VALUE_LSB +: 16]),
    .tick           (tick),
    .tick_pulse     (tick_pulse)
  );

  // spine, north to south
  spine_stage #(.ROW(3)) u_spine_3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .valid_in   (beat_valid),
    .data_in    (beat_data),
    .stamp_in   (beat_stamp),
    .tick_in    (tick_pulse),
    .credit_in  ({shard_bc_credit[7:6], spine2_credit}),
    .valid_out  (spine3_valid),
    .data_out   (row_spine_data[3]),
    .stamp_out  (row_stamp[3]),
    .tick_out   (row_tick[3]),
    .credit_out (router_credit)
  );

  spine_stage #(.ROW(2)) u_spine_2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .valid_in   (spine3_valid[6*LANES-1:0]),
    .data_in    (row_spine_data[3]),
    .stamp_in   (row_stamp[3]),
    .tick_in    (row_tick[3]),
    .credit_in  ({shard_bc_credit[5:4], spine1_credit}),
    .valid_out  (spine2_valid),
    .data_out   (row_spine_data[2]),
    .stamp_out  (row_stamp[2]),
    .tick_out   (row_tick[2]),
    .credit_out (spine2_credit)
  );

  spine_stage #(.ROW(1)) u_spine_1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .valid_in   (spine2_valid[4*LANES-1:0]),
    .data_in    (row_spine_data[2]),
    .stamp_in   (row_stamp[2]),
    .tick_in    (row_tick[2]),
    .credit_in  ({shard_bc_credit[3:2], spine0_credit}),
    .valid_out  (spine1_valid),
    .data_out   (row_spine_data[1]),
    .stamp_out  (row_stamp[1]),
    .tick_out   (row_tick[1]),
    .credit_out (spine1_credit)
  );

  spine_stage #(.ROW(0)) u_spine_0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .valid_in   (spine1_valid[2*LANES-1:0]),
    .data_in    (row_spine_data[1]),
    .stamp_in   (row_stamp[1]),
    .tick_in    (row_tick[1]),
    .credit_in  (shard_bc_credit[1:0]),
    .valid_out  (spine0_valid),
    .data_out   (row_spine_data[0]),
    .stamp_out  (row_stamp[0]),
    .tick_out   (row_tick[0]),
    .credit_out (spine0_credit)
  );

  // Each stage keeps its own row's valid bits at the top of its vector.
  assign shard_bc_valid[7] = spine3_valid[7*LANES +: LANES];
  assign shard_bc_valid[6] = spine3_valid[6*LANES +: LANES];
  assign shard_bc_valid[5] = spine2_valid[5*LANES +: LANES];
  assign shard_bc_valid[4] = spine2_valid[4*LANES +: LANES];
  assign shard_bc_valid[3] = spine1_valid[3*LANES +: LANES];
  assign shard_bc_valid[2] = spine1_valid[2*LANES +: LANES];
  assign shard_bc_valid[1] = spine0_valid[1*LANES +: LANES];
  assign shard_bc_valid[0] = spine0_valid[0*LANES +: LANES];

  // beat words with their reserved bits as zeros
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar i = 0; i < 4; i++) begin : g_quote
      assign row_bc_data[r][i*QUOTE_BITS +: SYMBOL_BITS] = row_spine_data[r][i*SPINE_QUOTE_BITS +: SYMBOL_BITS];
      assign row_bc_data[r][i*QUOTE_BITS + SYMBOL_BITS +: QUOTE_BID_LSB - SYMBOL_BITS] = '0;
      assign row_bc_data[r][i*QUOTE_BITS + QUOTE_BID_LSB +: 2*PRICE_BITS] = row_spine_data[r][i*SPINE_QUOTE_BITS + SYMBOL_BITS +: 2*PRICE_BITS];
    end
    assign row_bc_data[r][4*QUOTE_BITS +: SPINE_ORDER_LOW_BITS] = row_spine_data[r][SPINE_ORDER_LSB +: SPINE_ORDER_LOW_BITS];
    assign row_bc_data[r][4*QUOTE_BITS + SPINE_ORDER_LOW_BITS +: ORDER_CODE_LSB - SPINE_ORDER_LOW_BITS] = '0;
    assign row_bc_data[r][4*QUOTE_BITS + ORDER_CODE_LSB +: 2] = row_spine_data[r][SPINE_ORDER_LSB + SPINE_ORDER_LOW_BITS +: 2];
  end

  // shards, row s/2, column s%2
  peg_shard u_shard_0 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[0]),
    .bc_data   (row_bc_data[0]),
    .bc_valid  (shard_bc_valid[0]),
    .bc_stamp  (row_stamp[0]),
    .bc_tick   (row_tick[0]),
    .bc_credit (shard_bc_credit[0]),
    .xc_valid  (shard_xc_valid[0]),
    .xc_data   (shard_xc_data[0]),
    .xc_credit (shard_xc_credit[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 0 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 0 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_1 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[0]),
    .bc_data   (row_bc_data[0]),
    .bc_valid  (shard_bc_valid[1]),
    .bc_stamp  (row_stamp[0]),
    .bc_tick   (row_tick[0]),
    .bc_credit (shard_bc_credit[1]),
    .xc_valid  (shard_xc_valid[1]),
    .xc_data   (shard_xc_data[1]),
    .xc_credit (shard_xc_credit[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 1 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 1 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_2 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[1]),
    .bc_data   (row_bc_data[1]),
    .bc_valid  (shard_bc_valid[2]),
    .bc_stamp  (row_stamp[1]),
    .bc_tick   (row_tick[1]),
    .bc_credit (shard_bc_credit[2]),
    .xc_valid  (shard_xc_valid[2]),
    .xc_data   (shard_xc_data[2]),
    .xc_credit (shard_xc_credit[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 2 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 2 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_3 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[1]),
    .bc_data   (row_bc_data[1]),
    .bc_valid  (shard_bc_valid[3]),
    .bc_stamp  (row_stamp[1]),
    .bc_tick   (row_tick[1]),
    .bc_credit (shard_bc_credit[3]),
    .xc_valid  (shard_xc_valid[3]),
    .xc_data   (shard_xc_data[3]),
    .xc_credit (shard_xc_credit[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 3 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 3 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_4 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[2]),
    .bc_data   (row_bc_data[2]),
    .bc_valid  (shard_bc_valid[4]),
    .bc_stamp  (row_stamp[2]),
    .bc_tick   (row_tick[2]),
    .bc_credit (shard_bc_credit[4]),
    .xc_valid  (shard_xc_valid[4]),
    .xc_data   (shard_xc_data[4]),
    .xc_credit (shard_xc_credit[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 4 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 4 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_5 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[2]),
    .bc_data   (row_bc_data[2]),
    .bc_valid  (shard_bc_valid[5]),
    .bc_stamp  (row_stamp[2]),
    .bc_tick   (row_tick[2]),
    .bc_credit (shard_bc_credit[5]),
    .xc_valid  (shard_xc_valid[5]),
    .xc_data   (shard_xc_data[5]),
    .xc_credit (shard_xc_credit[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 5 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 5 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_6 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[3]),
    .bc_data   (row_bc_data[3]),
    .bc_valid  (shard_bc_valid[6]),
    .bc_stamp  (row_stamp[3]),
    .bc_tick   (row_tick[3]),
    .bc_credit (shard_bc_credit[6]),
    .xc_valid  (shard_xc_valid[6]),
    .xc_data   (shard_xc_data[6]),
    .xc_credit (shard_xc_credit[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 6 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 6 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  peg_shard u_shard_7 (
    .core_clk  (clk),
    .rst_n     (row_reset_n[3]),
    .bc_data   (row_bc_data[3]),
    .bc_valid  (shard_bc_valid[7]),
    .bc_stamp  (row_stamp[3]),
    .bc_tick   (row_tick[3]),
    .bc_credit (shard_bc_credit[7]),
    .xc_valid  (shard_xc_valid[7]),
    .xc_data   (shard_xc_data[7]),
    .xc_credit (shard_xc_credit[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 7 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 7 * SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // return links, r+1 stages for row r
  for (genvar s = 0; s < SHARDS; s++) begin : g_return
    return_link #(.STAGES(s / 2 + 1)) u_return_link (
      .clk                 (clk),
      .rst_n               (reset_n),
      .candidate_valid_in  (shard_xc_valid[s]),
      .candidate_data_in   (shard_xc_data[s][CROSS_USED_BITS-1:0]),
      .candidate_valid_out (egress_valid[s]),
      .candidate_data_out  (egress_data[s]),
      .credit_in           (egress_credit[s]),
      .credit_out          (shard_xc_credit[s])
    );
  end

  // egress
  egress_arbiter u_egress_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_open       (port_open),
    .candidate_valid (egress_valid),
    .candidate_data  (egress_data),
    .credit          (egress_credit),
    .cross_valid     (cross_valid),
    .cross_data      (cross_used),
    .cross_ready     (cross_ready)
  );

  assign cross_data = {{(CROSS_BITS - CROSS_USED_BITS){1'b0}}, cross_used};

  // Reserved input bits, the reserved cross bits of the shards and the top's own scan inputs have
  // no function in RTL.
  always_comb begin
    unused_bits = ^{quote0_data[QUOTE_BID_LSB-1:SYMBOL_BITS], quote1_data[QUOTE_BID_LSB-1:SYMBOL_BITS],
                    quote2_data[QUOTE_BID_LSB-1:SYMBOL_BITS], quote3_data[QUOTE_BID_LSB-1:SYMBOL_BITS],
                    order_data[ORDER_CODE_LSB-1:SPINE_ORDER_LOW_BITS], scan_in[TOP_SCAN_CHAINS-1:0]};
    for (int s = 0; s < SHARDS; s++) begin
      unused_bits = unused_bits ^ (^shard_xc_data[s][CROSS_BITS-1:CROSS_USED_BITS]);
    end
  end

endmodule

// The router sends the skid head down the spine as one beat, with a valid bit for every lane at
// every shard that owns the lane's symbol. It keeps one credit counter per shard input queue and
// sends a beat only when every shard that the beat names has a credit for each of its lanes, so a
// beat always moves whole and the arrival order holds across lanes and cycles. We decode both skid
// entries and pick the head's result last, to keep the head pointer off the long path.
module symbol_router
  import peg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       head,
  input  logic [1:0]                 occupied,
  input  logic [1:0][LANES-1:0]      entry_lanes,
  input  logic [1:0][SPINE_BITS-1:0] entry_data,
  input  logic [1:0][TICK_BITS-1:0]  entry_stamp,
  output logic                       head_pop,
  input  logic [SHARDS-1:0]          credit_return,
  output logic                       open,
  output logic [SHARDS*LANES-1:0]    beat_valid,
  output logic [SPINE_BITS-1:0]      beat_data,
  output logic [TICK_BITS-1:0]       beat_stamp
);

  // counts 0 to QUEUE_DEPTH
  localparam int COUNT_BITS = 5;
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(QUEUE_DEPTH);

  logic [1:0][SHARDS*LANES-1:0] named;
  logic [1:0][SHARDS-1:0][2:0]  need;
  logic [1:0]                   sendable;
  logic [SHARDS-1:0][2:0]       head_need;
  logic [COUNT_BITS-1:0]        credit [SHARDS];
  logic [SHARDS-1:0]            reached;

  // lanes and credits needed per shard, for each entry
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [2:0]       lane_shard [LANES];
      logic [1:0]       code;
      logic             broadcast;
      logic             routed;
      logic [LANES-1:0] lanes;
      logic [SHARDS-1:0] enough;

      for (int i = 0; i < LANES - 1; i++) begin
        lane_shard[i] = entry_data[e][i * SPINE_QUOTE_BITS +: 3];
      end
      lane_shard[LANES-1] = entry_data[e][SPINE_ORDER_LSB +: 3];

      // Configuration packets go to every shard, and code 3 words to none.
      code = entry_data[e][SPINE_ORDER_LSB + SPINE_ORDER_LOW_BITS +: 2];
      broadcast = (code == CODE_CONFIG);
      routed = (code == CODE_ADD) | (code == CODE_CANCEL);

      for (int s = 0; s < SHARDS; s++) begin
        for (int i = 0; i < LANES - 1; i++) begin
          lanes[i] = entry_lanes[e][i] & (lane_shard[i] == s[2:0]);
        end
        lanes[LANES-1] = entry_lanes[e][LANES-1] & (broadcast | (routed & (lane_shard[LANES-1] == s[2:0])));
        named[e][s * LANES +: LANES] = lanes;
        need[e][s] = 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]) + 3'(lanes[4]);
        enough[s] = (credit[s] >= COUNT_BITS'(need[e][s]));
      end
      sendable[e] = occupied[e] & (&enough);
    end
  end

  assign head_pop = head ? sendable[1] : sendable[0];
  assign head_need = head ? need[1] : need[0];

  // credit counters
  for (genvar s = 0; s < SHARDS; s++) begin : g_credit
    logic [COUNT_BITS-1:0] credit_kept;
    logic [COUNT_BITS-1:0] credit_spent;

    assign credit_kept = credit[s] + COUNT_BITS'(credit_return[s]);
    assign credit_spent = credit_kept - COUNT_BITS'(head_need[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '0;
        reached[s] <= 1'b0;
      end else begin
        credit[s] <= head_pop ? credit_spent : credit_kept;
        if (credit[s] == FULL) begin
          reached[s] <= 1'b1;
        end
      end
    end
  end

  assign open = &reached;

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (head_pop) begin
      beat_valid <= head ? named[1] : named[0];
    end else begin
      beat_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (occupied[head]) begin
      beat_data <= entry_data[head];
      beat_stamp <= entry_stamp[head];
    end
  end

endmodule

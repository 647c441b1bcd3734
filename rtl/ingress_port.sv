// Each cycle with a transfer on any of the four quote lanes or the order lane is kept as one entry
// of a two-entry skid, with the lanes' valid bits and the tick that accepted it, so the router can
// move the whole cycle as one beat. The pins go straight into the entry registers, whose load
// enables come from flops, and one flop drives the shared ready. Because whether a load held a
// transfer is known only after the edge, we compute ready as if every load did, which can drop
// ready for a cycle while the head waits for credits.
module ingress_port
  import peg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        open,
  input  logic                        port_open,
  input  logic [TICK_BITS-1:0]        tick,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [SPINE_BITS-1:0]       lane_data,
  output logic                        ready,
  output logic                        head,
  output logic [1:0]                  occupied,
  output logic [1:0][LANES-1:0]       entry_lanes,
  output logic [1:0][SPINE_BITS-1:0]  entry_data,
  output logic [1:0][TICK_BITS-1:0]   entry_stamp,
  input  logic                        head_pop
);

  logic [1:0]                live;
  logic [1:0]                load;
  logic [1:0]                pop;
  logic                      target;
  logic [1:0]                count_after;
  logic [1:0][TICK_BITS-1:0] entry_age;

  // entry state
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      occupied[e] = live[e] & (|entry_lanes[e]);
      entry_age[e] = tick - entry_stamp[e];
    end
  end

  // The free entry is the head itself when the head is empty.
  assign target = occupied[head] ? ~head : head;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      load[e] = ready & (target == e[0]);
      pop[e] = head_pop & (head == e[0]);
    end
  end

  assign count_after = {1'b0, occupied[0]} + {1'b0, occupied[1]} + {1'b0, ready} - {1'b0, head_pop};

  // entry registers
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[e] <= 1'b0;
      end else if (load[e]) begin
        live[e] <= 1'b1;
      end else if (pop[e]) begin
        live[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load[e]) begin
        entry_lanes[e] <= lane_valid;
        entry_data[e] <= lane_data;
      end
    end

    // A waiting entry keeps an age of at most 32,768 ticks.
    always_ff @(posedge clk) begin
      if (load[e]) begin
        entry_stamp[e] <= tick;
      end else if (entry_age[e][TICK_BITS-1]) begin
        entry_stamp[e] <= {~tick[TICK_BITS-1], tick[TICK_BITS-2:0]};
      end
    end
  end

  // head and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_pop) begin
        head <= ~head;
      end
      ready <= open & port_open & (count_after < 2'd2);
    end
  end

endmodule
